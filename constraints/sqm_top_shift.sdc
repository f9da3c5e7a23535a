set sdc_mode shift
source constraints/sqm_top.sdc
