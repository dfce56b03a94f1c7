# csa_top ECO

set eco_hold_margin_ps 2

# One router pass, which routes the new nets; the markers left by the main route stay for the next round
set eco_drt_end_iter 1
