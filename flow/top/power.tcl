source flow/top/setup.tcl
set block [ord::get_db_block]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: Metal1 rails, TopMetal1 north to south over the top's own logic, TopMetal2 west to east over
# the whole die
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 49.2 -offset 16.4 -spacing 8.2
# TOP_STRAP_OFFSET places the pairs so that the central channel between the partitions holds a strap of
# each rail, which its rows' rails reach through the channel's TopMetal1 pieces
add_pdn_stripe -grid core -layer TopMetal2 -width 20.0 -pitch 60.0 -offset $::env(TOP_STRAP_OFFSET) -spacing 10.0
# two columns of cuts in each rail's via stack, as in the partition, so that the stacks leave the vertical
# tracks beside them open
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ring SRAMs: Metal5 straps across their Metal4 supply pins, joined to TopMetal1
define_pdn_grid -name sram -voltage_domains CORE -macro -cells RM_IHPSG13_1P_256x32_c2_bm_bist -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 20.16 -offset 5.04 -spacing 4.0
add_pdn_stripe -grid sram -layer TopMetal1 -width 4.0 -pitch 49.2 -offset 16.4 -spacing 8.2
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
add_pdn_connect -grid sram -layers {TopMetal1 TopMetal2}

# partitions: their TopMetal1 straps are their supply pins, joined to the TopMetal2 straps above
define_pdn_grid -name partition -voltage_domains CORE -macro -cells $partition_name -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

pdngen

# in the channel between the partitions the grid lengthens TopMetal1 pieces that its blocks cut short, and the
# end of one rail's piece can stand diagonally within TopMetal1's spacing of the other rail's; the shorter
# piece then ends further off, and the vias on the part that goes are removed with it
proc separate_piece_ends {} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer TopMetal1]
  set spacing [$layer getSpacing]
  set bucket [expr {20 * [$block getDbUnitsPerMicron]}]
  set moved 0
  while {1} {
    set vss {}
    foreach swire [[$block findNet VSS] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $layer} {
          dict lappend vss [expr {[$box xMin] / $bucket}] [list $swire $box]
        }
      }
    }
    set found {}
    foreach first_swire [[$block findNet VDD] getSWires] {
      foreach first_box [$first_swire getWires] {
        if {[$first_box isVia] || [$first_box getTechLayer] ne $layer} continue
        set index [expr {[$first_box xMin] / $bucket}]
        foreach near [list [expr {$index - 1}] $index [expr {$index + 1}]] {
          if {![dict exists $vss $near]} continue
          foreach second [dict get $vss $near] {
            lassign $second second_swire second_box
            set dx [expr {max([$first_box xMin], [$second_box xMin]) - min([$first_box xMax], [$second_box xMax])}]
            set dy [expr {max([$first_box yMin], [$second_box yMin]) - min([$first_box yMax], [$second_box yMax])}]
            if {$dx <= 0 || $dy <= 0 || hypot($dx, $dy) >= $spacing} continue
            set found [list $first_swire $first_box $second_swire $second_box]
            break
          }
          if {$found ne {}} break
        }
        if {$found ne {}} break
      }
      if {$found ne {}} break
    }
    if {$found eq {} || $moved >= 100} break

    # the shorter piece gives way
    lassign $found first_swire first_box second_swire second_box
    if {[$first_box yMax] - [$first_box yMin] <= [$second_box yMax] - [$second_box yMin]} {
      lassign [list $first_swire $first_box $second_box] swire box other
    } else {
      lassign [list $second_swire $second_box $first_box] swire box other
    }
    if {[$box yMin] >= [$other yMax]} {
      set y_min [expr {[$other yMax] + $spacing}]
      set y_max [$box yMax]
      set gone [list [$box yMin] $y_min]
    } else {
      set y_min [$box yMin]
      set y_max [expr {[$other yMin] - $spacing}]
      set gone [list $y_max [$box yMax]]
    }
    set x_min [$box xMin]
    set x_max [$box xMax]
    set shape [$box getWireShapeType]
    # whole via stacks go, down to Metal1 and with their small metal patches, where they stood on the part
    # that goes or within a micron of the new end
    set margin [$block getDbUnitsPerMicron]
    lassign $gone low high
    set low [expr {$low - $margin}]
    set high [expr {$high + $margin}]
    foreach via_swire [[$swire getNet] getSWires] {
      foreach via [$via_swire getWires] {
        if {![$via isVia] && max([$via xMax] - [$via xMin], [$via yMax] - [$via yMin]) >= 2 * $margin} continue
        set x [expr {([$via xMin] + [$via xMax]) / 2}]
        set y [expr {([$via yMin] + [$via yMax]) / 2}]
        if {$x > $x_min && $x < $x_max && $y > $low && $y < $high} {
          odb::dbSBox_destroy $via
        }
      }
    }
    odb::dbSBox_destroy $box
    if {$y_max - $y_min >= $spacing} {
      odb::dbSBox_create $swire $layer $x_min $y_min $x_max $y_max $shape
    }
    incr moved
  }
  puts "grid: $moved TopMetal1 piece ends moved off the other rail"
}
separate_piece_ends

# supply taps: VDD and VSS each enter at three points on the north edge and two on the south edge; a
# TopMetal2 trunk runs north to south across the die under each tap, and the other rail's west-to-east straps
# stop short of it
# TOP_TRUNKS lists each trunk as its center, a fraction of the die's width, its count of 24 um straps and the
# edges where it is tapped; the budget per tap and strap in the specification chooses them for each design
# TopMetal2 wider than 30 um needs slits, so the straps stand apart by more than the 5 um that wide TopMetal2
# lines need, and the trunks of a tap grow away from each other
# a tap is the end of every strap of its trunk, so that its current enters the whole trunk; a tap of 30 um
# over two straps left the lower west block of release 1.1 1.001% down on VDD under the memory test
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]
set tap_gap 16.0
set strap_width 24.0
set strap_gap 6.0
set trunk_gap 10.0
set trunks {}
foreach {fraction straps edges} $::env(TOP_TRUNKS) {
  lassign [split $fraction /] numerator denominator
  if {$denominator eq ""} {
    set denominator 1
  }
  # on a 10 nm grid, so that the trunks' and bridges' edges stay on the manufacturing grid
  lappend trunks [expr {round($numerator * $die_width / $denominator * 100) / 100.0}] $straps $edges
}
set layer [[ord::get_db_tech] findLayer TopMetal2]
set top_metal1 [[ord::get_db_tech] findLayer TopMetal1]
set dbu [$block getDbUnitsPerMicron]

proc to_dbu {microns} {
  expr {round($microns * $::dbu)}
}

# VDD west of the tap's center, VSS east of it; side is -1 or 1
proc tap_span {center side width} {
  set inner [expr {$center + $side * $::tap_gap / 2}]
  set outer [expr {$inner + $side * $width}]
  list [to_dbu [expr {min($inner, $outer)}]] [to_dbu [expr {max($inner, $outer)}]]
}

# cut the other rail's TopMetal2 straps and vias where a trunk passes
proc clear_for_trunk {net x_min x_max} {
  set keep [to_dbu $::trunk_gap]
  set low [expr {$x_min - $keep}]
  set high [expr {$x_max + $keep}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMax] <= $low || [$box xMin] >= $high} continue
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[$via getTopLayer] eq $::layer} {
          odb::dbSBox_destroy $box
        }
        continue
      }
      if {[$box getTechLayer] ne $::layer} continue
      set y_min [$box yMin]
      set y_max [$box yMax]
      set x_left [$box xMin]
      set x_right [$box xMax]
      set shape [$box getWireShapeType]
      odb::dbSBox_destroy $box
      if {$x_left < $low} {
        odb::dbSBox_create $swire $::layer $x_left $y_min $low $y_max $shape
      }
      if {$x_right > $high} {
        odb::dbSBox_create $swire $::layer $high $y_min $x_right $y_max $shape
      }
    }
  }
  list $low $high
}

# the taps are the only supply pins
set nets [list [$block findNet VDD] [$block findNet VSS]]
foreach net $nets {
  set bterm [$block findBTerm [$net getName]]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net [$net getName]]
  }
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  $bterm setSpecial
}
# the analysis of the grid finds a tap by a node of its trunk inside the pin, so a deeper die needs a deeper pin
set pin_depth [to_dbu $::env(TOP_TAP_DEPTH)]
set height [to_dbu $die_height]
set cuts {}
foreach {center trunk_straps edges} $trunks {
  set trunk_width [expr {$trunk_straps * $strap_width + ($trunk_straps - 1) * $strap_gap}]
  foreach net $nets other [lreverse $nets] side {-1 1} {
    lassign [tap_span $center $side $trunk_width] x_min x_max
    lappend cuts [list $other {*}[clear_for_trunk $other $x_min $x_max]]
    set swire [odb::dbSWire_create $net ROUTED]
    set pins {}
    foreach edge $edges {
      set pin [odb::dbBPin_create [$block findBTerm [$net getName]]]
      if {$edge eq "north"} {
        lappend pins $pin [expr {$height - $pin_depth}]
      } else {
        lappend pins $pin 0
      }
    }
    set strap [to_dbu $::strap_width]
    set step [to_dbu [expr {$::strap_width + $::strap_gap}]]
    for {set index 0} {$index < $trunk_straps} {incr index} {
      set x [expr {$x_min + $index * $step}]
      odb::dbSBox_create $swire $layer $x 0 [expr {$x + $strap}] $height STRIPE
      foreach {pin y_min} $pins {
        odb::dbBox_create $pin $layer $x $y_min [expr {$x + $strap}] [expr {$y_min + $pin_depth}]
      }
    }
    foreach {pin y_min} $pins {
      $pin setPlacementStatus FIRM
    }
  }
}

# a trunk parts the other rail's straps, and west of the westmost tap's VDD trunk the west block's VSS
# straps reached no VSS trunk at all; where a trunk runs over the top's own cells, the parted straps of
# each VSS row and every second VDD row are joined across it again by TopMetal1 bridges, and the other rail's
# TopMetal1 straps and via stacks give way under each bridge; the west block's VSS straps west of the VDD
# trunk reach no other VSS trunk, and every second row leaves the TopMetal1 tracks between the bridges free
set bridge_overlap [to_dbu 12.0]
set bridge_keep [to_dbu 2.0]
# the bridge's cuts are the grid's own TopVia2 array where a TopMetal1 strap crosses a whole TopMetal2 strap
set bridge_via NULL
set bridge_via_height 0
foreach via [$block getVias] {
  lassign [split [$via getName] _] via_name via_layer via_width via_height
  if {"${via_name}_${via_layer}_$via_width" ne "via6_7_4000" || $via_height <= $bridge_via_height} continue
  set bridge_via $via
  set bridge_via_height $via_height
}
set partition_spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_name} continue
  set box [$inst getBBox]
  lappend partition_spans [list [$box xMin] [$box xMax]]
}

proc over_partition {x_min x_max} {
  foreach span $::partition_spans {
    lassign $span low high
    if {$x_min < $high && $low < $x_max} {
      return 1
    }
  }
  return 0
}

proc strap_ends {net low high} {
  set west {}
  set east {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $::layer} continue
      if {[$box yMax] - [$box yMin] > [to_dbu 100.0]} continue
      if {[$box xMax] == $low} {
        dict set west [list [$box yMin] [$box yMax]] 1
      }
      if {[$box xMin] == $high} {
        dict set east [list [$box yMin] [$box yMax]] 1
      }
    }
  }
  set rows {}
  foreach row [dict keys $west] {
    if {[dict exists $east $row]} {
      lappend rows $row
    }
  }
  return $rows
}

# the other rail's TopMetal1 straps are cut around the bridge, and the via stacks under the cut go whole,
# with their small metal patches, by their centers, so that no part of a stack is left cut off
proc clear_under_bridge {net x_min y_min x_max y_max} {
  set low [expr {$y_min - $::bridge_keep}]
  set high [expr {$y_max + $::bridge_keep}]
  set margin [to_dbu 1.0]
  set left [expr {$x_min - $::bridge_keep}]
  set right [expr {$x_max + $::bridge_keep}]
  set columns {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $::top_metal1} continue
      if {[$box xMax] <= $left || [$box xMin] >= $right} continue
      if {[$box yMax] <= $low || [$box yMin] >= $high} continue
      set x_left [$box xMin]
      set x_right [$box xMax]
      set y_bottom [$box yMin]
      set y_top [$box yMax]
      set shape [$box getWireShapeType]
      lappend columns [list $x_left $x_right]
      odb::dbSBox_destroy $box
      if {$y_bottom < $low} {
        odb::dbSBox_create $swire $::top_metal1 $x_left $y_bottom $x_right $low $shape
      }
      if {$y_top > $high} {
        odb::dbSBox_create $swire $::top_metal1 $x_left $high $x_right $y_top $shape
      }
    }
  }
  set short [to_dbu 10.0]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        if {[$box getTechLayer] eq $::top_metal1 || [[$box getTechLayer] getName] eq "Metal1"} continue
        if {max([$box xMax] - [$box xMin], [$box yMax] - [$box yMin]) >= $short} continue
      }
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$y < $low - $margin || $y > $high + $margin} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      foreach column $columns {
        lassign $column x_left x_right
        if {$x > $x_left && $x < $x_right} {
          odb::dbSBox_destroy $box
          break
        }
      }
    }
  }
}

# the grid's own TopMetal2 vias where the bridge meets a strap keep their place, and a bridge via keeps
# the cut spacing to them
proc top_vias {net y_min y_max} {
  set spans {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box yMax] <= $y_min || [$box yMin] >= $y_max} continue
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {[$via getTopLayer] eq $::layer} {
        lappend spans [list [$box xMin] [$box xMax]]
      }
    }
  }
  return $spans
}

proc via_free {spans x} {
  set reach [to_dbu 4.5]
  foreach span $spans {
    lassign $span x_min x_max
    if {$x_min < $x + $reach && $x - $reach < $x_max} {
      return 0
    }
  }
  return 1
}

# a bridge that would end within TopMetal1's spacing of a strap of its own rail runs on to join it, since
# the gap between the two is a spacing error of the net with itself
proc bridge_span {net x_min y_min x_max y_max} {
  set reach [expr {2 * [$::top_metal1 getSpacing]}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $::top_metal1} continue
      if {[$box yMax] <= $y_min || [$box yMin] >= $y_max} continue
      if {[$box xMin] > $x_max && [$box xMin] - $x_max < $reach} {
        set x_max [$box xMax]
      }
      if {[$box xMax] < $x_min && $x_min - [$box xMax] < $reach} {
        set x_min [$box xMin]
      }
    }
  }
  return [list $x_min $x_max]
}

set bridges 0
foreach cut $cuts {
  lassign $cut net low high
  if {[over_partition [expr {$low - $bridge_overlap}] [expr {$high + $bridge_overlap}]]} continue
  set other [expr {[$net getName] eq "VDD" ? [$block findNet VSS] : [$block findNet VDD]}]
  set swire [odb::dbSWire_create $net ROUTED]
  set rows [lsort -integer -index 0 [strap_ends $net $low $high]]
  if {[$net getName] ne "VSS"} {
    set every_second {}
    foreach {row skip} $rows {
      lappend every_second $row
    }
    set rows $every_second
  }
  foreach row $rows {
    lassign $row y_min y_max
    lassign [bridge_span $net [expr {$low - $bridge_overlap}] $y_min [expr {$high + $bridge_overlap}] $y_max] x_min x_max
    clear_under_bridge $other $x_min $y_min $x_max $y_max
    odb::dbSBox_create $swire $top_metal1 $x_min $y_min $x_max $y_max STRIPE
    set y [expr {($y_min + $y_max) / 2}]
    set taken [top_vias $net $y_min $y_max]
    foreach x [list [expr {$x_min + [to_dbu 2.0]}] [expr {$x_min + [to_dbu 6.0]}] \
      [expr {$x_min + [to_dbu 10.0]}] [expr {$x_max - [to_dbu 2.0]}] [expr {$x_max - [to_dbu 6.0]}] \
      [expr {$x_max - [to_dbu 10.0]}]] {
      if {[via_free $taken $x]} {
        odb::dbSBox_create $swire $bridge_via $x $y STRIPE
      }
    }
    incr bridges
  }
}
puts "grid: $bridges TopMetal1 bridges across trunks"

# the trunks took the vias of some of the other rail's short TopMetal1 pieces in the strip between the north
# partitions and the core's edge, which then joined nothing; such a piece without a via goes
proc remove_loose_pieces {net} {
  set top_metal1 [[ord::get_db_tech] findLayer TopMetal1]
  set vias {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        lappend vias [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set short [expr {round(10.0 * $::dbu)}]
  set removed 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $top_metal1} continue
      if {max([$box yMax] - [$box yMin], [$box xMax] - [$box xMin]) >= $short} continue
      set joined 0
      foreach via $vias {
        lassign $via x_min y_min x_max y_max
        if {$x_min < [$box xMax] && [$box xMin] < $x_max && $y_min < [$box yMax] && [$box yMin] < $y_max} {
          set joined 1
          break
        }
      }
      if {!$joined} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
  puts "grid: $removed loose TopMetal1 pieces of [$net getName] removed"
}

foreach net $nets {
  remove_loose_pieces $net
}

report_stage
save_stage
