set clock_tree_built 1
source flow/top/setup.tcl
source flow/common/fences.tcl
source flow/common/finish.tcl

# edits in the order of their file names
foreach edit [lsort [glob -nocomplain eco/$design/*.tcl]] {
  puts "eco: $edit"
  source $edit
}

# hold buffers on near paths
# hold repair before routing works on estimated wires and puts delay cells on some inputs whose hold the
# routed wires meet by far, among them the east strip's tready logic, whose setup then misses by little. Such
# a cell comes out, one at a time, where its path has less than 0.3 ns of setup slack and a hold slack at the
# fast corner that covers the cell's own delay with 0.1 ns to spare. Repair puts back whatever hold that breaks.
set hold_cell_delay {sg13g2_dlygate4sd3_1 0.30 sg13g2_dlygate4sd2_1 0.20 sg13g2_dlygate4sd1_1 0.12}
proc recover_hold_cells {} {
  set removed 0
  foreach inst [get_cells hold*] {
    set name [get_name $inst]
    set master [get_name [get_property $inst liberty_cell]]
    set delay [expr {[dict exists $::hold_cell_delay $master] ? [dict get $::hold_cell_delay $master] : 0.10}]
    set output [get_pins -of_objects $inst -filter "direction == output"]
    if {[get_property $output slack_max] >= 0.3 || [get_property $output slack_min] < $delay + 0.1} continue
    remove_buffers $name
    incr removed
  }
  puts "eco: $removed hold cells taken out of near paths"
}

# last violations on the routed wires
routed_eco recover_hold_cells

report_stage [routed_figures]
save_stage
