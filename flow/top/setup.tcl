set top_routing_layer TopMetal1

# the partition is a hard macro, with timing views once it is placed
set views $::env(PARTITION_VIEWS)
set partition_name [string map {_top _partition} $::env(DESIGN)]
set macro_lefs [list $views/$partition_name.lef]
set macro_libs {}
if {[file exists $views/${partition_name}_slow.lib]} {
  set macro_libs [list $views/${partition_name}_slow.lib $views/${partition_name}_fast.lib]
}
source flow/common/setup.tcl
