# Port partition timing views

# Source clocks
# Define the three port clocks alone and leave port_clk out, because write_timing_model drops every register
# behind a generated clock on an inner pin, which left the TM pins without arcs and the resets without hold checks.
# core_clk and tm_clk then both reach the port registers through the switch, and each top mode disables
# the arcs of the source that it does not use.
create_clock -name core_clk -period 941 [get_ports core_clk]
create_clock -name tm_clk -period 1000 [get_ports tm_clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode selection
# Leave scan_mode and scan_en free, so that the views keep the scan_clk arcs that the top's shift mode times.

# Drivers and loads
# Give the data ports their driver and leave the clock ports without one, because write_timing_model adds
# the clock driver's delay to every arc, which the top then counts a second time.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [get_ports {tm_data* upd_ready csr_req csr_write csr_addr* csr_wdata*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [get_ports {scan_mode scan_en scan_in* core_rst_n port_rst_n}]
set_load 4 [all_outputs]
