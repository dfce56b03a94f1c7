# Global route

source [file dirname [file dirname [file normalize [info script]]]]/lib/open.tcl
source $flow_dir/lib/report.tcl
source $flow_dir/lib/routed.tcl

# Load the clock tree stage
read_views SS
read_db $out/cts.odb
pad_cells
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_parasitics
set_dont_use $dont_use_cells
source $flow_dir/$block/route.tcl

# Route globally and read the congestion
global_route -congestion_iterations 100 -congestion_report_file $out/reports/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage grt_routed

# Repair slew and setup, then route the moved nets again
# Buffers are kept, because with buffer removal the incremental reroute stopped with GRT-0228 and GRT-0229
# (an edge usage of 65535) at the top and in the partition.
global_route -start_incremental
# Keep a tenth of the slew and load limits in hand, since four routed pins of port-r3 read 327 ps against 320
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $grt_setup_margin_ps -skip_buffer_removal -repair_tns 100
detailed_placement
global_route -end_incremental -congestion_iterations 100 -allow_congestion -congestion_report_file $out/reports/grt_setup_congestion.rpt
check_placement -verbose

# Save the stage
global_connect
estimate_parasitics -global_routing
report_stage grt_setup
write_stage grt_setup
