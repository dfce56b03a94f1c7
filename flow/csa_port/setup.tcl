# csa_port settings

set top csa_port
set vt_tags {R L SL}

# Synthesis
# Aim ABC below the 941 ps period, since it sees no flop overhead, uncertainty, derate or wire
set abc_delay_target_ps 650
set blackboxes {}
set abc_script delay
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

# Floorplan
set utilization 0.60
set core_size_um {42.336 125.820}
set core_margin_um 1.08
set min_layer M2
set max_layer M5
set macros {}
set macro_orientations {R0}

# Place
set place_density 0.70
set scan_chains {{scan_in[0] scan_out[0] port_clk} {scan_in[1] scan_out[1] core_clk}}
set scan_tile_um 10.0
# Keep two sites free beside each clock gate
# In port-r2 and port-r3 every router marker that was left lay among the coalescing sums' clock gates and the
# roots of their gated trees, packed into 8 by 20 um. Padding the leaf buffers as well (port-r4) moved them
# away from their registers, and four clock pins reached 73.7 ps of slew at TT.
set padded_masters {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_L}
set padding_sites 2
set slvt_limit_pct 25
