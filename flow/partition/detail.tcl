set clock_tree_built 1
source flow/partition/setup.tcl
source flow/common/finish.tcl

# detailed routing, which cures antenna violations as it goes
detailed_route -output_drc $build_dir/reports/6_detail_drc.rpt -verbose 1
route_antennas

extract_corners
report_stage [routed_figures]
save_stage
