source flow/top/setup.tcl
source flow/common/fences.tcl
source flow/common/scan.tcl
set block [ord::get_db_block]

# placement, timed
set density 0.68
# TOP_FENCES=layout keeps release 1.1's placement, whose -skip_io turns the timing and routability aims of
# the placer off; with placement, the placer aims at both, adds no cells of its own, since the fences would
# keep them in the channels and its spreading then stalled, and the fences go after it
if {$::env(TOP_FENCES) eq "layout"} {
  global_placement -skip_io -density $density -routability_driven -timing_driven
} else {
  global_placement -density $density -routability_driven -timing_driven -keep_resize_below_overflow 0
  drop_fences
}

# chains 0 to 15: the two partitions of a row (north row k, south row k - 8) from scan_in[k], then a top
# segment of clk flip-flops to scan_out[k]. The partitions' scan inputs stay on the pins as in the RTL, so
# every input of a partition compares equal to the RTL with scan held off. Chain 16: the hclk flip-flops
# from scan_in[16] to scan_out[16]
set bus_flops {}
foreach inst [clock_sinks hclk] {
  if {[is_scan_flop $inst]} {
    lappend bus_flops $inst
  }
}
set bus_names [lmap inst $bus_flops {$inst getName}]
set west_flops {}
set east_flops {}
set east_edge [expr {[[[$block findInst u_partition_ne] getBBox] xMax]}]
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst] || [$inst getName] in $bus_names} continue
  if {[lindex [center $inst] 0] > $east_edge} {
    lappend east_flops $inst
  } else {
    lappend west_flops $inst
  }
}

# the east strip's flip-flops ride at the end of one segment in the middle of the north row, so that only
# one chain crosses the die and back
set east_segment 7
set east_order [lmap item [lsort -integer -decreasing -index 1 [lmap inst $east_flops {list $inst [lindex [center $inst] 1]}]] {lindex $item 0}]
set chains {}
set index 0
foreach segment [order_bands $west_flops 16 east] {
  if {$index == $east_segment} {
    set segment [concat $segment $east_order]
  }
  set row [expr {$index < 8 ? "ne" : "se"}]
  set partition [$block findInst u_partition_$row]
  set source [[$partition findITerm "scan_out\[[expr {$index % 8}]\]"] getNet]

  # the partition's output net carries the port's name, which would give the port two drivers once the
  # segment drives it, so it is renamed first
  $source rename "scan_partition_out_$index"
  connect_chain $source $segment [$block findBTerm "scan_out\[$index\]"]
  dict set chains $index $segment
  incr index
}
set bus_chain [lindex [order_bands $bus_flops 1 west] 0]
connect_chain [[$block findBTerm "scan_in\[16\]"] getNet] $bus_chain [$block findBTerm "scan_out\[16\]"]
dict set chains 16 $bus_chain
write_chains $build_dir/reports/scan_chains.txt $chains

# wide nets by region
# buffered as one net, a net that reaches the whole die gets a tree that follows a Steiner route out along
# the central channel and back into the west block, and its buffers stand in the channel's mouth, where
# global routing then overflowed; so the loads of the scan enable, the test mode and the core reset are first
# split into eight parts of the west block, the east strip and each partition, each part behind its own
# buffer at the centre of its loads, and repair builds the trees inside the parts. Repair would take such a
# buffer out again and rebuild one tree from the port, so the buffers are kept
set core_box [$block getCoreArea]
set west_edge [[[$block findInst u_partition_nw] getBBox] xMin]
set row_height [expr {([$core_box yMax] - [$core_box yMin]) / 4}]
set column_width [expr {($west_edge - [$core_box xMin]) / 2}]

# synthesis may put buffers or inverters behind a port or a register, so the net split is the one with the
# most loads
proc widest_behind {net} {
  set widest $net
  set nets [list $net]
  while {[llength $nets]} {
    set current [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[llength [$current getITerms]] > [llength [$widest getITerms]]} {
      set widest $current
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $widest
}

proc split_by_region {net label} {
  set net [widest_behind $net]
  set parts {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      set box [$iterm getBBox]
      set part [$inst getName]
    } else {
      set box [$inst getBBox]
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[[$inst getMaster] isBlock]} {
    } elseif {$x > $::east_edge} {
      set part east_strip
    } else {
      set column [expr {min(1, max(0, ($x - [$::core_box xMin]) / $::column_width))}]
      set row [expr {min(3, max(0, ($y - [$::core_box yMin]) / $::row_height))}]
      set part west_${column}_$row
    }
    dict lappend parts $part [list "[$inst getName]/[[$iterm getMTerm] getName]" $x $y]
  }
  dict for {part loads} $parts {
    set x [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / [llength $loads]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 2}]] / [llength $loads]}]
    insert_buffer -buffer_cell sg13g2_buf_16 -net [$net getName] -load_pins [get_pins [lmap load $loads {lindex $load 0}]] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name ${label}_$part \
      -net_name ${label}_$part
    # the buffer's name gets a number appended
    set buffer [get_cells ${label}_${part}*]
    if {[llength $buffer] != 1} {
      error "$label: [llength $buffer] buffers named ${label}_${part}"
    }
    set_dont_touch $buffer
    puts "$label: [llength $loads] loads behind ${label}_$part"
  }
}

split_by_region [[$block findBTerm scan_en] getNet] scan_enable
split_by_region [[$block findBTerm test_mode] getNet] test_mode
split_by_region [[[$block findInst u_core_reset_sync.u_bypass] findITerm X] getNet] core_reset

# repair and legalize
# every port that switches gets a buffer; scan_en, test_mode and the resets reach every flip-flop, and repair
# buffers them as trees, which it does for a port only while no case analysis holds it
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
read_mode func
repair_timing -setup
join_fences
detailed_placement

# a second round on the legal placement: cells that legalizing took back into their fence, some of them far,
# get their wires repaired again
estimate_parasitics -placement
repair_design
repair_timing -setup
join_fences
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
write_settings [dict create density $density chains [dict size $chains]]
report_stage
save_stage
