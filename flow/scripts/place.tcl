# Placement

source [file dirname [file dirname [file normalize [info script]]]]/lib/open.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/lib/report.tcl
read_views SS
read_db $out/floorplan.odb

# Swap in scan flops before timing is read
scan_swap scan_en
read_constraints
set_wire_parasitics
set_dont_use $dont_use_cells

# Place globally, driven by timing
global_placement -timing_driven -routability_driven -density $place_density
scan_stitch $scan_chains $scan_tile_um

# Buffer the ports and repair slew, capacitance and fanout
# buffer_ports skips inputs under case analysis, so the scan inputs are freed while it runs.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_in*]
buffer_ports
set_case_analysis 0 [get_ports scan_in*]
repair_tie_fanout TIELOx1_ASAP7_75t_R/L
repair_tie_fanout TIEHIx1_ASAP7_75t_R/H

# Repair with the scan enable free, since the mode's case analysis makes it constant and repair then leaves its
# thousands of loads on one unbuffered net
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Legalize, repair setup at the slow corner, and legalize the repairs
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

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
