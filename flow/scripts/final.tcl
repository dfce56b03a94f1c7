# Final outputs

source [file dirname [file dirname [file normalize [info script]]]]/lib/open.tcl
source $flow_dir/lib/report.tcl
source $flow_dir/lib/routed.tcl

# Load the repaired design
read_views SS
read_db $out/eco.odb

# Write the database before extraction, which drops the router's patches
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

# Extract and time at SS
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out/final.spef
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Read the parasitics again, since the port loads of the SDC leave the extracted nets timed wrongly until then
read_spef $out/final.spef
report_stage final
report_clock_tree final

# Stream out the GDS
write_gds

# Draw the layout and its wires
draw_layout $out/final.def $out/final.png
set lefs [kit_lef $vt_tags]
foreach macro $macros {
  lappend lefs [lindex [macro_views $macro SS] 0]
}
set die [[ord::get_db_block] getDieArea]
set scale [expr {1600.0 / max([$die dx], [$die dy])}]
exec klayout -zz -r $flow_dir/scripts/wires.py -rd kit=$kit_dir -rd lefs=$lefs -rd def_file=$out/final.def \
  -rd png=$out/final_wires.png -rd layers=20,30,40,50,60,70 \
  -rd width=[expr {int([$die dx] * $scale)}] -rd height=[expr {int([$die dy] * $scale)}] >@ stdout 2>@ stderr

# Count antenna violations
# The kit's LEF gives no antenna rules, so repair has nothing to act on.
check_antennas -report_file $out/reports/antennas.rpt
