source constraints/sqm_top_func.sdc
