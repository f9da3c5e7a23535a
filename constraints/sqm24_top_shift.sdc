source constraints/sqm_top_shift.sdc
