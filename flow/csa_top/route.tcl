# csa_top routing

# Keep a quarter of each layer's tracks free, as the kit's pin access needs
set_global_routing_layer_adjustment M2-M7 0.25

# Margins of the repair on the global route
set grt_setup_margin_ps 5
set grt_hold_margin_ps 8
