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
