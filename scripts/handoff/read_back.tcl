# the views as an integrator reads them: netlist, Liberty of the cells, SRAMs and blocks, parasitics and the
# mode's constraints, at the slow and fast corners in one session as the flow's final report has them
define_corners slow fast
foreach corner {slow fast} {
  foreach library $::env(READ_BACK_LIBERTY_[string toupper $corner]) {
    read_liberty -corner $corner $library
  }
}
read_verilog $::env(READ_BACK_NETLIST)
link_design $::env(READ_BACK_DESIGN)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(READ_BACK_SPEF_[string toupper $corner])
}
# the project's own constraints ask whether the tree is built; a written file holds no variable
set clock_tree_built 1
read_sdc $::env(READ_BACK_SDC)

set report [open $::env(READ_BACK_REPORT) w]
puts $report "design [get_name [[sta::top_instance] cell]]"
foreach port [concat [all_inputs] [all_outputs]] {
  puts $report "port [get_full_name $port] [get_property $port direction]"
}
foreach corner {slow fast} {
  foreach {kind side} {setup max hold min} {
    puts $report [format "slack %s %s %.4f" $kind $corner [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]]
  }
}

# drivers without parasitics, less those whose net reaches nothing
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set pin [sta::find_pin $name]
  if {$pin ne "NULL"} {
    set net [$pin net]
    if {$net eq "NULL"} continue
    set loads 0
    set pins [$net pin_iterator]
    while {[$pins has_next]} {
      incr loads [[$pins next] is_load]
    }
    $pins finish
    if {!$loads} continue
  }
  puts $report "unannotated $name"
}
close $report
