set design $::env(DESIGN)
set corner $::env(VIEW_CORNER)
set handoff $::env(HANDOFF_DIR)
set_thread_count $::env(THREADS)
file mkdir $handoff

# one corner a session, so that the timing model has this corner's clock-to-output alone
read_db $::env(INPUT)
set corner_name [string toupper $corner]
read_liberty $::env(CELL_LIB_$corner_name)
read_liberty $::env(SRAM_LIB_$corner_name)
foreach library $::env(MACRO_LIBS) {
  read_liberty [string map [list @ $corner] $library]
}

# the chip drives the ports itself, so the model holds no driving cell of the budgets, which
# write_timing_model would count into every arc; set_driving_cell does nothing while the constraints are read
rename set_driving_cell set_driving_cell_of_budget
proc set_driving_cell {args} {}
set clock_tree_built 1
read_sdc constraints/${design}_func.sdc
rename set_driving_cell {}
rename set_driving_cell_of_budget set_driving_cell

# parasitics: the rules hold one process corner, the typical one, and the slow and fast files carry the
# sign-off's spread of capacitance in their unit
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $handoff/${design}_$corner.spef
write_spef $spef
set scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
set file [open $spef]
set text [read $file]
close $file
set file [open $spef w]
puts -nonewline $file [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
close $file
read_spef $spef

write_timing_model -library_name ${design}_$corner $handoff/${design}_$corner.lib
