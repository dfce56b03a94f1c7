top-r8: csa_top on RTL de30d52, built on the views of port-r8
==============================================================

This run builds the top from synthesis on RTL commit ``de30d52`` in the same clone as port-r8, by ``make
signoff``, with the partition's views of port-r8. The recipe stopped after the top's clock tree, since the
partition's sign-off failed and make starts no new step after a failure, so the top's global route, routing,
ECO and final stage and the rest of the recipe (the top's sign-off, the floorplan checks, flat timing, the IR
sum, the simulations, the clock report and the scan shift simulation) were started again by hand in that
clone with the same commands.

Stages: synthesis 94 s (52,095 cells), floorplan 180 s, placement 661 s, clock tree 1,540 s (setup +8.5 ps,
hold +30.9 ps), global route 1,765 s (setup +40.3 ps with repair), detailed route 2,921 s (0 markers), ECO
1,204 s (one threshold-voltage swap for scan-shift hold at FF, -1.1 to +2.1 ps, and the T1 capture trims),
final 221 s.

Sign-off::

   OPEN  slack        59 of 63 items passed
         fail output_setup/line_locked/SS: -0.14037 ns ... u_port4/tm_credit to tm4_credit [open: tool: ...]
         fail hold/line_locked/SS: -0.29884 ns ... tm5_data[42] to u_port5/tm_data[42]; 512 of 23048 endpoints [open: tool: ...]
   FAIL  levels       0 of 1 items passed
         fail csa_port: build/signoff/csa_port/report.json says FAIL
   FAIL  record       13 of 18 items passed
   SIGNOFF FAIL csa_top (not signed off): 26 passed; failed: levels, record; open: slack

Every other check passes: DRC, LVS, routing (0 markers), electrical, clocks (slew 42.6 ps), the RTL comparison
(7 of 7), equivalence, crossings, gatesim, mutants (30 of 30 and 18 of 20), coverage, IR (1.00%) and power.
The levels check fails because the partition whose views the top used is port-r8, which failed sign-off; the
record check fails on figures that moved with the RTL (bench cycles, power 113.2 against 105.8 mW, the
line-locked `tool:` slack, 2,648 excepted endpoints). The four line-locked TM items, retried on this layout with
signoff 1.6d, stay as the `tool:` rows have them, at -140.4 ps (``tm_credit``), -298.8 ps (SS), -259.3 ps (TT)
and -239.4 ps (FF) from the ideal ``tm_clk`` edge.

.. table:: Slack at sign-off

   ======================================== ============= =============
   Item                                     top-r7-eco    top-r8
   ======================================== ============= =============
   setup, fabric-locked, SS                 +2.1 ps       +6.5 ps
   hold, fabric-locked, FF                  +4.7 ps       +5.2 ps
   hold, scan shift, FF                     +4.2 ps       +2.1 ps
   ======================================== ============= =============

The worst setup path is ``u_bank2.new_record_valid`` into the SRAM's write data, and the worst hold in scan shift
``u_ahb_bridge.held_wdata[7]`` into a threshold register of the register file.

The next step is a top on port-r9's views. Its synthesis, floorplan, placement and clock tree were built in the
partition's clone after port-r9 (clock tree 1,563 s), and the rest was not run.

Project checks
--------------

Run by hand in the same clone after the sign-off (the clock report a second time, after flat timing, since
the recipe had started it beside the sign-off, where it failed on flat timing's missing tables):

- Flat timing of both routed netlists passes every mode: setup +6.5 ps at SS (``u_bank2.new_record_valid`` into
  the SRAM), hold +5.2 ps at FF in both functional modes, scan shift hold +6.9 ps at FF, and every TM port within
  its budget from the partitions' mean register arrival (worst hold +27.1 ps at FF in line-locked mode, worst
  setup +205.8 ps at SS).
- The clock report meets every budget but one: pins within 1.0 ps (``core_clk``), 4.5 ps (``tm_clk``) and
  1.8 ps (``scan_clk``) at SS, insertion 450.4 ps from ``core_clk`` and 454.7 ps from ``tm_clk`` (line-locked)
  at SS, skew across the hierarchy 97.0 ps at SS and 68.4 ps at FF, output registers within 4.3 ps of their
  partition's mean, skew inside a partition 52.1 ps, output registers to capture flops at most 64.4 ps. The T1
  flops stand up to 25.6 ps from their partition's mean at SS (u_port4) against 15 ps, over in all eight
  partitions at SS and in none at FF (top-r7-eco: 31.2 ps, 10 of 16 pairs).
- The IR sum passes (VDD 1.237%, VSS 1.353% for both levels against 3%), the floorplan checks of both levels
  pass (widest channel 11.998 um), the scan shift simulation passes on all 18 chains of the routed top and both
  of the partition, and the clock-switch, latency and four-state simulations pass.
