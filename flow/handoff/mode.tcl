set design $::env(DESIGN)
set mode $::env(VIEW_MODE)
set handoff $::env(HANDOFF_DIR)
set_thread_count $::env(THREADS)
file mkdir $handoff

# the final layout at both corners with the parasitics written for the handoff, as the final report reads it
read_db $::env(INPUT)
define_corners slow fast
foreach corner {slow fast} {
  set corner_name [string toupper $corner]
  read_liberty -corner $corner $::env(CELL_LIB_$corner_name)
  read_liberty -corner $corner $::env(SRAM_LIB_$corner_name)
  foreach library $::env(MACRO_LIBS) {
    read_liberty -corner $corner [string map [list @ $corner] $library]
  }
  read_spef -corner $corner $handoff/${design}_$corner.spef
}

# the mode's constraints, read once in a session of their own, then written with every budget and
# reference pin resolved
set clock_tree_built 1
read_sdc constraints/${design}_$mode.sdc
set sdc $handoff/${design}_$mode.sdc
write_sdc $sdc

# the driving cells name the library of the first corner read; without it they take the cell of whichever
# corner the reader loads, as the constraints themselves do
set file [open $sdc]
set text [read $file]
close $file
set file [open $sdc w]
puts -nonewline $file [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1}]
close $file

