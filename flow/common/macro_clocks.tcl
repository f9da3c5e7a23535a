# The tree builder gives SRAMs a tree of their own, which at the top reached them a nanosecond after their
# own read registers: hold repair then loaded their inputs with delay cells, and their read data lost the
# same time. So an SRAM's clock pins leave the net before the tree is built, and afterwards hang on a copy
# of the leaf buffer that clocks the SRAM's read registers, driven from the same net as that buffer, or
# from a net up to macro_clock_levels above it, which clocks the SRAM that much earlier.
set macro_clock_pins {A_CLK A_BIST_CLK}
set macro_clock_levels 0

proc detach_macro_clocks {master} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    foreach pin $::macro_clock_pins {
      set iterm [$inst findITerm $pin]
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
    }
    lappend detached $inst
  }
  return $detached
}

# registers whose data the macro drives, through buffers that repair may have put in between
proc read_registers {inst} {
  set found {}
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set reader [$load getInst]
      set master [$reader getMaster]
      if {[$master findMTerm CLK] ne "NULL"} {
        lappend found $reader
      } elseif {[regexp {^sg13g2_buf} [$master getName]]} {
        lappend nets [[$reader findITerm X] getNet]
      }
    }
  }
  return $found
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_buf} [[$inst getMaster] getName]]} {
        return $inst
      }
    }
  }
  return ""
}

proc attach_macro_clocks {macros} {
  set block [ord::get_db_block]
  foreach inst $macros {
    set attached 0
    foreach register [read_registers $inst] {
      set leaf [[$register findITerm CLK] getNet]
      set buffer ""
      foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal]} {
          set buffer [$iterm getInst]
        }
      }
      if {$buffer eq "" || [$buffer findITerm A] eq "NULL"} continue
      set parent [[$buffer findITerm A] getNet]
      for {set level 0} {$level < $::macro_clock_levels} {incr level} {
        set driver [driver_of $parent]
        if {$driver eq "" || [$driver findITerm A] eq "NULL"} break
        set parent [[$driver findITerm A] getNet]
      }
      if {[llength [$parent getITerms]] > 8} continue
      # the buffer and its net need different names, or the written netlist declares one name twice
      set copy [odb::dbInst_create $block [$buffer getMaster] "[$inst getName]_clock_buffer"]
      set box [[$inst findITerm A_CLK] getBBox]
      $copy setLocation [$box xMin] [$box yMin]
      $copy setPlacementStatus PLACED
      [$copy findITerm A] connect $parent
      set net [odb::dbNet_create $block "[$inst getName]_clock"]
      $net setSigType CLOCK
      [$copy findITerm X] connect $net
      foreach pin $::macro_clock_pins {
        [$inst findITerm $pin] connect $net
      }
      puts "macro clock: [$inst getName] beside [$register getName]"
      set attached 1
      break
    }
    if {!$attached} {
      error "macro clock: no leaf of [$inst getName]'s read registers has room for its clock"
    }
  }
}
