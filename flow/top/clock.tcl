source flow/top/setup.tcl
source flow/common/macro_clocks.tcl
source flow/common/fences.tcl

# clock tree
# the kit's fanout limit of 8 binds the tree too, so leaves are clustered by eight
# TOP_CLOCK_RULES can hold the wide rule to the roots of the trees: in the solver's matrix the inner levels
# of its many gated trees, each at double spacing, overflowed global routing
set srams [detach_macro_clocks RM_IHPSG13_1P_256x32_c2_bm_bist]
estimate_parasitics -placement
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 120 -max_skew 0.1 {*}$::env(TOP_CLOCK_RULES)
attach_macro_clocks $srams
connect_supplies
set_propagated_clock [all_clocks]
join_fences
detailed_placement

# port budgets against the built tree, then repair
# the SRAMs' inputs need about 0.85 ns of hold at the fast corner, and a margin of 0.1 ns covers the
# estimate of wires before routing
set clock_tree_built 1
read_mode func
estimate_parasitics -placement
repair_timing -setup -hold -hold_margin 0.1

# hold on the shift paths, which only the shift mode's case analysis opens
# func cuts the paths to scan_out and from scan_in, and reading shift on top of it would keep the cuts
unset_path_exceptions -to [get_ports scan_out*]
unset_path_exceptions -setup -from [get_ports scan_in*]
read_mode shift
repair_timing -hold -hold_margin 0.05
read_mode func
join_fences
detailed_placement
check_placement -verbose

report_clock_skew > $build_dir/reports/4_clock_skew.txt
report_stage
save_stage
