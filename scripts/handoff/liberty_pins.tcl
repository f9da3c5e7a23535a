# the signal pins of a block's timing model, one bit a line
read_liberty $::env(READ_BACK_LIBERTY)
set report [open $::env(READ_BACK_REPORT) w]
foreach cell [get_lib_cells -quiet */$::env(READ_BACK_DESIGN)] {
  puts $report "cell [get_name $cell]"
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_pwr_gnd]} continue
    if {[$port is_bus]} {
      set bits [$port member_iterator]
      while {[$bits has_next]} {
        set bit [$bits next]
        puts $report "port [get_name $bit] [get_property $bit direction]"
      }
      $bits finish
    } else {
      puts $report "port [get_name $port] [get_property $port direction]"
    }
  }
  $ports finish
}
close $report
