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

  # Obstruct the whole outline on each routing layer of the block, and nothing else
  # The writer obstructs the box of what each database occupies: the tree views left the 1.08 um margins open
  # that the routed block's pin wires use, so the top routed two wires into them (top-r3), and its LEF differed
  # from the routed block's. Fillers of the routed block also added implant-layer obstructions.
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
