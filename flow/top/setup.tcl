set top_routing_layer TopMetal1

# the partition is a hard macro, with timing views once it is placed
set views $::env(PARTITION_VIEWS)
set macro_lefs [list $views/sqm_partition.lef]
set macro_libs {}
if {[file exists $views/sqm_partition_slow.lib]} {
  set macro_libs [list $views/sqm_partition_slow.lib $views/sqm_partition_fast.lib]
}
source flow/common/setup.tcl
