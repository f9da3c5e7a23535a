set clock_tree_built 1
source flow/partition/setup.tcl
source flow/common/antennas.tcl

# antenna diodes at the inputs, before the wires are planned
protect_inputs
connect_supplies
detailed_placement

# global routing
# Metal2 and Metal3 carry most cell pins, so less of them is offered to global routing
set_global_routing_layer_adjustment Metal2 0.6
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$top_routing_layer 0.15
# a congestion report is written only where congestion is left, so an old one goes first
file delete -force $build_dir/reports/5_route_congestion.rpt $build_dir/reports/5_route_congestion_incremental.rpt
global_route -congestion_report_file $build_dir/reports/5_route_congestion.rpt
clear_route_markers

# repair on routed estimates: the routes that go round the macros are longer than placement foresaw
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -hold -hold_margin 0.05
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/5_route_congestion_incremental.rpt
connect_supplies
estimate_parasitics -global_routing

# the overflow is that of the route that detailed routing goes on from, after repair; the first route's is
# reported beside it
report_stage [dict create overflow [global_route_overflow 5_route_congestion_incremental] \
  overflow_first_route [global_route_overflow 5_route_congestion]]
save_stage
