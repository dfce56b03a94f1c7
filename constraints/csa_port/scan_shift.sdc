# Port partition, scan shift

source /opt/signoff/sdc.tcl

# Clocks
# Keep core_clk and tm_clk on their ports, since the clock switch's own registers run on them and stay out of the chains.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
create_clock -name core_clk -period 941 [get_ports core_clk]
create_clock -name tm_clk -period 1000 [get_ports tm_clk]

# Clock margins
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode selection
# Hold scan_mode and scan_en high, so that both test muxes pass scan_clk and every chain shifts.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# Variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 4 [all_outputs]

# Ports, all on scan_clk
set scan_edge [at_mean_arrival scan_clk]
set shift_inputs [get_ports {scan_in* tm_data* upd_ready csr_req csr_write csr_addr* csr_wdata*}]
set_input_delay {*}$scan_edge -max 4000 $shift_inputs
set_input_delay {*}$scan_edge -min 0 $shift_inputs
set shift_outputs [get_ports {scan_out* tm_credit upd_valid upd_voq* upd_delta* csr_ack csr_err csr_rdata*}]
set_output_delay {*}$scan_edge -max 4000 $shift_outputs
set_output_delay {*}$scan_edge -min 0 $shift_outputs

# Resets
# Bound both reset inputs to one core cycle and drop their hold checks, because each is asynchronous and enters through a reset synchronizer or the switch's clear.
set_max_delay 941 -ignore_clock_latency -from [get_ports {core_rst_n port_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n port_rst_n}]

# Clock switch
# Bound the select and each side's enable into the first stage on the far side to the shorter period, and drop hold, since they cross between clocks by design.
set switch_stages [get_pins {u_clk_switch.core_stage1_q*/D u_clk_switch.tm_stage1_q*/D u_clk_switch.tm_seen1_q*/D}]
set_max_delay 941 -ignore_clock_latency -to $switch_stages
set_false_path -hold -to $switch_stages
# Bound the switch's status into the core side, which runs on scan_clk here, and drop its hold check, since shifting never captures it.
set switch_status [get_cells {u_clk_switch.core_enable_q* u_clk_switch.tm_seen2_q*}]
set_max_delay 941 -ignore_clock_latency -from $switch_status -to [get_clocks scan_clk]
set_false_path -hold -from $switch_status -to [get_clocks scan_clk]
