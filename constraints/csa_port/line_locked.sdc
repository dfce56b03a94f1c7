# Port partition, line-locked mode

source /opt/signoff/sdc.tcl

# Source clocks
create_clock -name core_clk -period 941 [get_ports core_clk]
create_clock -name tm_clk -period 1000 [get_ports tm_clk]

# Port clock
# Define port_clk on the switch output from tm_clk, the source that this mode selects.
create_generated_clock -name port_clk -source [get_ports tm_clk] -master_clock tm_clk -combinational [get_pins u_clk_switch.u_clk_or/Y]

# Clock margins
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode selection
# Hold scan_mode and scan_en low, so that both test muxes pass their functional clocks.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
# Hold the scan inputs low, as the tester leaves them outside scan test.
set_case_analysis 0 [get_ports scan_in*]
# Cut the core_clk input of the switch's OR gate, because the core side is gated off in this mode and port_clk follows tm_clk alone.
set_disable_timing -from A -to Y [get_cells u_clk_switch.u_clk_or]
# Stop tm_clk itself at the port test mux, so that the port registers take port_clk alone and not their master as well.
set_sense -type clock -stop_propagation -clocks [get_clocks tm_clk] [get_pins u_port_test_mux.u_mux/B1]

# Variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 4 [all_outputs]

# TM interface
set port_edge [at_mean_arrival port_clk]
set_input_delay {*}$port_edge -max 420 [get_ports tm_data*]
set_input_delay {*}$port_edge -min 0 [get_ports tm_data*]
set_output_delay {*}$port_edge -max 420 [get_ports tm_credit]
set_output_delay {*}$port_edge -min 0 [get_ports tm_credit]

# Update bus, from the FIFO's output register
set core_edge [at_mean_arrival core_clk]
set upd_ports [get_ports {upd_valid upd_voq* upd_delta*}]
set_output_delay {*}$core_edge -max 470 $upd_ports
set_output_delay {*}$core_edge -min 0 $upd_ports
# Bound the bypass register's path to the update bus, and drop its hold check, because the egress select shuts it out in this mode.
set bypass_registers [get_cells {u_egress.bypass_valid_q* u_egress.bypass_data_q*}]
set_max_delay 941 -ignore_clock_latency -from $bypass_registers -to $upd_ports
set_false_path -hold -from $bypass_registers -to $upd_ports
# Bound upd_ready into the port side and drop its hold check, because it reaches only the bypass and skid registers, which the egress select shuts out in this mode.
# The input's arrival counts from the core_clk register nearest the mean, so the bound of one core period adds that latency (the largest over the loaded corners): the path inside the block then has the 471 ps that the input's budget leaves.
lassign [::clock_arrival::measure core_clk] - - core_means
set core_latency 0.0
dict for {corner seconds} $core_means {
  set core_latency [expr {max($core_latency, [sta::time_sta_ui $seconds])}]
}
set_max_delay [expr {941 + $core_latency}] -ignore_clock_latency -from [get_ports upd_ready] -to [get_clocks port_clk]
set_false_path -hold -from [get_ports upd_ready] -to [get_clocks port_clk]

# Update ready and register port
set core_inputs [get_ports {upd_ready csr_req csr_write csr_addr* csr_wdata*}]
set_input_delay {*}$core_edge -max 470 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set core_outputs [get_ports {csr_ack csr_err csr_rdata*}]
set_output_delay {*}$core_edge -max 470 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# Scan outputs
# Bound the scan outputs to one core cycle and drop their hold checks, since only scan shift observes them and times them against scan_clk.
set_max_delay 941 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]

# Resets
# Bound both reset inputs to one core cycle and drop their hold checks, because each is asynchronous and enters through a reset synchronizer or the switch's clear.
set_max_delay 941 -ignore_clock_latency -from [get_ports {core_rst_n port_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n port_rst_n}]
# Bound the port side's reset status into the core side's synchronizer in the same way.
set_max_delay 941 -ignore_clock_latency -to [get_pins u_port_alive_sync.stage1_q*/D]
set_false_path -hold -to [get_pins u_port_alive_sync.stage1_q*/D]

# Clock switch
# Bound each select and enable into the first stage on the far side to the shorter period, and drop hold, since they cross between clocks by design.
set switch_stages [get_pins {u_clk_switch.core_stage1_q*/D u_clk_switch.tm_stage1_q*/D u_clk_switch.tm_seen1_q*/D u_switch_ctrl.u_*_sync.stage1_q*/D}]
set_max_delay 941 -ignore_clock_latency -to $switch_stages
set_false_path -hold -to $switch_stages

# Crossing FIFO
# Bound the Gray pointers to the shorter period in both directions, so that two pointer steps never land in one capture, and drop their hold checks.
set pointer_stages [get_pins u_egress.u_fifo.g_pointer_sync*.stage1_q*/D]
set_max_delay 941 -ignore_clock_latency -to $pointer_stages
set_false_path -hold -to $pointer_stages
# Bound the FIFO words, which the read side samples only after the synchronized write pointer has passed them.
set_max_delay 941 -ignore_clock_latency -from [get_cells u_egress.u_fifo.g_entry*.data_q*]
set_false_path -hold -from [get_cells u_egress.u_fifo.g_entry*.data_q*]

# Register handshake
# Bound the request and acknowledge levels into their synchronizers to the shorter period, and drop their hold checks.
set handshake_stages [get_pins {u_regs.u_request_sync.stage1_q*/D u_regs.u_ack_sync.stage1_q*/D}]
set_max_delay 941 -ignore_clock_latency -to $handshake_stages
set_false_path -hold -to $handshake_stages
# Bound the held access and the port's read data, which stay steady while the request or acknowledge that qualifies them crosses.
set handshake_data [get_cells {u_regs.hold_*_q* u_regs.port_rdata_q*}]
set_max_delay 941 -ignore_clock_latency -from $handshake_data
set_false_path -hold -from $handshake_data
