# Partition views

source [file dirname [file dirname [file normalize [info script]]]]/lib/open.tcl
set corner $::env(FLOW_CORNER)
set view_dir $::env(FLOW_VIEW_DIR)
file mkdir $view_dir
read_views $corner
read_db $::env(FLOW_VIEW_ODB)

# Read the views SDC without the flow's derates, because the top derates every arc of the views itself
# A routed block is timed on its extracted parasitics, a placed one on estimates, and both on their built trees.
set ::clock_tree_built [expr {[info exists ::env(FLOW_VIEW_TREE)] || [info exists ::env(FLOW_VIEW_SPEF)]}]
read_sdc $::env(FLOW_SDC)
if {[info exists ::env(FLOW_VIEW_SPEF)]} {
  read_spef $::env(FLOW_VIEW_SPEF)
} else {
  set_wire_parasitics
  estimate_parasitics -placement
}
write_timing_model -library_name ${top}_$corner $view_dir/${top}_$corner.lib
puts "Wrote $view_dir/${top}_$corner.lib"

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$top.lef
  puts "Wrote $view_dir/$top.lef"
}
