# csa_top routing

# Keep M2 half free and M3 a third, as in the partition, where this cut the router's markers after its first
# pass and the global route's time to a quarter (port-r1 to port-r2). With a flat 0.25 on M2 to M7 the top's
# router left 23,660 markers after its first pass and took 200 minutes for four passes (top-r2), though no
# layer carried more than 17% of its tracks.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.15

# Keep the clock nets above the leaves on M5 to M7
# The global router gives a net no layer range of its own: the range binds every clock net that drives no
# register, which at the top is the builder's upper levels, the 633 delay buffers' chains and the H-tree's
# upper levels. Held to M6 and M7, they did not converge (top-p8: overflow rounds repeated for 24 minutes);
# on M5 to M7 the same database routed with no overflow in a minute, the H-tree's horizontal runs on M6 and
# its vertical ones on M5. Leaf nets take the signal layers, and so do the H-tree's last branches, since the
# router counts a partition's clock pin as a register's.
set_routing_layers -signal $min_layer-$max_layer -clock M5-M7

# Assign layers by resistance in every global route of the top, incremental ones too
# Without it the router ran nets of 100 um on M2 and M3, and the global-route estimate read -527.6 ps on
# 2,249 endpoints; with it the same database read -18.1 ps (TNS -1.1 ns). The shared scripts call
# global_route with fixed flags, so the top adds the flag here.
if {[info commands global_route_by_length] eq ""} {
  rename global_route global_route_by_length
  proc global_route {args} {
    global_route_by_length -resistance_aware {*}$args
  }
}

# Margins of the repair on the global route
set grt_setup_margin_ps 5
set grt_hold_margin_ps 8
set grt_scan_hold_margin_ps 8
