lassign $argv design folder
set_thread_count $::env(THREADS)

# libraries at the slow corner, macros last
read_liberty $::env(CELL_LIB_SLOW)
read_liberty $::env(SRAM_LIB_SLOW)
if {[info exists ::env(PARTITION_LIB_SLOW)] && [file exists $::env(PARTITION_LIB_SLOW)]} {
  read_liberty $::env(PARTITION_LIB_SLOW)
}
read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(CELL_LEF)

# cells left to layout and test insertion
# scan flops are swapped in after the floorplan, clock gates come only from the clock_gate wrapper, and
# delay cells are for hold repair
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dlygate* sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

# registers as written
# the sign-off's register check pairs registers by name with the RTL, so none is joined or dropped as constant
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources; a top reads its partition as a black box, and a build's macros (SQM24) come from RTL_DEFINES
set rtl_files $::env(RTL_FILES)
set options {}
if {[info exists ::env(RTL_DEFINES)]} {
  foreach name $::env(RTL_DEFINES) {
    lappend options -define $name
  }
}
if {[string match *_top $design]} {
  lappend options -blackbox [string map {_top _partition} $design]
}
read_rtl -top $design {*}$options {*}$rtl_files

# constraints of the functional mode
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -effort high -stages $folder/synth_stages
write_netlist $folder/synth.v

# reports
report_results > $folder/reports/synth_results.txt
report_cell_usage > $folder/reports/synth_cells.txt
report_estimate -path_count 20 > $folder/reports/synth_estimate.txt
report_checks -path_count 20 > $folder/reports/synth_paths.txt
write_register_record $folder/reports/synth_registers.txt
