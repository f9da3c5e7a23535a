source flow/top/setup.tcl
source flow/common/scan.tcl
source $::env(SIZES)
set block [ord::get_db_block]
set site_width 0.48
set row_height 3.78

# die at 1.6:1 from the measured areas
lassign [dict get $sizes top die] die_width die_height
set margin_x [dict get $sizes top margin x]
set margin_y [dict get $sizes top margin y]
set west_width [dict get $sizes top west_width]
set halo [dict get $sizes top halo]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
source flow/common/tracks.tcl

proc on_grid {value step} {
  expr {floor($value / $step + 1e-6) * $step}
}

# partitions, 2x2 east of the west block, with channels of two halos between them
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_name} {
    regexp {_(nw|ne|sw|se)$} [$inst getName] -> corner
    dict set partitions $corner $inst
  }
}
set master [[dict get $partitions nw] getMaster]
set partition_width [ord::dbu_to_microns [$master getWidth]]
set partition_height [ord::dbu_to_microns [$master getHeight]]
lassign [dict get $sizes partition die] planned_width planned_height
if {abs($partition_width - $planned_width) > 0.01 || abs($partition_height - $planned_height) > 0.01} {
  error "the partition's view is $partition_width x $partition_height, the sizes plan $planned_width x $planned_height: its views are stale"
}
set west_x [expr {$margin_x + [on_grid [expr {$west_width + $halo}] $site_width]}]
set east_x [expr {$west_x + [on_grid [expr {$partition_width + 2 * $halo}] $site_width]}]
set south_y $margin_y
set north_y [expr {$margin_y + [on_grid [expr {$partition_height + 2 * $halo}] $row_height]}]
foreach {corner x y} [list nw $west_x $north_y ne $east_x $north_y sw $west_x $south_y se $east_x $south_y] {
  set inst [dict get $partitions $corner]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}
set partitions_east [expr {$east_x + $partition_width}]

# ring SRAMs in the west block: two pairs along its south part, each pair with its pins facing the
# combine logic in the channel between them
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x32_c2_bm_bist"} {
    lappend srams $inst
  }
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
set sram_master [[lindex $srams 0] getMaster]
set sram_width [ord::dbu_to_microns [$sram_master getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master getHeight]]
set pin_channel 120.0
set pair_gap 40.0
# TOP_SRAM_ORIENTATIONS gives the lower and the upper SRAM of each pair; the data pins lie at one end of the
# pin edge, and turned so that this end faces the west block, the wires between the two pin channels pass
# the SRAMs on their open east side, where at the west end they overflowed the strip beside the die's edge
lassign $::env(TOP_SRAM_ORIENTATIONS) lower_orientation upper_orientation
set y $margin_y
foreach inst $srams orientation [list $lower_orientation $upper_orientation $lower_orientation $upper_orientation] {
  set y_on_grid [expr {$margin_y + [on_grid [expr {$y - $margin_y}] $row_height]}]
  place_macro -macro_name [$inst getName] -location [list $margin_x $y_on_grid] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  if {$orientation eq $lower_orientation} {
    set y [expr {$y_on_grid + $sram_height + $pin_channel}]
  } else {
    set y [expr {$y_on_grid + $sram_height + $pair_gap}]
  }
}
set sram_top $y

# rows stop a row short of the macros, so that no rail lies on their obstructions; the SRAMs' keep-outs are
# blockages, as the channels between partitions must keep rows for repeaters
cut_rows -halo_width_x 0.96 -halo_width_y 3.78
set sram_halo_x 10.0
set sram_halo_y 20.0
set core_right [expr {$die_width - $margin_x}]
set core_top [expr {$die_height - $margin_y}]
foreach inst $srams {
  set box [$inst getBBox]
  create_blockage -region [list \
    [expr {max($margin_x, [ord::dbu_to_microns [$box xMin]] - $sram_halo_x)}] \
    [expr {max($margin_y, [ord::dbu_to_microns [$box yMin]] - $sram_halo_y)}] \
    [expr {min($core_right, [ord::dbu_to_microns [$box xMax]] + $sram_halo_x)}] \
    [expr {min($core_top, [ord::dbu_to_microns [$box yMax]] + $sram_halo_y)}]]
}

# pins spread evenly along an edge, in the order given
proc spread_pins {names edge from to layer} {
  set count [llength $names]
  set step [expr {($to - $from) / max(1, $count - 1)}]
  set position $from
  foreach name $names {
    if {$edge in {west east}} {
      set along [expr {round($position / 0.42) * 0.42}]
      set across [expr {$edge eq "west" ? 0.4 : $::die_width - 0.4}]
      place_pin -pin_name $name -layer $layer -location [list $across $along] -pin_size {0.8 0.2}
    } else {
      set along [expr {round($position / 0.48) * 0.48}]
      set across [expr {$edge eq "south" ? 0.4 : $::die_height - 0.4}]
      place_pin -pin_name $name -layer $layer -location [list $along $across] -pin_size {0.2 0.8}
    }
    set position [expr {$position + $step}]
  }
}

proc ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[$bterm getSigType] eq "SIGNAL" && [string match $pattern [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

# samples, clock and reset on the west edge above the ring SRAMs
set west_ports [ports {rst_n clk s_axis_sample_tvalid s_axis_sample_tdata*}]
spread_pins $west_ports west [expr {$sram_top + 40}] [expr {$die_height - $margin_y - 40}] Metal3

# both streams on the east edge, around the central channel
set east_ports [ports {m_axis_nulled_* m_axis_dump_*}]
spread_pins $east_ports east [expr {$die_height * 0.3}] [expr {$die_height * 0.7}] Metal3

# AHB-Lite, scan and test access port on the north edge over the west block
set north_ports [ports {h* scan_* test_mode tck tms tdi tdo trst_n}]
spread_pins $north_ports north [expr {$margin_x + 20}] [expr {$margin_x + $west_width - 20}] Metal2

# scan flip-flops, before the grid; the test access port is not scanned
swap_scan_flops scan_en [clock_sinks tck]

# east strip and west block
# placement would otherwise start cells over the partitions and push some of them out to the east strip,
# 2.5 mm from their logic; so the dump merge, the east output registers and the logic that feeds them, and
# the logic in front of the east partitions' east-edge inputs, must stand in the east strip, and every other
# cell in the west block, while repair buffers stay free for the channels
proc is_register {inst} {
  expr {[[$inst getMaster] findMTerm CLK] ne "NULL"}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# the logic cells behind the given input pins, back to registers, ports and macros
proc logic_behind {iterms} {
  set found {}
  while {[llength $iterms]} {
    set iterm [lindex $iterms 0]
    set iterms [lrange $iterms 1 end]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set inst [driver_of $net]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [is_register $inst]} continue
    if {[dict exists $found [$inst getName]]} continue
    dict set found [$inst getName] $inst
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend iterms $input
      }
    }
  }
  return [dict values $found]
}

set east_seeds {}
set east_registers {}
foreach inst [$block getInsts] {
  if {[is_register $inst] && [regexp {^(u_dump_merge\.|m_axis_)} [$inst getName]]} {
    lappend east_registers $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
        lappend east_seeds $iterm
      }
    }
  }
}
foreach corner {ne se} {
  foreach iterm [[dict get $partitions $corner] getITerms] {
    if {[$iterm isInputSignal] && [string match dump_out_* [[$iterm getMTerm] getName]]} {
      lappend east_seeds $iterm
    }
  }
}

# logic that also feeds the west block stays there
set east_names {}
foreach inst [concat $east_registers [logic_behind $east_seeds]] {
  dict set east_names [$inst getName] $inst
}
set changed 1
while {$changed} {
  set changed 0
  dict for {name inst} $east_names {
    if {[is_register $inst]} continue
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach load [[$output getNet] getITerms] {
        set reader [$load getInst]
        if {[$load isInputSignal] && ![[$reader getMaster] isBlock] && ![dict exists $east_names [$reader getName]]} {
          dict unset east_names $name
          set changed 1
          break
        }
      }
      if {![dict exists $east_names $name]} break
    }
  }
}
set east_cells [dict values $east_names]

proc fence {name box cells} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}[lmap value $box {expr {round($value * [$block getDbUnitsPerMicron])}}]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  puts "fence $name: [llength $cells] cells"
}

# the east strip's reset register stands where the channels between the partitions cross, half way from
# the core synchronizer in the west block to the strip, so that neither of its two wires, each with a cycle
# of its own, crosses the whole die
set east_reset [$block findInst u_east_reset.released\$_DFF_PN0_]
if {$east_reset eq "NULL"} {
  error "no register u_east_reset.released in the netlist"
}
set crossing_x [expr {$west_x + $partition_width}]
set crossing_y [expr {$south_y + $partition_height}]
fence east_reset [list $crossing_x $crossing_y [expr {$crossing_x + 2 * $halo}] [expr {$crossing_y + 2 * $halo}]] \
  [list $east_reset]

set west_cells {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![dict exists $east_names [$inst getName]] && $inst ne $east_reset} {
    lappend west_cells $inst
  }
}
fence west_block [list $margin_x $margin_y $west_x $core_top] $west_cells
fence east_strip [list $partitions_east $margin_y $core_right $core_top] $east_cells

write_settings [dict create \
  level top utilization 0.60 sram_halo [list $sram_halo_x $sram_halo_y] partition_halo $halo \
  channel_limit 40 sram_orientations $::env(TOP_SRAM_ORIENTATIONS) partition_orientation R0 \
  west {rst_n clk s_axis_sample_*} east {m_axis_nulled_* m_axis_dump_*} north {h* scan_* test_mode tck tms tdi tdo trst_n} \
  pin_layers {Metal2 Metal3} top_routing_layer $top_routing_layer aspect 1.6 chains 17 chain_limit 8000 \
  bus_chain {scan_in[16] hclk}]

report_stage
save_stage
