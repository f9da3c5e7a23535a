source constraints/sqm_partition.sdc
