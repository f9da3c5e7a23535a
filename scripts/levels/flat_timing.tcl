# libraries and netlists
foreach library $::env(FLAT_LIBERTY) {
  read_liberty $library
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)

# parasitics, in pairs of instance and file with "-" for the top
# a flat level's names can hold a slash, and its parasitics then use another divider, so each file is read
# with the divider it declares
proc read_parasitics {} {
  foreach {instance spef} $::env(FLAT_SPEF) {
    set divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    sta::set_path_divider $divider
    if {$instance eq "-"} {
      read_spef $spef
    } else {
      read_spef -path $instance $spef
    }
    sta::set_path_divider /
  }
}
read_parasitics

# constraints, sourced from the repository's root as the sign-off sources them
source /opt/signoff/sdc.tcl

# port budgets count from the mean clock arrival at the top's own registers, as in the top's own run, where
# each hardened block is a macro; the budget helper finds registers through sta::all_registers, so that
# command leaves out the blocks' registers while the constraints are read
set blocks [lmap {instance spef} $::env(FLAT_SPEF) {
  if {$instance eq "-"} {
    continue
  }
  set instance
}]
rename ::sta::all_registers ::sta::all_registers_of_every_level
proc ::sta::all_registers {args} {
  set kept {}
  foreach object [all_registers_of_every_level {*}$args] {
    if {[lindex [split [get_full_name $object] /] 0] ni $::blocks} {
      lappend kept $object
    }
  }
  return $kept
}

# the variables that the sign-off gives the constraints
set ::clock_tree_built 1
set ::SIGNOFF_MODE $::env(FLAT_MODE)
set ::SIGNOFF_CORNER $::env(FLAT_CORNER)
set ::SIGNOFF_ROLE $::env(FLAT_ROLE)
set ::env(SIGNOFF_MODE) $::env(FLAT_MODE)
set ::env(SIGNOFF_CORNER) $::env(FLAT_CORNER)
set ::env(SIGNOFF_ROLE) $::env(FLAT_ROLE)
set here [pwd]
cd $::env(FLAT_ROOT)
foreach sdc $::env(FLAT_SDC) {
  source $sdc
}
cd $here
rename ::sta::all_registers {}
rename ::sta::all_registers_of_every_level ::sta::all_registers
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# the constraints asked for arrivals before every load was set, so the parasitics are read again
read_parasitics

# slack
set report [open $::env(FLAT_REPORT) w]
puts $report "session $::env(FLAT_MODE) $::env(FLAT_CORNER)"
puts $report "instances [llength [get_cells -hierarchical *]]"
foreach {kind side} {setup max hold min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  puts $report [format "%s %.4f %.4f" $kind $worst $total]
}

# worst endpoints, to tell the levels apart
foreach {kind side} {setup max hold min} {
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    set slack [sta::time_sta_ui [$end slack]]
    puts $report [format "endpoint %s %.4f %s %s" $kind $slack $start $finish]
  }
}

# the worst path across each block's boundary, into it and out of it
foreach instance $blocks {
  foreach {way direction} {in input out output} {
    set pins [get_pins -quiet -filter "direction == $direction" $instance/*]
    foreach {kind side} {setup max hold min} {
      set ends [sta::find_timing_paths -through $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
      if {![llength $ends]} {
        puts $report "boundary $kind $instance $way none"
        continue
      }
      set end [lindex $ends 0]
      set start [get_full_name [get_property $end startpoint]]
      set finish [get_full_name [get_property $end endpoint]]
      puts $report [format "boundary %s %s %s %.4f %s %s" $kind $instance $way [sta::time_sta_ui [$end slack]] $start $finish]
    }
  }
}

# clock arrival at every register's clock pin, a rising edge midway between early and late; SRAMs are
# macros and no sinks of a tree
foreach clock [all_clocks] {
  if {[$clock is_virtual]} {
    continue
  }
  set name [get_name $clock]
  puts $report [format "clock %s %.4f" $name [sta::time_sta_ui [$clock period]]]
  foreach pin [all_registers -clock $name -clock_pins] {
    if {[get_property [get_lib_cells -of_objects [$pin instance]] is_memory]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    puts $report [format "arrival %s %s %.4f %.4f" $name [get_full_name $pin] $early $late]
  }
}
close $report

# the worst paths in full, for the run records
report_checks -path_delay max -group_path_count $::env(FLAT_PATHS) -fields {slew cap fanout} -digits 3 > $::env(FLAT_REPORT).setup.rpt
report_checks -path_delay min -group_path_count $::env(FLAT_PATHS) -fields {slew cap fanout} -digits 3 > $::env(FLAT_REPORT).hold.rpt
