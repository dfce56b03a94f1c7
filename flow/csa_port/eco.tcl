# csa_port ECO

# Repair margins on extracted wires
# Hold leaves room for the top's flat timing, where hold inside a partition reads a few picoseconds worse.
# Setup keeps 8 ps, because in port-r7 the reroute of the 12 touched nets and the hold buffers took a repaired
# +3.5 ps to -1.0 ps at sign-off.
set eco_setup_margin_ps 8
set eco_hold_margin_ps 6

# Repair slew on extracted wires
# The scan_en nets that feed the cloned clock gates' SE pins (BUFx24, 88 loads, 60 um north of the driver)
# met the global route's estimate and read up to 366 ps against the Liberty limit of 320 once routed in
# port-r7, 270 ps of it along the wire.
set eco_slew_limit_ps 320
set eco_slew_margin_pct 10
set eco_slew_buffer BUFx6f_ASAP7_75t_R

# Route the wide clock distribution again with the touched nets
set eco_reroute_ndr_nets 1

# Router pass limit
set eco_drt_end_iter 10
