# Placement

source [file dirname [file dirname [file normalize [info script]]]]/lib/open.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/lib/report.tcl

# Load the floorplan
read_views SS
read_db $out/floorplan.odb
pad_cells

# Swap in scan flops before timing is read
scan_swap scan_en
read_constraints
set_wire_parasitics
set_dont_use $dont_use_cells

# Place globally, driven by timing
global_placement -timing_driven -routability_driven -density $place_density

# Stitch the scan chains
scan_stitch $scan_chains $scan_tile_um

# Buffer the ports and repair design rules
# buffer_ports and repair_design leave nets under case analysis alone, so the test ports that the mode holds
# constant are freed while they run, and the constraints are read again afterwards. Left alone, the scan mode
# select of the test muxes reached 1.8 ns of slew at the top, and the top's scan clock 95.5 fF on its port.
estimate_parasitics -placement
set test_ports [get_ports {scan_in* scan_en scan_mode scan_clk}]
unset_case_analysis $test_ports
buffer_ports
repair_tie_fanout TIELOx1_ASAP7_75t_R/L
repair_tie_fanout TIEHIx1_ASAP7_75t_R/H
# Keep a tenth of the slew and load limits in hand, since four routed pins of port-r3 read 327 ps against 320
repair_design -slew_margin 10 -cap_margin 10
read_constraints

# Legalize and repair setup at SS
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

# Save the stage
global_connect
estimate_parasitics -placement
report_stage place
write_stage place

# Draw the placement
write_def $out/place.def
set lefs [kit_lef $vt_tags]
foreach macro $macros {
  lappend lefs [lindex [macro_views $macro SS] 0]
}
set die [[ord::get_db_block] getDieArea]
set pixels_per_um [expr {1600.0 / max([$die dx], [$die dy]) * [[ord::get_db_tech] getDbUnitsPerMicron]}]
exec klayout -zz -r $flow_dir/scripts/image.py -rd kit=$kit_dir -rd lefs=$lefs -rd def_file=$out/place.def \
  -rd png=$out/place.png -rd width=[expr {int([ord::dbu_to_microns [$die dx]] * $pixels_per_um)}] \
  -rd height=[expr {int([ord::dbu_to_microns [$die dy]] * $pixels_per_um)}] >@ stdout 2>@ stderr
