# Top level timing views

# Source clocks
create_clock -name core_clk -period 941 [get_ports core_clk]
create_clock -name tm_clk -period 1000 [get_ports tm_clk]
create_clock -name hclk -period 4000 [get_ports hclk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode selection
# Leave scan_mode and scan_en free, so that the views keep the scan_clk arcs that the chip's shift mode times.
# Leave every arc of the partition views enabled, so that the top's views keep both sources, and let each
# chip mode disable the arcs that it does not use.

# Drivers and loads
# Give the data ports their driver and leave the clock ports without one, because write_timing_model adds
# the clock driver's delay to every arc, which the chip then counts a second time.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [get_ports {tm*_data* fc_ready}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [get_ports {ahb_sel ahb_addr* ahb_trans* ahb_write ahb_size* ahb_ready ahb_wdata*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [get_ports {scan_mode scan_en scan_in* core_rst_n port_rst_n* hresetn}]
set_load 4 [all_outputs]
