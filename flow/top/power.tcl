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
add_pdn_stripe -grid core -layer TopMetal2 -width 8.0 -pitch 60.0 -offset 20.0 -spacing 10.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ring SRAMs: Metal5 straps across their Metal4 supply pins, joined to TopMetal1
define_pdn_grid -name sram -voltage_domains CORE -macro -cells RM_IHPSG13_1P_256x32_c2_bm_bist -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 20.16 -offset 5.04 -spacing 4.0
add_pdn_stripe -grid sram -layer TopMetal1 -width 4.0 -pitch 49.2 -offset 16.4 -spacing 8.2
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
add_pdn_connect -grid sram -layers {TopMetal1 TopMetal2}

# partitions: their TopMetal1 straps are their supply pins, joined to the TopMetal2 straps above
define_pdn_grid -name partition -voltage_domains CORE -macro -cells sqm_partition -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

pdngen

# supply taps: VDD and VSS each enter at three points on the north edge (W/6, W/2, 5W/6) and two on the
# south edge (W/3, 2W/3); a TopMetal2 trunk runs north to south across the die from each tap, and the
# other rail's west-to-east straps stop short of it
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]
set trunk_width 16.0
set trunk_gap 10.0
set taps [list north [expr {$die_width / 6}] south [expr {$die_width / 3}] north [expr {$die_width / 2}] \
  south [expr {2 * $die_width / 3}] north [expr {5 * $die_width / 6}]]
set layer [[ord::get_db_tech] findLayer TopMetal2]
set dbu [$block getDbUnitsPerMicron]

proc trunk_box {center} {
  set half [expr {$::trunk_width / 2}]
  list [expr {round(($center - $half) * $::dbu)}] [expr {round(($center + $half) * $::dbu)}]
}

# cut the other rail's TopMetal2 straps and vias where a trunk passes
proc clear_for_trunk {net x_min x_max} {
  set keep [expr {round($::trunk_gap * $::dbu)}]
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
set pin_depth [expr {round(2.0 * $dbu)}]
set height [expr {round($die_height * $dbu)}]
foreach {edge center} $taps {
  foreach net $nets other [lreverse $nets] offset [list [expr {-$trunk_width}] $trunk_width] {
    lassign [trunk_box [expr {$center + $offset}]] x_min x_max
    clear_for_trunk $other $x_min $x_max
    set swire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $swire $layer $x_min 0 $x_max $height STRIPE
    set pin [odb::dbBPin_create [$block findBTerm [$net getName]]]
    if {$edge eq "north"} {
      odb::dbBox_create $pin $layer $x_min [expr {$height - $pin_depth}] $x_max $height
    } else {
      odb::dbBox_create $pin $layer $x_min 0 $x_max $pin_depth
    }
    $pin setPlacementStatus FIRM
  }
}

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
