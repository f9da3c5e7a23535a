# views and layout
foreach lef $::env(LOAD_IR_LEFS) {
  read_lef $lef
}
foreach liberty $::env(LOAD_IR_LIBERTY) {
  read_liberty $liberty
}
read_def $::env(LOAD_IR_DEF)
set block [ord::get_db_block]
set scene [sta::cmd_scene]
set out $::env(LOAD_IR_OUT)

# parasitics and constraints
if {$::env(LOAD_IR_SPEF) ne ""} {
  read_spef $::env(LOAD_IR_SPEF)
}
set ::clock_tree_built 1
foreach sdc $::env(LOAD_IR_SDC) {
  source $sdc
}

# activity
if {$::env(LOAD_IR_SAIF) ne ""} {
  read_saif -scope $::env(LOAD_IR_SCOPE) $::env(LOAD_IR_SAIF)
  set pins 0
  set annotated 0
  set missed [open $out/unannotated.txt w]
  foreach inst [sta::network_leaf_instances] {
    foreach pin [get_pins -quiet -of_objects $inst] {
      if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
        continue
      }
      incr pins
      set origin [lindex [get_property $pin activity] 2]
      if {$origin eq "saif"} {
        incr annotated
      } else {
        puts $missed "[get_full_name $pin] $origin"
      }
    }
  }
  close $missed
  puts "PINS $pins $annotated"
  # the grid takes minutes, and its answer would rest on the timer's guessed activity
  if {$annotated < $::env(LOAD_IR_MINIMUM_SHARE) / 100.0 * $pins} {
    puts "STOPPED before the grid: too few pins annotated"
    exit 1
  }
}

# power of every instance from the timer
if {$::env(LOAD_IR_LIBERTY) ne ""} {
  set table [open $out/instances.tsv w]
  puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  foreach inst [sta::network_leaf_instances] {
    puts $table [join [list [get_full_name $inst] [get_property $inst ref_name] {*}[sta::instance_power $inst $scene]] \t]
  }
  close $table
  set values [sta::design_power $scene]
  foreach group {total sequential combinational clock macro pad} {
    puts "POWER $group [lrange $values 0 3]"
    set values [lrange $values 4 end]
  }
}

# power set by hand: a hardened block's own figure on each of its instances, or every instance's in a replay of
# a given load
# the solver adds the timer's power of an instance with a Liberty cell to what is set here, so a replay reads no
# Liberty, and a block's instance must have none from the timer
set given {}
if {$::env(LOAD_IR_INSTANCE_POWER) ne ""} {
  set stream [open $::env(LOAD_IR_INSTANCE_POWER)]
  gets $stream
  while {[gets $stream line] >= 0} {
    set fields [split $line \t]
    dict set given [lindex $fields 0] [lindex $fields 5]
  }
  close $stream
}
set count 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {[dict exists $::env(LOAD_IR_MACRO_WATTS) $master]} {
    set watts [dict get $::env(LOAD_IR_MACRO_WATTS) $master]
    set timer 0.0
    if {$::env(LOAD_IR_LIBERTY) ne ""} {
      set timer [lindex [sta::instance_power [get_cells [$inst getName]] $scene] 3]
    }
    puts "MACRO $name $master $watts $timer"
  } elseif {[dict exists $given $name]} {
    set watts [dict get $given $name]
  } else {
    continue
  }
  psm::set_inst_power $inst $scene $watts
  incr count
}
puts "SET $count"

# layers as the solver sees them
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    puts "LAYER [$layer getName] [$layer getResistance]"
  }
}

# static drop of each rail, fed at the level's own block pins
foreach net [$block getNets] {
  if {[$net getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage $::env(LOAD_IR_VOLTS)
  } elseif {[$net getSigType] eq "GROUND"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage 0
  }
}
foreach net $::env(LOAD_IR_NETS) {
  foreach port [[$block findNet $net] getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        puts "SOURCE $net [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
  analyze_power_grid -net $net -voltage_file $out/$net.voltage.csv -enable_em -em_outfile $out/$net.current.csv
  puts "SOLVED $net"
}
