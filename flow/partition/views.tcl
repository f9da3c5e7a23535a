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
read_sdc constraints/${design}_func.sdc
rename set_driving_cell {}
rename set_driving_cell_of_budget set_driving_cell
source $::env(RC_SETUP)
estimate_parasitics -placement
write_timing_model -library_name ${design}_$corner $build_dir/views/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/$design.lef
}
