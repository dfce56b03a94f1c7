# Clock tree

source [file dirname [file dirname [file normalize [info script]]]]/lib/open.tcl
source $flow_dir/lib/report.tcl
source $flow_dir/lib/routed.tcl
source $flow_dir/lib/balance.tcl

# Load the placed design
read_views SS
read_db $out/place.odb
pad_cells
read_constraints
set_wire_parasitics
set_dont_use $dont_use_cells
source $flow_dir/$block/clock.tcl

# Build the trees
build_clock_tree
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement
report_clock_tree cts_tree

# Read the constraints again, so the port budgets count from the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_stage cts_tree

# Repair setup at SS
repair_timing -setup -setup_margin $cts_setup_margin_ps -repair_tns 100
detailed_placement
check_placement -verbose

# Save the stage
global_connect
estimate_parasitics -placement
report_stage cts_setup
write_stage cts_setup
