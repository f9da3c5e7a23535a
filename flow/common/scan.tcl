# plain flip-flop and its scan twin
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

proc is_scan_flop {inst} {
  expr {[[$inst getMaster] getName] in [dict values $::scan_twins]}
}

# the flip-flops that a clock port reaches through buffers, inverters and clock gates
proc clock_sinks {port} {
  set block [ord::get_db_block]
  set found {}
  set seen {}
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] 1
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {[$master findMTerm CLK] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK" && [$master findMTerm GCLK] eq "NULL"} {
        lappend found $inst
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

# replace every flip-flop by its scan twin under the same name and join its scan enable; scan data is joined
# when the chains are stitched
# swapMaster refuses a master with more pins, so the instance is made anew with the old one's nets
proc swap_scan_flops {enable_port excluded} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set skip {}
  foreach inst $excluded {
    dict set skip [$inst getName] 1
  }
  set enable_net [[$block findBTerm $enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $::scan_twins $master]} continue
    if {[dict exists $skip [$inst getName]]} continue
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $::scan_twins $master]] $name]
    dict for {pin net} $nets {
      [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $enable_net
    incr swapped
  }
  puts "scan: $swapped flip-flops swapped for scan flip-flops, [dict size $skip] left plain"
  return $swapped
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# a synchronizer's first stage, whose output must reach nothing but the second stage
proc is_first_stage {inst} {
  regexp {\.meta\\?\[} [$inst getName]
}

# flip-flops split into horizontal bands of equal count, from north to south; each band runs out along its
# upper half and back along its lower half, so that it starts and ends on the side named
proc order_bands {flops count side} {
  set placed {}
  foreach inst $flops {
    lassign [center $inst] x y
    lappend placed [list $inst $x $y]
  }
  set placed [lsort -integer -decreasing -index 2 $placed]
  set total [llength $placed]
  set bands {}
  for {set band 0} {$band < $count} {incr band} {
    set first [expr {$band * $total / $count}]
    set last [expr {($band + 1) * $total / $count - 1}]
    set members [lrange $placed $first $last]
    set half [expr {[llength $members] / 2}]
    set out [lsort -integer -index 1 [lrange $members 0 [expr {$half - 1}]]]
    set back [lsort -integer -decreasing -index 1 [lrange $members $half end]]
    if {$side eq "east"} {
      set out [lreverse $out]
      set back [lreverse $back]
    }
    set chain [lmap item [concat $out $back] {lindex $item 0}]

    # never end on a synchronizer's first stage
    set end [expr {[llength $chain] - 1}]
    for {set index $end} {$index > 0 && [is_first_stage [lindex $chain $index]]} {incr index -1} {}
    if {$index != $end} {
      set moved [lindex $chain $index]
      set chain [linsert [lreplace $chain $index $index] end $moved]
    }
    lappend bands $chain
  }
  return $bands
}

# join source net -> scan data of each flip-flop in turn -> sink terminal (a port or a block's pin)
proc connect_chain {source_net flops sink} {
  set block [ord::get_db_block]
  set net $source_net
  foreach inst $flops {
    set data [$inst findITerm SCD]
    if {[$data getNet] ne "NULL"} {
      $data disconnect
    }
    $data connect $net
    set output [$inst findITerm Q]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_[$inst getId]"]
      $output connect $net
    }
  }
  set old [$sink getNet]
  if {$old ne "NULL"} {
    $sink disconnect
    remove_dangling_tie $old
  }
  $sink connect $net
}

# the RTL ties scan outputs low, and the tie goes once its net has no other load
proc remove_dangling_tie {net} {
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } elseif {[[[$iterm getInst] getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
      lappend ties [$iterm getInst]
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}

proc write_chains {file chains} {
  set out [open $file w]
  puts $out "chain flops first last"
  dict for {name flops} $chains {
    puts $out "$name [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]"
  }
  close $out
}
