# csa_top ECO

# Margins of the repairs on the extracted wires
set eco_setup_margin_ps 3
set eco_hold_margin_ps 3

# Router passes, which stop early once no marker is left
set eco_drt_end_iter 10
