port-p7: csa_port views without tm_clk arcs
===========================================

This run rebuilt the partition after a change to the clock switch's control, and its views timed top-p3.
Synthesis took 36 s, the floorplan 25 s, placement 110 s and the views 53 s. The stage report::

  clock core_clk   wns 55.3 tns 0.0 failing 0
  clock tm_clk     wns 798.7 tns 0.0 failing 0
  clock port_clk   wns 23.6 tns 0.0 failing 0
  cells 20162 area 3209.4 um2 utilization 60.3% slvt 5.9% (limit 25%)

The worst path is the Match stage again, from ``u_coalesce.match_voq_q[2]`` to the ring pointer
``u_coalesce.ring_q[1]`` (843.5 ps arrival), where a BUFx24 drives the miss to 102 loads.

Two faults of this run's views and chains showed up at the top and in the floorplan check.

The views were written from the fabric-locked SDC, whose ``port_clk`` is a generated clock on the switch's
output. write_timing_model drops every register behind a generated clock on an inner pin, so the SS view held
128 arcs related to ``core_clk`` and one to ``tm_clk``. It had none for ``tm_data`` and ``tm_credit``, and only
setup checks for the two resets, so the TM buses went untimed at the top. On top-p3, ``ci-place`` found the
top's ``tm<i>_credit`` and every partition's ``core_rst_n`` and ``port_rst_n`` unconstrained::

  Warning: There are 24 unconstrained endpoints.
    tm0_credit
    ...
    u_port7/port_rst_n

The views now come from an SDC of their own (``flow/csa_port/views.sdc``) with the three port clocks alone,
no ``port_clk``, ``scan_mode`` free and no driver on the clock ports. Both sources then reach the port
registers through the switch, and each top mode disables the arcs of the source that it does not use. The
views are read without the flow's derates, since the top derates their arcs, and each corner is still
written in a session of its own. On the netlist of top-p3, the top's early sign-off run failed with the views
of this run and passed with those of port-p8::

  FAIL  constrained  23 of 26 items passed, 188 s
          fail endpoints/fabric_locked: 8 endpoints are unconstrained: tm0_credit, tm1_credit, tm2_credit, tm3_credit, tm4_credit and 3 more
  PASS  constrained  26 of 26 items passed, 160 s

The chains were cut from one list sorted by clock, so chain 0 took the 135 core-side flops and then 1,981
port_clk flops. The floorplan check, which now traces each flop's clock to its root, failed this database::

  Chain from scan_in[0]: 2116 flops below u_core_test_mux.u_mux, u_port_test_mux.u_mux, to scan_out[0]
  FAIL scan/clocks: 1 chains cross between clock roots {scan_in[0] (u_core_test_mux.u_mux, u_port_test_mux.u_mux)}

Every chain now names its clock in the block's settings, and the partition has one chain for ``port_clk``
and one for the core side. port-p8 ran with both changes::

  Chain scan_in[1] to scan_out[1] on core_clk: 135 flops, ending at u_regs.rdata_q\[30\]$_SDFF_PP0_
  Chain scan_in[0] to scan_out[0] on port_clk: 4096 flops, ending at u_regs.port_rdata_q\[22\]$_SDFFE_PN0P_
  PASS scan/clocks: 0 chains cross between clock roots

=====================================  ====================  ====================
figure                                 port-p7               port-p8
=====================================  ====================  ====================
port_clk WNS (ps)                      23.6                  23.6
core_clk WNS (ps)                      55.3                  55.3
``set_max_delay`` paths, WNS (ps)      not reported          203.5
SS view arcs (core_clk, tm_clk,        128, 1, 0             267, 182, 267
scan_clk)
chains (flops)                         2,116 and 2,115,      4,096 port_clk and
                                       one join              135 core_clk
cells                                  20,162                20,159
area (um2)                             3,209.4               3,209.1
=====================================  ====================  ====================

The longer chain sets the shift time, 4,096 cycles at 100 MHz (41 us) against 2,116 before, which the
specification does not limit. Not run: clock tree, routing, hold and extraction.
