# csa_top clock tree

# Estimate clock wires on M5, since the platform's clock figure assumes about 51 ohm/um
set_wire_rc -clock -layer M5

# Build core_clk, tm_clk, hclk and scan_clk below their test muxes
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -sink_clustering_enable
set_propagated_clock [all_clocks]
