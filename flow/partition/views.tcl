set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set corner $::env(VIEW_CORNER)
set_thread_count $::env(THREADS)
file mkdir $build_dir/views

# one corner a session, so that each view has its own clock-to-output
read_db $::env(INPUT)
set corner_name [string toupper $corner]
read_liberty $::env(CELL_LIB_$corner_name)
read_liberty $::env(SRAM_LIB_$corner_name)
# the top drives the ports itself, so the views hold no driving cell of the partition's budget, which
# write_timing_model would count into every arc; set_driving_cell does nothing while the constraints are read
rename set_driving_cell set_driving_cell_of_budget
proc set_driving_cell {args} {}
set clock_tree_built 1
read_sdc constraints/${design}_func.sdc
rename set_driving_cell {}
rename set_driving_cell_of_budget set_driving_cell

# parasitics: extracted from a routed partition, with the corner's spread of capacitance as at sign-off,
# else estimated
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $build_dir/views/${design}_$corner.spef
  write_spef $spef
  set file [open $spef]
  set text [read $file]
  close $file
  set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
  set file [open $spef w]
  puts -nonewline $file [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
  close $file
  read_spef $spef
} else {
  source $::env(RC_SETUP)
  estimate_parasitics -placement
}
write_timing_model -library_name ${design}_$corner $build_dir/views/${design}_$corner.lib
# the abstract closes every layer that the partition uses, unless the tools' hook asks for more detail
set abstract_options -bloat_occupied_layers
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}
if {$corner eq "slow"} {
  write_abstract_lef {*}$abstract_options $build_dir/views/$design.lef
}
