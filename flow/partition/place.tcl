source flow/partition/setup.tcl
source flow/common/scan.tcl
set block [ord::get_db_block]

# placement, timed
set density 0.70
global_placement -skip_io -density $density -routability_driven -timing_driven

# eight chains by location, each from scan_in[k] and back to scan_out[k] on the west edge
set flops {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    lappend flops $inst
  }
}
set chains {}
set index 0
foreach chain_flops [order_bands $flops 8 west] {
  set source [[$block findBTerm "scan_in\[$index\]"] getNet]
  connect_chain $source $chain_flops [$block findBTerm "scan_out\[$index\]"]
  dict set chains $index $chain_flops
  incr index
}
write_chains $build_dir/reports/scan_chains.txt $chains

# repair and legalize
# every port that switches gets a buffer; scan_en, test_mode and the resets reach every flip-flop, and repair
# buffers them as trees, which it does for a port only while no case analysis holds it
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
read_mode func
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
write_settings [dict create density $density chains [dict size $chains]]
report_stage
save_stage
