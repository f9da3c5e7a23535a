source flow/partition/setup.tcl

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: Metal1 rails joined by via stacks to TopMetal1 straps, which are the partition's supply pins
# TopMetal1 carries no signal in the partition, so its straps can be close
# a stack as wide as its 4 um strap closed the vertical tracks of Metal2 and Metal4 beneath it, and global
# routing overflowed beside it; two columns of cuts carry a row's current and leave those tracks open
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 49.2 -offset 16.4 -spacing 8.2
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2

# SRAMs: their supply pins run upright on Metal4, so Metal5 straps cross them every 20 um and join them
# to the TopMetal1 straps above; elsewhere Metal5 stays free for the long west-to-east traffic
define_pdn_grid -name sram -voltage_domains CORE -macro -cells RM_IHPSG13_1P_256x32_c2_bm_bist -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 20.16 -offset 5.04 -spacing 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

report_stage
save_stage
