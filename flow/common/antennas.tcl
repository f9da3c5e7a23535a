# The top sees a partition only through its abstract, which has no antenna values, so the top's wires at a
# partition's pins can break the antenna rule where no check sees it. Each input of the partition gets a
# diode beside its first cell, and at the top each gate that a partition drives gets one beside it.
set diode_master sg13g2_antennanp

proc place_diode {net near name} {
  set block [ord::get_db_block]
  set diode [odb::dbInst_create $block [[ord::get_db] findMaster $::diode_master] $name]
  set box [$near getBBox]
  $diode setLocation [$box xMin] [$box yMin]
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  return $diode
}

# beside the first cells of every input port but the clock, whose tree starts at a buffer of its own
proc protect_inputs {} {
  set block [ord::get_db_block]
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      place_diode $net [$iterm getInst] "antenna_[$bterm getId]_[incr count]"
    }
  }
  puts "antennas: $count diodes at the input ports"
}

# beside every gate that an instance of the block drives
proc protect_block_loads {master} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      set net [$output getNet]
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {![$iterm isInputSignal] || [[$load getMaster] isBlock]} continue
        place_diode $net $load "antenna_[$inst getName]_[incr count]"
      }
    }
  }
  puts "antennas: $count diodes beside the gates that $master drives"
}
