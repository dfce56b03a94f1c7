# Scan clock balance

source [file dirname [file dirname [file normalize [info script]]]]/lib/open.tcl
source $flow_dir/lib/report.tcl
source $flow_dir/lib/routed.tcl
source $flow_dir/lib/balance.tcl

# Load the design in scan shift
read_views SS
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
estimate_parasitics -placement
source $flow_dir/$block/scan_clock.tcl

# Balance, then legalize the delay buffers
balance_scan_clock
detailed_placement
check_placement -verbose

# Save the stage
global_connect
estimate_parasitics -placement
report_stage $::env(FLOW_TO)
report_clock_tree $::env(FLOW_TO)
write_stage $::env(FLOW_TO)
