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
  write_abstract_lef -bloat_occupied_layers $view_dir/$top.lef.full
  # Keep the obstructions of the metal and cut layers alone: the fillers of the routed block add implant-layer
  # obstructions that the tree views lack, so the LEF in the top's layout (the tree views') and the routed
  # block's LEF differed. The top places nothing over the block, and its GDS brings the block's own layers.
  set in [open $view_dir/$top.lef.full]
  set lef [open $view_dir/$top.lef w]
  set in_obs 0
  set keep 1
  set dropped 0
  while {[gets $in line] >= 0} {
    set word [lindex [string trim $line] 0]
    if {$word eq "OBS"} {
      set in_obs 1
    } elseif {$in_obs && $word eq "END"} {
      set in_obs 0
      set keep 1
    } elseif {$in_obs && $word eq "LAYER"} {
      set keep [regexp {^[MV][0-9]$} [lindex [string trim $line] 1]]
    }
    if {!$in_obs || $keep || $word eq "OBS"} {
      puts $lef $line
    } else {
      incr dropped
    }
  }
  close $in
  close $lef
  file delete $view_dir/$top.lef.full
  puts "Wrote $view_dir/$top.lef, leaving out $dropped lines of obstructions on other layers"
}
