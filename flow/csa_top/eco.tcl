# csa_top ECO

# Margins of the repairs on the extracted wires
set eco_setup_margin_ps 3
set eco_hold_margin_ps 3

# Router passes, which stop early once no marker is left
set eco_drt_end_iter 10

# Repair the slew of the test nets ahead of the setup pass, with their case analysis lifted
# The functional SDC holds scan_en, scan_mode and scan_in constant, so no repair after the tree touches their
# nets: at global route six scan inputs drove 230 to 450 um to their chains at up to 381 ps of slew, a scan
# enable pin read 547 ps and the core test mux's select buffer 488 ps, against 320 ps. The shared ECO script
# calls repair_timing with fixed arguments, so the top puts this repair in front of it.
if {$::env(FLOW_CHECK) eq "setup" && [info commands repair_timing_after_test_nets] eq ""} {
  rename repair_timing repair_timing_after_test_nets
  proc repair_timing {args} {
    unset_case_analysis [get_ports {scan_en scan_mode scan_in*}]
    repair_design -slew_margin 10 -cap_margin 10
    read_constraints
    read_spef $::out/$::env(FLOW_FROM).spef
    repair_timing_after_test_nets {*}$args
  }
}
