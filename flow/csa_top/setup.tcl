# csa_top settings

set top csa_top
set vt_tags {R L SL}

# Synthesis
# Aim ABC below the 941 ps period, since it sees no flop overhead, uncertainty, derate or wire
set abc_delay_target_ps 650
set blackboxes {csa_port fakeregfile_128x64}
set abc_script delay
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

# Floorplan
set utilization 0.52
set core_size_um {473.040 236.250}
set core_margin_um 1.08
set min_layer M2
set max_layer M7
set macros {fakeregfile_128x64 csa_port}
set macro_orientations {R0}
set partition_y_um 6.0
set partition_channel_um 6.0
set sram_channel_um 12.0

# Place
set place_density 0.62
set scan_chains {{scan_in[16] scan_out[16] core_clk} {scan_in[17] scan_out[17] hclk}}
set scan_tile_um 10.0
set slvt_limit_pct 25
