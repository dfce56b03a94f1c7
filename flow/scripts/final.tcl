# Final database, netlist, parasitics and layout

source [file dirname [file dirname [file normalize [info script]]]]/lib/open.tcl
source $flow_dir/lib/report.tcl
source $flow_dir/lib/routed.tcl
read_views SS
read_db $out/route.odb

# Write the database before extraction, which drops the router's patches
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

# Extract and time the routed block at SS
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out/final.spef
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
report_stage final
report_clock_tree final

# Stream out, with the cells' and macros' layouts merged in
write_gds

# Draw the routed layout
draw_layout $out/final.def $out/final.png
