# Top level, scan shift

source /opt/signoff/sdc.tcl

# Clocks
# Keep core_clk and tm_clk on their ports, since the partitions' clock switch registers run on them and stay out of the chains.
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
# Hold scan_mode and scan_en high, so that every test mux passes scan_clk and every chain shifts.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# Partition views
set partitions [get_cells {u_port0 u_port1 u_port2 u_port3 u_port4 u_port5 u_port6 u_port7}]
# Disable the core_clk and tm_clk arcs of the partition views, because their registers shift on scan_clk and the switch registers that keep those clocks reach no pin.
set_disable_timing -from core_clk $partitions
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

# Ports, all on scan_clk
set scan_edge [at_mean_arrival scan_clk]
set shift_inputs [get_ports {scan_in* tm*_data* fc_ready ahb_sel ahb_addr* ahb_trans* ahb_write ahb_size* ahb_ready ahb_wdata*}]
set_input_delay {*}$scan_edge -max 4000 $shift_inputs
set_input_delay {*}$scan_edge -min 0 $shift_inputs
set shift_outputs [get_ports {scan_out* tm*_credit fc_data* fc_valid ahb_rdata* ahb_readyout ahb_resp}]
set_output_delay {*}$scan_edge -max 4000 $shift_outputs
set_output_delay {*}$scan_edge -min 0 $shift_outputs

# Resets
# Bound the reset inputs to one core cycle and drop their hold checks, because each is asynchronous and enters through a reset synchronizer here or in a partition.
set reset_inputs [get_ports {core_rst_n port_rst_n* hresetn}]
set_max_delay 941 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
