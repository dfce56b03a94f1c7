# ECO on the routed database

source [file dirname [file dirname [file normalize [info script]]]]/lib/open.tcl
source $flow_dir/lib/report.tcl
source $flow_dir/lib/routed.tcl

# Load the routed design at one corner
set corner $::env(FLOW_CORNER)
set check $::env(FLOW_CHECK)
read_views $corner
read_db $out/$::env(FLOW_FROM).odb
pad_cells
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_parasitics
set_dont_use $dont_use_cells
source $flow_dir/$block/route.tcl
source $flow_dir/$block/detail.tcl
source $flow_dir/$block/eco.tcl

# Time the routed wires, extracted in a session of their own
read_spef $out/$::env(FLOW_FROM).spef
report_stage $::env(FLOW_TO)_before

# Record each cell's place and master
set block_db [ord::get_db_block]
set places [dict create]
foreach inst [$block_db getInsts] {
  dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Repair and legalize
remove_fillers
global_route -start_incremental
if {$check eq "hold"} {
  repair_timing -hold -hold_margin $eco_hold_margin_ps -verbose
} else {
  # Buffer the nets over their slew or load limit on the extracted wires, where a block asks for it
  if {[info exists eco_slew_margin_pct]} {
    repair_design -slew_margin $eco_slew_margin_pct -cap_margin $eco_slew_margin_pct
  }

  # Split off the far loads of nets whose routed slew nears the limit, where a block asks for it
  # repair_design reads no extracted wires here (EST-0027), so it misses a long net that the global route
  # estimated well under the limit.
  if {[info exists eco_slew_limit_ps]} {
    set split 0
    foreach net [$block_db getNets] {
      if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 8} {
        continue
      }
      set far {}
      set far_x 0
      set far_y 0
      set worst 0.0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set slew [get_property $pin slew_max]
        set worst [expr {max($worst, $slew)}]
        if {$slew > 0.7 * $eco_slew_limit_ps} {
          lappend far $pin
          lassign [[$iterm getInst] getLocation] x y
          incr far_x $x
          incr far_y $y
        }
      }
      if {$worst <= (1.0 - $eco_slew_margin_pct / 100.0) * $eco_slew_limit_ps} {
        continue
      }
      incr split
      set count [llength $far]
      puts "ECO: [$net getName] reads [format %.1f $worst] ps, $count loads move to eco_slew_$split"
      insert_buffer -buffer_cell $eco_slew_buffer -load_pins $far \
        -location [list [ord::dbu_to_microns [expr {$far_x / $count}]] [ord::dbu_to_microns [expr {$far_y / $count}]]] \
        -buffer_name eco_slew_$split -net_name eco_slew_net_$split
    }
    puts "ECO: $split nets split for slew"
  }

  # Swap and size cells in place, so that few nets need routing again
  repair_timing -setup -setup_margin $eco_setup_margin_ps -skip_buffering -skip_gate_cloning -skip_pin_swap \
    -skip_buffer_removal -verbose
}
detailed_placement
check_placement -verbose

# Unroute the nets of new, moved and resized cells
# Every resized cell counts, even a swap of threshold voltage with the same pins, because in port-r5 the four
# nets of an OR3x1 swapped from RVT to SLVT lost their detailed wires in this session and were left open.
set touched [dict create]
foreach inst [$block_db getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [dict get $places $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}

# Route the nets with a non-default rule again too, where a block asks for it
# The router reads an existing wire of such a net at the default width, so a net that the ECO routes beside
# a wide M5 wire of the clock distribution kept only the narrow spacing (port-r8: 3 M5 spacing errors at
# sign-off, none reported by the router). Routed in the same session, the wide wires keep their spacing.
if {[info exists eco_reroute_ndr_nets] && $eco_reroute_ndr_nets} {
  foreach net [$block_db getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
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

# Route them again
global_route -end_incremental -congestion_iterations 100 -allow_congestion \
  -congestion_report_file $out/reports/$::env(FLOW_TO)_congestion.rpt
if {[dict size $touched] > 0} {
  set_thread_count $drt_threads
  set_routing_layers -signal $min_layer-$max_layer
  detailed_route -output_drc $out/reports/$::env(FLOW_TO)_drt_violations.rpt -droute_end_iter $eco_drt_end_iter -verbose 1
}

# Fill again
set fillers {}
foreach vt $vt_tags {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose
write_stage $::env(FLOW_TO)
