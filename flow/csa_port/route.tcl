# csa_port routing

# Adjust layer capacities
# M2 holds the rails and most pin access, so it is kept half free and its horizontal load pushed up to M4.
# At a flat 0.25 the router's first pass left 4,100 of its 11,300 markers on M2 (port-r1).
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.15

# Margins of the repair on the global route
# Sign-off of port-r5's first route read -4.9 ps of setup at SS and -4.2 ps of hold at FF inside the
# coalescing buffer, where the global route had left 5 and 8 ps.
set grt_setup_margin_ps 8
set grt_hold_margin_ps 12

# Repair scan shift hold with more margin, since sign-off of port-r4 read 6.3 ps of hold missing from
# scan_in[1] into its chain's first register at SS, where the global route had left 8 ps
set grt_scan_hold_margin_ps 16
