# clk at 1.4 ns, short enough that the buffered wire into the east block misses setup at the slow corner
create_clock -name clk -period 1.4 [get_ports clk]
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

# ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_input_delay -clock clk -max 0.3 [get_ports d]
set_input_delay -clock clk -min 0.2 [get_ports d]
set_output_delay -clock clk 0.0 [get_ports q]
# the reset is held low for the whole case, so it is no path
set_false_path -from [get_ports rst_n]
