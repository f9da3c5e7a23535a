set sdc_mode bist
source constraints/sqm_partition.sdc
