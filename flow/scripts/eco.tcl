# Hold ECO on the routed database
# The repair runs at FF alone, on wires extracted from the routed database, and only the nets of new or
# moved cells are routed again.

source [file dirname [file dirname [file normalize [info script]]]]/lib/open.tcl
source $flow_dir/lib/report.tcl
source $flow_dir/lib/routed.tcl
read_views FF
read_db $out/route.odb
pad_cells
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_parasitics
set_dont_use $dont_use_cells
source $flow_dir/$block/route.tcl
source $flow_dir/$block/detail.tcl
source $flow_dir/$block/eco.tcl

# Time the routed wires
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
report_stage eco_before

# Note where every cell stands
set block_db [ord::get_db_block]
set places [dict create]
foreach inst [$block_db getInsts] {
  dict set places [$inst getName] [$inst getLocation]
}

# Repair hold and legalize the new buffers
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $eco_hold_margin_ps -verbose
detailed_placement
check_placement -verbose

# Unroute the nets of new and moved cells
set touched [dict create]
foreach inst [$block_db getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [dict get $places $name] eq [$inst getLocation]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
puts "ECO: [dict size $touched] nets to route again"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Route them, then fill again
global_route -end_incremental -congestion_iterations 100 -allow_congestion \
  -congestion_report_file $out/reports/eco_congestion.rpt
if {[dict size $touched] > 0} {
  set_thread_count $drt_threads
  set_routing_layers -signal $min_layer-$max_layer
  detailed_route -output_drc $out/reports/eco_drt_violations.rpt -droute_end_iter $eco_drt_end_iter -verbose 1
}
set fillers {}
foreach vt $vt_tags {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose
write_stage eco
