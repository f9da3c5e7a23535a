set sdc_mode func
source constraints/sqm_partition.sdc
