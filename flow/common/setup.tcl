set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set stage $::env(STAGE)
set_thread_count $::env(THREADS)
file mkdir $build_dir/reports

# views and design
# a saved stage holds the technology and cell views, so LEF is read only with the netlist
if {[file extension $::env(INPUT)] eq ".v"} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  read_lef $::env(SRAM_LEF)
  foreach lef $macro_lefs {
    read_lef $lef
  }
}
define_corners slow fast
read_liberty -corner slow $::env(CELL_LIB_SLOW)
read_liberty -corner slow $::env(SRAM_LIB_SLOW)
read_liberty -corner fast $::env(CELL_LIB_FAST)
read_liberty -corner fast $::env(SRAM_LIB_FAST)
foreach {slow fast} $macro_libs {
  read_liberty -corner slow $slow
  read_liberty -corner fast $fast
}
if {[file extension $::env(INPUT)] eq ".v"} {
  read_verilog $::env(INPUT)
  link_design $design
} else {
  read_db $::env(INPUT)
}

# constraints of a mode, the functional one first
proc read_mode {mode} {
  read_sdc constraints/${::design}_$mode.sdc
}

read_mode func

# wires at each corner take the platform's values, with the capacitance 12% higher at the slow corner
# (maximum RC) and 12% lower at the fast one (minimum RC), the spread that the sign-off's extraction gives
# the kit
set corner_capacitance {slow 1.12 fast 0.88}
proc set_corner_rc {} {
  set file [open $::env(RC_SETUP)]
  set lines [split [read $file] "\n"]
  close $file
  foreach line $lines {
    if {![regexp {^set_(layer|wire)_rc } $line]} continue
    dict for {corner scale} $::corner_capacitance {
      set words [lrange $line 1 end]
      set index [lsearch $words -capacitance]
      if {$index >= 0} {
        lset words [expr {$index + 1}] [expr {[lindex $words [expr {$index + 1}]] * $scale}]
      }
      [lindex $line 0] -corner $corner {*}$words
    }
  }
}
set_corner_rc
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
if {[file extension $::env(INPUT)] ne ".v"} {
  set_routing_layers -signal Metal2-$top_routing_layer -clock Metal2-$top_routing_layer
}

if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}

# supply pins of cells, SRAMs and partitions, also of cells added after the grid
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VDD -pin_pattern {^VDD!$}
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
  add_global_connection -net VSS -pin_pattern {^VSS!$}
  global_connect
}

# parasitics of the routed wires at each corner, with the corner's spread of capacitance
proc extract_corners {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set nominal $::build_dir/$::stage.spef
  write_spef $nominal
  set file [open $nominal]
  set text [read $file]
  close $file
  dict for {corner scale} $::corner_capacitance {
    set path $::build_dir/${::stage}_$corner.spef
    set file [open $path w]
    puts -nonewline $file [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $file
    read_spef -corner $corner $path
  }
  file delete $nominal
}

# gcell edges over their capacity, as a route's congestion report lists them; a route that leaves none writes
# no report
proc global_route_overflow {name} {
  set path $::build_dir/reports/$name.rpt
  if {![file exists $path]} {
    return 0
  }
  set file [open $path]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}

# the router keeps a route's congestion markers in the database, and a later route that stores none of its own
# writes those earlier markers into its report and warns that it did; the stage's overflow then counted the edges
# of its first route, which the route after repair had cleared. So once a route's report is written its markers
# go, and each report holds only the edges of its own route
proc clear_route_markers {} {
  set block [ord::get_db_block]
  foreach category [$block getMarkerCategories] {
    if {[$category getName] eq "Global route"} {
      odb::dbMarkerCategory_destroy $category
    }
  }
}

proc save_stage {} {
  write_db $::build_dir/$::stage.odb
  write_def $::build_dir/$::stage.def
}

# one setting a line, its name and then its values, for the floorplan check
proc write_settings {settings} {
  set file [open $::build_dir/$::stage.settings w]
  dict for {name values} $settings {
    puts $file "$name [join $values]"
  }
  close $file
}

# supply pins of cells and macros on no net
proc unconnected_supplies {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr count
      }
    }
  }
  return $count
}

# macros outside the core, off the manufacturing grid, not fixed in place or overlapping another
proc illegal_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [expr {round(0.005 * [$block getDbUnitsPerMicron])}]
  set boxes {}
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set bad [expr {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]}]
    if {[$box xMin] % $grid || [$box yMin] % $grid || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      set bad 1
    }
    foreach other $boxes {
      lassign $other x_min y_min x_max y_max
      if {[$box xMin] < $x_max && $x_min < [$box xMax] && [$box yMin] < $y_max && $y_min < [$box yMax]} {
        set bad 1
      }
    }
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    incr count $bad
  }
  return $count
}

# endpoints that the constraints leave untimed, from check_setup, less those that are timed for setup and
# whose hold a written exception cuts (the partition's reset pin behind the test bypass), and less inputs
# that drive nothing
# the gate in CI reads the list, STAGE_unconstrained.txt
proc check_constraints {name} {
  set raw $::build_dir/reports/${name}_check_setup.txt
  sta::redirect_file_begin $raw
  check_setup -verbose
  sta::redirect_file_end
  set file [open $raw]
  set lines [split [read $file] "\n"]
  close $file
  set block [ord::get_db_block]
  set untimed {}
  set listing 0
  foreach line $lines {
    if {[regexp {^Warning: There (is|are) \d+ unconstrained endpoints?} $line]} {
      set listing 1
      continue
    }
    if {![regexp {^\s+(\S+)$} $line -> endpoint]} {
      set listing 0
      continue
    }
    if {!$listing} continue
    set port [$block findBTerm $endpoint]
    if {$port ne "NULL" && [$port getIoType] eq "INPUT" && [llength [[$port getNet] getITerms]] == 0} continue
    set objects [get_pins -quiet $endpoint]
    if {![llength $objects]} {
      set objects [get_ports -quiet $endpoint]
    }
    if {[llength $objects] && [get_property $objects slack_max] ne "INF"} continue
    lappend untimed $endpoint
  }
  set file [open $::build_dir/reports/${name}_unconstrained.txt w]
  foreach endpoint $untimed {
    puts $file $endpoint
  }
  close $file
}

# the stage's figures, one a line with its name first, for the run records and the flow's gate in CI
proc write_metrics {figures} {
  set file [open $::build_dir/reports/$::stage.metrics w]
  dict for {corner scale} $::corner_capacitance {
    foreach {kind side} {setup max hold min} {
      puts $file [format "%s_slack_%s %.3f" $kind $corner [worst_slack -corner $corner -$side]]
      puts $file [format "%s_tns_%s %.3f" $kind $corner [total_negative_slack -corner $corner -$side]]
    }
  }
  set block [ord::get_db_block]
  set area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^sg13g2_(fill|decap)} [$master getName]]} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    incr cells
  }
  set dbu [$block getDbUnitsPerMicron]
  puts $file "cells $cells"
  puts $file [format "cell_area_um2 %.0f" [expr {$area / $dbu / $dbu}]]
  dict for {name value} $figures {
    puts $file "$name $value"
  }
  close $file
}

proc report_stage {{figures {}}} {
  set file $::build_dir/reports/$::stage.txt
  report_design_area > $file
  dict for {corner scale} $::corner_capacitance {
    puts_to $file "$corner: setup [format %.3f [worst_slack -corner $corner -max]] ns, tns [format %.3f [total_negative_slack -corner $corner -max]] ns, hold [format %.3f [worst_slack -corner $corner -min]] ns"
  }
  report_checks -path_delay max -group_path_count 20 -format end >> $file
  report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} >> $file
  report_checks -path_delay min -corner fast -group_path_count 5 >> $file
  check_constraints ${::stage}
  write_metrics [dict merge [dict create illegal_macros [illegal_macros] unconnected_supplies [unconnected_supplies]] $figures]
}

proc puts_to {file line} {
  set out [open $file a]
  puts $out $line
  close $out
}
