# csa_top routing

# Adjust layer capacities as in the partition
# With a flat 0.25 on M2 to M7 the top's router left 23,660 markers after its first pass and took 200 minutes
# for four passes (top-r2), though no layer carried more than 17% of its tracks.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.15

# Keep the clock nets above the leaves on M5 to M7
# The clock range binds every clock net that drives no register, which at the top is the builder's upper
# levels, the delay chains and the H-tree's upper levels. Held to M6 and M7 they did not converge in
# 24 minutes (top-p8), and on M5 to M7 the same database routed with no overflow in a minute. The H-tree's
# last branches take the signal layers, since the router counts a partition's clock pin as a register's.
set_routing_layers -signal $min_layer-$max_layer -clock M5-M7

# Assign layers by resistance in every global route of the top, incremental ones too
# Without it the router ran nets of 100 um on M2 and M3, and the estimate read -527.6 ps against -18.1 ps
# with it on the same database. The shared scripts call global_route with fixed flags, so the top adds it here.
if {[info commands global_route_by_length] eq ""} {
  rename global_route global_route_by_length
  proc global_route {args} {
    global_route_by_length -resistance_aware {*}$args
  }
}

# Keep a quarter of the slew and load limits in hand, whatever the calling script asks
# Routed and extracted, four pins of top-r5 read 331 to 338 ps against 320, on nets that the estimate with a
# tenth in hand had found within 288 ps, so the routed slew came at least 17% above the estimate.
set ::repair_design_margin_pct 25

# Repair the test ports' nets too, and repeat wires longer than 120 um
# OpenSTA gives a net under case analysis no slew, so the repairs passed four pins that sign-off found over
# 320 ps on the routed top (top-r4). The worst, a scan enable at 520 ps, hung on 163 um of routed wire.
if {[info commands repair_design_functional] eq ""} {
  rename repair_design repair_design_functional
  proc repair_design {args} {
    set kept {}
    for {set index 0} {$index < [llength $args]} {incr index} {
      set arg [lindex $args $index]
      if {$arg in {-slew_margin -cap_margin}} {
        incr index
      } else {
        lappend kept $arg
      }
    }
    unset_case_analysis [get_ports {scan_mode scan_en scan_in*}]
    repair_design_functional -max_wire_length 120 -slew_margin $::repair_design_margin_pct \
      -cap_margin $::repair_design_margin_pct {*}$kept
    read_constraints
    set_propagated_clock [all_clocks]
  }
}

# Margins of the repair on the global route
# In top-r5 the stage ended at +15.0 ps of setup on its estimate and the extracted top read -25.3 ps, 40 ps
# apart, on the banks' paths into their SRAMs' write data. The setup margin covers that gap with 10 ps to
# spare, and FF hold came out 8.5 ps worse routed than on the estimate (top-r4).
set grt_setup_margin_ps 50
set grt_hold_margin_ps 15
set grt_scan_hold_margin_ps 15
