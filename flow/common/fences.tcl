# repair adds buffers to the fence of the net's driver wherever it puts them, and adds the clock tree's to
# none, while legalization keeps every cell inside its own fence and outside all others; so each buffer that
# stands outside its fence, and each new cell without one, joins the fence that it stands in, or the nearest
# one if it stands on a macro; a cell in a channel between macros stays free only if its nets leave the
# fence of their other cells, so that the channels keep their room for repeaters of the wires that cross
proc fence_of_point {fences x y {reach 0}} {
  foreach fence $fences {
    lassign $fence x_min y_min x_max y_max group
    if {$x >= $x_min - $reach && $x < $x_max + $reach && $y >= $y_min - $reach && $y < $y_max + $reach} {
      return $group
    }
  }
  return ""
}

# the one fence that holds every other cell on the cell's nets, or nothing
# repair strings buffers and delay cells in chains, and a chain that has strayed into a channel would keep
# itself free there, so the search goes on through free buffers in channels to the cells at a chain's ends
proc fence_of_neighbours {fences inst} {
  set found ""
  set queue [list $inst]
  set seen [dict create [$inst getName] 1]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      if {[llength [$net getBTerms]]} {
        return ""
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {[dict exists $seen [$neighbour getName]]} continue
        dict set seen [$neighbour getName] 1
        # a macro's pin counts with the fence that it faces across a halo
        set reach 0
        if {[[$neighbour getMaster] isBlock]} {
          set box [$other getBBox]
          set reach [expr {25 * [[ord::get_db_block] getDbUnitsPerMicron]}]
        } else {
          set box [$neighbour getBBox]
        }
        set group [fence_of_point $fences [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $reach]
        if {$group eq "" && ![[$neighbour getMaster] isBlock] && [regexp {^sg13g2_(buf|inv|dlygate)} [[$neighbour getMaster] getName]] && [dict size $seen] < 200} {
          lappend queue $neighbour
          continue
        }
        if {$group eq "" || ($found ne "" && $group ne $found)} {
          return ""
        }
        set found $group
      }
    }
  }
  return $found
}

# repair puts new tie cells outside the fences too, and a tie left at a fence's edge drove an SRAM's pin
# over a millimetre of wire, past the pin's slew limit; so a tie with one load first moves to that load
proc place_ties_at_loads {} {
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^sg13g2_tie(hi|lo)$} [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      set loads [lsearch -all -inline -not [[$output getNet] getITerms] $output]
      if {[llength $loads] != 1} continue
      set box [[lindex $loads 0] getBBox]
      $inst setLocation [$box xMin] [$box yMin]
      incr moved
    }
  }
  puts "fences: $moved tie cells moved to their loads"
}

proc join_fences {} {
  place_ties_at_loads
  set block [ord::get_db_block]
  if {![llength [$block getRegions]]} return
  set fences {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex [$region getGroups] 0]]
    }
  }
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set joined 0
  set freed 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set inside [fence_of_point $fences $x $y]
    set group [$inst getGroup]
    if {$group ne "NULL"} {
      if {$group eq $inside || ![regexp {^sg13g2_(buf|inv|dlygate)} $master]} continue
      $group removeInst $inst
    }
    if {$inside ne ""} {
      $inside addInst $inst
      incr joined
      continue
    }
    set on_macro [expr {$x < [$core xMin] || $x >= [$core xMax] || $y < [$core yMin] || $y >= [$core yMax]}]
    foreach macro $macros {
      lassign $macro x_min y_min x_max y_max
      if {$x >= $x_min && $x < $x_max && $y >= $y_min && $y < $y_max} {
        set on_macro 1
      }
    }
    if {!$on_macro} {
      set home [fence_of_neighbours $fences $inst]
      if {$home eq ""} {
        incr freed
        continue
      }
      $home addInst $inst
      incr joined
      continue
    }
    set nearest ""
    set best 0
    foreach fence $fences {
      lassign $fence x_min y_min x_max y_max group
      set distance [expr {max($x_min - $x, 0, $x - $x_max) + max($y_min - $y, 0, $y - $y_max)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $group
        set best $distance
      }
    }
    $nearest addInst $inst
    incr joined
  }
  puts "fences: $joined cells joined by place, $freed left free in the channels"
}

# repairs put the cells that they add, which no fence holds, only where no fence is, and at the top that was
# the mouth of the central channel, up to 2 mm from their nets; so a level may drop its fences once global
# placement has put each side's cells in place
proc drop_fences {} {
  set block [ord::get_db_block]
  foreach region [$block getRegions] {
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        $group removeInst $inst
      }
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }
}
