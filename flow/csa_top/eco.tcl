# csa_top ECO

# Margins of the repairs on the extracted wires
set eco_setup_margin_ps 3
set eco_hold_margin_ps 3

# Router passes, which stop early once no marker is left
set eco_drt_end_iter 10

# Leave setup to the tree stage and the global route, and repair only hold on the routed top
# Sizing at SS gained nothing on the worst path (-17.8 ps before and after, 93 cells resized), and its
# legalization twice left a scan enable pin without an access point (DRT-1231) three minutes into the ECO's
# detailed route. The shared ECO script calls repair_timing with fixed arguments, so the top skips it here.
if {$::env(FLOW_CHECK) eq "setup" && [info commands repair_timing_for_setup] eq ""} {
  rename repair_timing repair_timing_for_setup
  proc repair_timing {args} {
    puts "ECO: setup repair skipped at the top"
  }
}
