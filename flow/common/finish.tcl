# diodes where the router's bridges left an antenna violation, then the route again
proc route_antennas {} {
  set violations [check_antennas -report_file $::build_dir/reports/${::stage}_antennas.rpt]
  if {$violations > 0} {
    repair_antennas $::diode_master -ratio_margin 10
    connect_supplies
    detailed_route -output_drc $::build_dir/reports/${::stage}_drc.rpt -verbose 1
    check_antennas -report_file $::build_dir/reports/${::stage}_antennas.rpt
  }
}
set diode_master sg13g2_antennanp

# markers of the router's own check
proc router_violations {} {
  set path $::build_dir/reports/${::stage}_check.rpt
  drt::check_drc -output_file $path
  set file [open $path]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $count
}

# signal nets with two or more pins and no wire
proc unrouted_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK RESET SCAN}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      incr count
    }
  }
  return $count
}

proc routed_figures {} {
  dict create router_violations [router_violations] unrouted_nets [unrouted_nets] antenna_violations [check_antennas] \
    slew_violations [slew_violations]
}

# each net's pins with their cells' masters and places, to find the nets that a repair touched
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK RESET SCAN}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

proc legalize {} {
  if {[info commands join_fences] ne ""} {
    join_fences
  }
  detailed_placement
}

# pins over their slew limit at either corner, as the timer reads them on the parasitics at hand
proc slew_violations {} {
  set path $::build_dir/reports/${::stage}_slew.txt
  sta::redirect_file_begin $path
  report_check_types -max_slew -violators
  sta::redirect_file_end
  set file [open $path]
  set count [regexp -all -line {VIOLATED} [read $file]]
  close $file
  return $count
}

proc timing_met {} {
  foreach corner [dict keys $::corner_capacitance] {
    if {[worst_slack -corner $corner -max] < 0 || [worst_slack -corner $corner -min] < 0} {
      return 0
    }
  }
  expr {[slew_violations] == 0}
}

# repair on the extracted wires of both corners, then new wires for every net whose pins changed or moved
# the hold margin covers what the extraction of the final layout may still move, and a second round takes
# what the new wires of the first broke, such as a slew limit on a rerouted net
proc routed_eco {{first_edit {}}} {
  extract_corners
  for {set round 1} {$round <= 2 && ($round == 1 || ![timing_met])} {incr round} {
    set before [net_signatures]
    global_route -start_incremental
    if {$round == 1 && $first_edit ne ""} {
      uplevel #0 $first_edit
    }
    repair_design
    repair_timing -setup -hold -setup_margin 0.02 -hold_margin 0.05
    legalize
    set block [ord::get_db_block]
    set touched 0
    dict for {name pins} [net_signatures] {
      if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr touched
    }
    puts "eco: round $round, $touched nets routed anew"
    global_route -end_incremental
    connect_supplies
    detailed_route -output_drc $::build_dir/reports/${::stage}_drc.rpt -verbose 1
    route_antennas
    extract_corners
  }
}

# fill, the checks that the gate in CI reads, the final database and DEF, then timing on extracted wires
proc finish_level {} {
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  connect_supplies
  check_placement -verbose
  set figures [routed_figures]

  # constraints of every mode, each checked alone for unconstrained endpoints
  # a name that matches nothing shows in the log as the constraints are read
  # func and bist cut the paths to scan_out and from scan_in, and reading shift on top of them would keep the
  # cuts, so they are taken back first
  foreach mode {shift bist func} {
    if {$mode eq "shift"} {
      unset_path_exceptions -to [get_ports scan_out*]
      unset_path_exceptions -setup -from [get_ports scan_in*]
    }
    read_mode $mode
    check_constraints ${::stage}_$mode
  }

  # the DEF before extraction, which drops the router's patches
  save_stage
  file copy -force $::build_dir/$::stage.odb $::build_dir/final.odb
  file copy -force $::build_dir/$::stage.def $::build_dir/final.def

  # the port budgets follow the clock's arrival at the registers, so the functional mode is read again once
  # the wires are extracted, as a session that reads the extracted parasitics first times it
  extract_corners
  read_mode func
  report_stage $figures
}
