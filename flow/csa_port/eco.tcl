# csa_port ECO

# Repair margins on extracted wires
# Hold leaves room for the top's flat timing, where hold inside a partition reads a few picoseconds worse.
set eco_setup_margin_ps 3
set eco_hold_margin_ps 6

# Router pass limit
set eco_drt_end_iter 10
