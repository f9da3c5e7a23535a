source constraints/sqm_top.sdc
