# csa_port ECO

# Leave room for the top's flat timing, where hold inside a partition reads a few picoseconds worse
set eco_hold_margin_ps 6

# One router pass, which routes the new nets; each pass can take half an hour on this block
set eco_drt_end_iter 1
