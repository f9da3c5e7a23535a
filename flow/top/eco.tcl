set clock_tree_built 1
source flow/top/setup.tcl
source flow/common/fences.tcl

# edits in the order of their file names, then repair on routed estimates
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-$top_routing_layer 0.1
global_route -start_incremental
foreach edit [lsort [glob -nocomplain eco/$design/*.tcl]] {
  puts "eco: $edit"
  source $edit
}
estimate_parasitics -global_routing
repair_timing -setup -hold -hold_margin 0.05
join_fences
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

report_stage
save_stage
