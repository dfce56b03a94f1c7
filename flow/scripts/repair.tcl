# Timing repair at one corner

source [file dirname [file dirname [file normalize [info script]]]]/lib/open.tcl
source $flow_dir/lib/report.tcl
source $flow_dir/lib/routed.tcl

# Read one corner only
# OpenSTA mixes the corners of one session, taking early delays from the fast views and late ones from the slow.
set corner $::env(FLOW_CORNER)
set check $::env(FLOW_CHECK)
set parasitics $::env(FLOW_PARASITICS)
read_views $corner
read_db $out/$::env(FLOW_FROM).odb
pad_cells
set ::clock_tree_built 1
read_constraints

# Free the scan enable in scan shift
# OpenSTA passes no rising edge through a clock gate whose test enable is held at 1, which left most registers
# of the partition untimed in shift.
if {[string match *scan_shift* $::env(FLOW_SDC)]} {
  unset_case_analysis [get_ports scan_en]
}
set_propagated_clock [all_clocks]
set_wire_parasitics
set_dont_use $dont_use_cells
source $flow_dir/$block/clock.tcl
source $flow_dir/$block/route.tcl
estimate_parasitics -$parasitics
set margin [set $::env(FLOW_MARGIN)]

# Repair, keeping the buffers of the other check
if {$parasitics eq "global_routing"} {
  global_route -start_incremental
}
if {$check eq "hold"} {
  repair_timing -hold -hold_margin $margin -verbose
} else {
  repair_timing -setup -setup_margin $margin -skip_buffer_removal -repair_tns 100 -verbose
}
detailed_placement
if {$parasitics eq "global_routing"} {
  global_route -end_incremental -congestion_iterations 100 -allow_congestion -congestion_report_file $out/reports/$::env(FLOW_TO)_congestion.rpt
}
check_placement -verbose

# Save the stage
global_connect
estimate_parasitics -$parasitics
report_stage $::env(FLOW_TO)
report_clock_tree $::env(FLOW_TO)
write_stage $::env(FLOW_TO)
