# one corner a session, so that no corner's clock latency reaches the other's checks
read_liberty $::env(COMPARE_CELLS)
foreach library $::env(COMPARE_MACROS) {
  read_liberty $library
}
read_verilog $::env(COMPARE_NETLIST)
link_design $::env(COMPARE_DESIGN)
read_spef $::env(COMPARE_SPEF)
set clock_tree_built 1
read_sdc $::env(COMPARE_SDC)

set side [expr {$::env(COMPARE_CHECK) eq "setup" ? "max" : "min"}]
puts "worst $::env(COMPARE_CHECK) [format %.4f [sta::time_sta_ui [sta::worst_slack_cmd $side]]]"
report_checks -path_delay $side -format full_clock_expanded -digits 4 -fields {cap slew} -sort_by_slack -group_path_count 1
foreach endpoint $::env(COMPARE_ENDPOINTS) {
  report_checks -path_delay $side -to [concat [get_pins -quiet $endpoint] [get_ports -quiet $endpoint]] -digits 4 -format end
}

# wire capacitance of every net, summed, at this corner's factor
set total 0.0
foreach net [get_nets *] {
  set total [expr {$total + [sta::Net_capacitance $net [sta::cmd_scene] $side]}]
}
puts "wire and pin capacitance [format %.1f [expr {$total * 1e12}]] pF"
