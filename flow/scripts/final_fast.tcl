# Final hold at FF

source [file dirname [file dirname [file normalize [info script]]]]/lib/open.tcl
source $flow_dir/lib/report.tcl
source $flow_dir/lib/routed.tcl

# Load the final design at FF
read_views FF
read_db $out/final.odb
read_spef $out/final.spef
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Read the parasitics again, since the port loads of the SDC leave the extracted nets timed wrongly until then
read_spef $out/final.spef

# Report hold
report_clock_tree final_ff
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 > $out/reports/final_ff_hold_paths.txt
report_tns -min -digits 1
report_worst_slack -min -digits 1
