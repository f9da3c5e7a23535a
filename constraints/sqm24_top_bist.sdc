source constraints/sqm_top_bist.sdc
