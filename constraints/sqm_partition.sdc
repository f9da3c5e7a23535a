if {![info exists sdc_mode]} {
  set sdc_mode func
}

# clk
if {$sdc_mode eq "shift"} {
  set clk_period 40.0
} else {
  set clk_period 6.666
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test controls
# scan_en and test_mode are static in each mode: low in func and bist, high in shift
if {$sdc_mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
} else {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# port budgets
# every port is registered inside, so each side keeps 40% of the period and the channel between two
# partitions gets the remaining 20%
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set port_delay [expr {0.6 * $clk_period}]

# upstream side, west edge
set west_inputs [get_ports {nulled_in_* cfg_req_in_* dump_in_tdata* dump_in_tvalid dump_in_tlast}]
set west_outputs [get_ports {cfg_rsp_out_* dump_in_tready}]
set_input_delay {*}$outside -max $port_delay $west_inputs
set_input_delay {*}$outside -min 0.0 $west_inputs
set_output_delay {*}$outside -max $port_delay $west_outputs
set_output_delay {*}$outside -min 0.0 $west_outputs

# downstream side, east edge
set east_inputs [get_ports {cfg_rsp_in_* dump_out_tready}]
set east_outputs [get_ports {nulled_out_* cfg_req_out_* dump_out_tdata* dump_out_tvalid dump_out_tlast}]
set_input_delay {*}$outside -max $port_delay $east_inputs
set_input_delay {*}$outside -min 0.0 $east_inputs
set_output_delay {*}$outside -max $port_delay $east_outputs
set_output_delay {*}$outside -min 0.0 $east_outputs

# reset
# rst_n is the top's synchronized core reset, released on a clk edge; its tree inside reaches every
# flip-flop, so it keeps 65% of the period inside and the top drives it from a register near the pin
set_input_delay {*}$outside -max [expr {0.35 * $clk_period}] [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# identity and memory test
set control_inputs [get_ports {partition_id* bist_start}]
set control_outputs [get_ports {bist_done bist_fail}]
set_input_delay {*}$outside -max $port_delay $control_inputs
set_input_delay {*}$outside -min 0.0 $control_inputs
set_output_delay {*}$outside -max $port_delay $control_outputs
set_output_delay {*}$outside -min 0.0 $control_outputs

# scan
set scan_inputs [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$outside -max $port_delay $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max $port_delay [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
