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

# hclk
if {$sdc_mode eq "shift"} {
  set hclk_period 40.0
} else {
  set hclk_period 20.0
}
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# tck
set tck_period 40.0
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup 0.6 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks tck]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# crossings
# clk, hclk and tck are asynchronous and every crossing goes through a synchronizer or a held handshake,
# so each direction is bounded to the faster clock's period and hold is not checked; hclk and tck meet only
# through clk
set clk_hclk_bound [expr {min($clk_period, $hclk_period)}]
set clk_tck_bound [expr {min($clk_period, $tck_period)}]
# clk to hclk: request acknowledge, read data and core status into the slave
set_max_delay $clk_hclk_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# hclk to clk: request handshake and payload into the register bridge
set_max_delay $clk_hclk_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# clk to tck: memory test status into the test access port
set_max_delay $clk_tck_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
# tck to clk: memory test start level into the sequencer
set_max_delay $clk_tck_bound -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
# hresetn into clk: the register bridge's reset epoch, its synchronized reset acknowledge and its response reset
# only while the core reset is low too. hresetn can then rise at any time, but the bridge is still in reset,
# so none of those registers loads and the acknowledge is low on both sides of its synchronizer, and its
# release meets no change. It is bounded to hclk's period from its bus budget.
set_max_delay $hclk_period -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk]
set_false_path -hold -from [get_ports hresetn] -to [get_clocks clk]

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
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set bus_outside [at_mean_arrival hclk]
set tap_outside [at_mean_arrival tck]

# samples, west
set_input_delay {*}$core_outside -max 2.7 [get_ports {s_axis_sample_tdata* s_axis_sample_tvalid}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {s_axis_sample_tdata* s_axis_sample_tvalid}]

# nulled samples and dump records, east
set east_outputs [get_ports {m_axis_nulled_* m_axis_dump_tdata* m_axis_dump_tvalid m_axis_dump_tlast}]
set_output_delay {*}$core_outside -max 3.0 $east_outputs
set_output_delay {*}$core_outside -min 0.0 $east_outputs
set_input_delay {*}$core_outside -max 3.0 [get_ports m_axis_dump_tready]
set_input_delay {*}$core_outside -min 0.0 [get_ports m_axis_dump_tready]

# AHB-Lite slave, north
# hresetn is released by the fabric on an hclk edge, so it is timed as a bus input
set bus_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set bus_outputs [get_ports {hreadyout hresp hrdata*}]
set_input_delay {*}$bus_outside -max 10.0 $bus_inputs
set_input_delay {*}$bus_outside -min 0.0 $bus_inputs
set_output_delay {*}$bus_outside -max 10.0 $bus_outputs
set_output_delay {*}$bus_outside -min 0.0 $bus_outputs

# core reset
# rst_n is asserted asynchronously and released through the core synchronizer, so it has no clock at the pin
set_max_delay $clk_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# scan, north
# chains 0 to 15 shift on clk and chain 16 on hclk, each port with 60% of its clock's period outside
set core_scan_delay [expr {0.6 * $clk_period}]
set bus_scan_delay [expr {0.6 * $hclk_period}]
set core_scan_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core_outside -max $core_scan_delay $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max $core_scan_delay $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$bus_outside -max $bus_scan_delay [get_ports {scan_in[16]}]
set_input_delay {*}$bus_outside -min 0.0 [get_ports {scan_in[16]}]
set_output_delay {*}$bus_outside -max $bus_scan_delay [get_ports {scan_out[16]}]
set_output_delay {*}$bus_outside -min 0.0 [get_ports {scan_out[16]}]
# the tester reads scan_out only while scan_en shifts the chains, which the shift mode times; in the other
# modes the last flip-flop of each chain still switches, and its wire to the north edge is not a path
# scan_in reaches only scan data pins, of the top's own chain segments and of the partitions, which the scan
# multiplexers pass only while scan_en shifts. With scan_en held low, the equivalence proof of each level shows
# that no register or output depends on scan_in, so in the other modes its paths are held only to the shift
# clock's period, which keeps their endpoints timed.
if {$sdc_mode ne "shift"} {
  set_false_path -to [get_ports scan_out*]
  set_max_delay 40.0 -from [get_ports scan_in*]
}

# test access port, north
set_input_delay {*}$tap_outside -max 10.0 [get_ports {tms tdi}]
set_input_delay {*}$tap_outside -min 0.0 [get_ports {tms tdi}]
set_output_delay {*}$tap_outside -max 10.0 [get_ports tdo]
set_output_delay {*}$tap_outside -min 0.0 [get_ports tdo]
# trst_n resets the controller asynchronously, as IEEE 1149.1 defines
set_max_delay $tck_period -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]
