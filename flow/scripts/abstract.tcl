# Block views

source [file dirname [file dirname [file normalize [info script]]]]/lib/open.tcl

# Load the block
set corner $::env(FLOW_CORNER)
set view_dir $::env(FLOW_VIEW_DIR)
file mkdir $view_dir
read_views $corner
read_db $::env(FLOW_VIEW_ODB)

# Read the views constraints without the flow's derates
# The top derates every arc of the views itself.
set ::clock_tree_built [expr {[info exists ::env(FLOW_VIEW_TREE)] || [info exists ::env(FLOW_VIEW_SPEF)]}]
read_sdc $::env(FLOW_SDC)
if {[info exists ::env(FLOW_VIEW_SPEF)]} {
  read_spef $::env(FLOW_VIEW_SPEF)
} else {
  set_wire_parasitics
  estimate_parasitics -placement
}

# Write the Liberty view
write_timing_model -library_name ${top}_$corner $view_dir/${top}_$corner.lib
puts "Wrote $view_dir/${top}_$corner.lib"

if {$corner eq "SS"} {
  # Write the abstract
  write_abstract_lef -bloat_occupied_layers $view_dir/$top.lef.full

  # Obstruct the whole outline on each routing layer, and nothing else
  # The writer obstructs only the box that each database occupies. The tree views thus left open the 1.08 um
  # margins that the routed block's pin wires use, and the top routed two wires into them (top-r3). Fillers of
  # the routed block also added implant-layer obstructions.
  set die [[ord::get_db_block] getDieArea]
  set outline [format "%.3f %.3f %.3f %.3f" 0.0 0.0 [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
  set layers {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= [[[ord::get_db_tech] findLayer $max_layer] getRoutingLevel]} {
      lappend layers [$layer getName]
    }
  }
  set in [open $view_dir/$top.lef.full]
  set lef [open $view_dir/$top.lef w]
  set in_obs 0
  while {[gets $in line] >= 0} {
    set word [lindex [string trim $line] 0]
    if {$word eq "OBS"} {
      set in_obs 1
      puts $lef $line
      foreach layer $layers {
        puts $lef "    LAYER $layer ;"
        puts $lef "     RECT  $outline ;"
      }
    } elseif {$in_obs && $word eq "END"} {
      set in_obs 0
      puts $lef $line
    } elseif {!$in_obs} {
      puts $lef $line
    }
  }
  close $in
  close $lef
  file delete $view_dir/$top.lef.full
  puts "Wrote $view_dir/$top.lef, obstructing $layers over $outline"
}
