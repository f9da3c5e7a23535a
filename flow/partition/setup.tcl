set top_routing_layer Metal5
set macro_lefs {}
set macro_libs {}
source flow/common/setup.tcl
