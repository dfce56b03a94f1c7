# Top level, fabric-locked mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 941 [get_ports core_clk]
create_clock -name tm_clk -period 1000 [get_ports tm_clk]
create_clock -name hclk -period 4000 [get_ports hclk]

# Clock margins
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode selection
# Hold scan_mode and scan_en low, so that the test muxes pass their functional clocks.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
# Hold the scan clock and scan inputs low, as the tester leaves them outside scan test.
set_case_analysis 0 [get_ports {scan_clk scan_in*}]

# Partition views
set partitions [get_cells {u_port0 u_port1 u_port2 u_port3 u_port4 u_port5 u_port6 u_port7}]
# Disable every tm_clk arc of the partition views, because each partition's port_clk runs from core_clk in this mode and its tm side is gated off.
set_disable_timing -from tm_clk $partitions

# Variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# Derate the SRAMs by 10%, because their only timing view is typical.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 4 [all_outputs]

# TM buses
set core_edge [at_mean_arrival core_clk]
set tm_inputs [get_ports tm*_data*]
set_input_delay {*}$core_edge -max 380 $tm_inputs
set_input_delay {*}$core_edge -min 0 $tm_inputs
set tm_outputs [get_ports tm*_credit]
set_output_delay {*}$core_edge -max 380 $tm_outputs
set_output_delay {*}$core_edge -min 0 $tm_outputs

# Flow-control interface
set_input_delay {*}$core_edge -max 420 [get_ports fc_ready]
set_input_delay {*}$core_edge -min 0 [get_ports fc_ready]
set fc_outputs [get_ports {fc_data* fc_valid}]
set_output_delay {*}$core_edge -max 420 $fc_outputs
set_output_delay {*}$core_edge -min 0 $fc_outputs

# AHB-Lite
set ahb_edge [at_mean_arrival hclk]
set ahb_inputs [get_ports {ahb_sel ahb_addr* ahb_trans* ahb_write ahb_size* ahb_ready ahb_wdata*}]
set_input_delay {*}$ahb_edge -max 2000 $ahb_inputs
set_input_delay {*}$ahb_edge -min 0 $ahb_inputs
set ahb_outputs [get_ports {ahb_rdata* ahb_readyout ahb_resp}]
set_output_delay {*}$ahb_edge -max 2000 $ahb_outputs
set_output_delay {*}$ahb_edge -min 0 $ahb_outputs

# Scan outputs
# Bound the scan outputs to two core cycles and drop their hold checks, since only scan shift observes them and times them against scan_clk.
# A partition's chain end leaves it after its own clock tree and crosses the die to the west edge, about 1,170 ps in all.
set_max_delay 1882 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]

# Resets
# Bound the reset inputs to one core cycle and drop their hold checks, because each is asynchronous and enters through a reset synchronizer here or in a partition.
set reset_inputs [get_ports {core_rst_n port_rst_n* hresetn}]
set_max_delay 941 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# AHB bridge
# Bound the request and acknowledge levels into their synchronizers to the shorter period, and drop their hold checks.
set bridge_stages [get_pins {u_ahb_bridge.u_request_sync.stage1_q*/D u_ahb_bridge.u_acknowledge_sync.stage1_q*/D}]
set_max_delay 941 -ignore_clock_latency -to $bridge_stages
set_false_path -hold -to $bridge_stages
# Bound the held access and the response, which stay steady while the level that qualifies them crosses.
set bridge_data [get_cells {u_ahb_bridge.held_* u_ahb_bridge.response_*}]
set_max_delay 941 -ignore_clock_latency -from $bridge_data
set_false_path -hold -from $bridge_data
