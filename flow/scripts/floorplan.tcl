# Floorplan

source [file dirname [file dirname [file normalize [info script]]]]/lib/open.tcl
source $flow_dir/lib/pins.tcl

# Read the netlist
read_views SS
read_verilog $out/synth.v
link_design $top

# Build the block's floorplan
source $flow_dir/$block/floorplan.tcl

# Check the power grid
check_power_grid -net VDD
check_power_grid -net VSS
write_stage floorplan
