set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set stage $::env(STAGE)
set_thread_count $::env(THREADS)
file mkdir $build_dir/reports

# views and design
# a saved stage holds the technology and cell views, so LEF is read only with the netlist
if {[file extension $::env(INPUT)] eq ".v"} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  read_lef $::env(SRAM_LEF)
  foreach lef $macro_lefs {
    read_lef $lef
  }
}
define_corners slow fast
read_liberty -corner slow $::env(CELL_LIB_SLOW)
read_liberty -corner slow $::env(SRAM_LIB_SLOW)
read_liberty -corner fast $::env(CELL_LIB_FAST)
read_liberty -corner fast $::env(SRAM_LIB_FAST)
foreach {slow fast} $macro_libs {
  read_liberty -corner slow $slow
  read_liberty -corner fast $fast
}
if {[file extension $::env(INPUT)] eq ".v"} {
  read_verilog $::env(INPUT)
  link_design $design
} else {
  read_db $::env(INPUT)
}

# constraints of a mode, the functional one first
proc read_mode {mode} {
  read_sdc constraints/${::design}_$mode.sdc
}

read_mode func
source $::env(RC_SETUP)
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
if {[file extension $::env(INPUT)] ne ".v"} {
  set_routing_layers -signal Metal2-$top_routing_layer -clock Metal2-$top_routing_layer
}

if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}

proc save_stage {} {
  write_db $::build_dir/$::stage.odb
  write_def $::build_dir/$::stage.def
}

# one setting a line, its name and then its values, for the floorplan check
proc write_settings {settings} {
  set file [open $::build_dir/$::stage.settings w]
  dict for {name values} $settings {
    puts $file "$name [join $values]"
  }
  close $file
}

proc report_stage {} {
  set file $::build_dir/reports/$::stage.txt
  report_design_area > $file
  report_worst_slack -max >> $file
  report_tns >> $file
  report_worst_slack -min >> $file
  report_checks -path_delay max -group_path_count 20 -format end >> $file
  report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} >> $file
}
