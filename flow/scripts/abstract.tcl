# Partition views

source [file dirname [file dirname [file normalize [info script]]]]/lib/open.tcl
set corner $::env(FLOW_CORNER)
file mkdir $out/abstract
read_views $corner
read_db $out/place.odb

# Read the views SDC without the flow's derates, because the top derates every arc of the views itself
read_sdc $::env(FLOW_SDC)

set_wire_parasitics
estimate_parasitics -placement
write_timing_model -library_name ${top}_$corner $out/abstract/${top}_$corner.lib
puts "Wrote $out/abstract/${top}_$corner.lib"

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/abstract/$top.lef
  puts "Wrote $out/abstract/$top.lef"
}
