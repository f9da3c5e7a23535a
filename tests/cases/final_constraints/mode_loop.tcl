set clock_tree_built 1
source flow/$::env(LEVEL)/setup.tcl
source flow/common/finish.tcl

# a case may stand its own file in for a mode's constraints
proc read_mode {mode} {
  set name FINAL_CASE_[string toupper $mode]
  if {[info exists ::env($name)]} {
    read_sdc $::env($name)
  } else {
    read_sdc constraints/${::design}_$mode.sdc
  }
}

# beside each mode's list, how many scan_out and scan_in ports the mode times, to show where a cut stays in
# force, and the worst setup slack from scan_in, to show which bound holds it
rename check_constraints check_constraints_of_flow
proc check_constraints {name} {
  check_constraints_of_flow $name
  foreach pattern {scan_out* scan_in*} {
    set ports [get_ports $pattern]
    set slacks [lsearch -all -inline -not [lmap port $ports {get_property $port slack_max}] INF]
    puts "CASE $name: [llength $slacks] of [llength $ports] [string trimright $pattern *] ports timed"
  }
  puts "CASE $name: worst scan_in slack [format %.3f [tcl::mathfunc::min {*}$slacks]] ns"
}

# the final stage's other steps are left out, so that the session runs only its mode loop on the final
# database and writes nothing but the lists
proc filler_placement {args} {}
proc check_placement {args} {}
proc routed_figures {} {}
proc extract_corners {} {}
proc report_stage {args} {}
proc save_stage {} {
  close [open $::build_dir/$::stage.odb w]
  close [open $::build_dir/$::stage.def w]
}
finish_level
