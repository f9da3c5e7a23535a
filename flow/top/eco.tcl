set clock_tree_built 1
source flow/top/setup.tcl
source flow/common/fences.tcl
source flow/common/finish.tcl

# edits in the order of their file names
foreach edit [lsort [glob -nocomplain eco/$design/*.tcl]] {
  puts "eco: $edit"
  source $edit
}

# last violations on the routed wires
routed_eco

report_stage [routed_figures]
save_stage
