# the shift constraints with scan_out's output delays taken off again; the modes that the session read before
# would otherwise leave theirs in force
source constraints/${::design}_shift.sdc
foreach clock [all_clocks] {
  unset_output_delay -clock $clock [get_ports scan_out*]
}
