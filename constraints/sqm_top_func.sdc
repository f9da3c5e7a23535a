set sdc_mode func
source constraints/sqm_top.sdc
