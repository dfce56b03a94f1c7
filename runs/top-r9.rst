top-r9: both levels by make signoff on RTL de30d52, the top on port-r9's views
==============================================================================

This run is one ``make signoff SIGNOFF_TOP="signoff run -j 8 --record"`` in a fresh clone of commit ``c6afbcc``
on an empty build folder, started at 05:20 UTC on 2026-12-29. The clone took later commits while it ran,
none of which changed the RTL (``de30d52``) or a flow stage before the top's ECO: the testbench's stall run
(``8a5d3a5``), the simulation script's assertion count (``4d918b1``) and, after the first top sign-off, the
ECO's threshold-voltage steps (``cecf670``).

Partition (run as signoff-clean-2 in ``runs/runs.csv``)
-------------------------------------------------------

Stages: synthesis 25 s, floorplan 18 s, placement 83 s, clock tree 319 s, tree views 51 s, global route
130 s, detailed route 1,296 s, ECO 1,120 s, final 76 s, views 193 s. The final database is port-r9's: setup
+10.8 ps at SS, 21,655 cells, 3,422.7 um2 of cell area, 15.2% SLVT. Its sign-off (27 checks) ended in
SIGNOFF PASS with the earlier testbench; run again with the testbench of ``8a5d3a5`` and ``--record``, it ended
in SIGNOFF PASS again (26 checks; the record not compared, and the figures written equal to those recorded).

Top
---

Stages: synthesis 84 s (52,095 cells), floorplan 182 s, placement 554 s, clock tree 1,564 s, global route
1,648 s, detailed route 2,465 s (markers by pass 21,682, 2,940, 1,931, 59, 6, 6, 0), ECO 885 s, final 182 s.

The first sign-off of that database was stopped after its slack check, which failed on two items that no
pending row covers: setup -15.9 ps at SS in both functional modes (two endpoints, ``u_regfile.wait_port`` into
``u_regfile.response_rdata``) and scan-shift hold -3.5 ps at FF (23 threshold registers of the register file).
The ECO's threshold-voltage steps took the first path that ``find_timing_paths -to`` returned for an endpoint,
which was a met path of another group, so the register-file setup misses were never swapped; and the
scan-shift hold misses lay under a tree delay buffer, which no step sped up. Commit ``cecf670`` takes each
endpoint's worst path over every group, counts what stays under the margin by timing again, and speeds up
the delay buffers of the tree above registers that stay under it.

The ECO stage on the same routed database then made 6 scan-shift hold swaps (the hclk test mux twice; the
tree delay buffers ``clkdelay_9``, ``clkdelay_10`` and ``clkdelay_23``, ``clkdelay_9`` twice), worst hold at FF
-11.23 to +4.06 ps, 5 T1 capture swaps and 6 setup swaps (-20.05 to +3.63 ps at SS), in 760 s; final 159 s.

Sign-off of that database::

   OPEN  slack        59 of 63 items passed
         fail output_setup/line_locked/SS: -0.14075 ns ... u_port4/tm_credit to tm4_credit [open: tool: ...]
         fail hold/line_locked/SS: -0.31109 ns ... tm4_data[63] to u_port4/tm_data[63]; 512 of 23057 endpoints [open: tool: ...]
         fail hold/line_locked/TT: -0.26571 ns ... [open: tool: ...]
         fail hold/line_locked/FF: -0.24428 ns ... [open: tool: ...]
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN csa_top (not signed off): 27 passed; open: slack; not applicable: lock, frozen, antenna, rebuilt, faults, record

Every other check passes: levels (the partition's SIGNOFF PASS), DRC on 231 windows, LVS, routing (0 markers),
electrical, clocks (slew 44.7 ps at TT), equivalence, the RTL comparison, crossings, gatesim, mutants (30 of
30 and 19 of 20), coverage, IR (1.14% VDD) and power (113.5 mW).

.. table:: Slack at sign-off

   ======================================== ============= =============
   Item                                     top-r8        top-r9
   ======================================== ============= =============
   setup, fabric-locked, SS                 +6.5 ps       +3.6 ps
   hold, fabric-locked, FF                  +5.2 ps       +3.5 ps
   hold, fabric-locked, TT                  n/a           +21.2 ps
   hold, scan shift, FF                     +2.1 ps       +4.1 ps
   hold, scan shift, SS                     n/a           +14.5 ps
   ======================================== ============= =============

The worst setup path is ``u_regfile.wait_port[0]`` into ``u_regfile.response_rdata[7]``; the worst hold at FF
is ``tm5_data[16]`` into ``u_port5``.

Project checks
--------------

Run after the sign-off by the rest of the recipe, in the same clone:

- SLVT share: csa_port 15.2% (3,300 of 21,655 cells), csa_top's own cells 16.1% (10,176 of 63,228), the block
  with its eight partitions 15.5% (36,576 of 236,468); limit 25%. PASS.
- Floorplan checks of both levels: PASS (top utilization 52.0%, partition 60.7%).
- Flat timing: setup +3.63 ps at SS, hold +5.68 ps at FF in both functional modes; worst across a partition
  edge +22.6 ps (hold, line-locked, FF) and +4.73 ps (scan shift, FF, ``tm3_data[16]``).
- Clock report: pins within 3.4 ps (``core_clk``), 2.8 ps (``tm_clk``, ``scan_clk``), insertion 452.4 ps from
  ``core_clk`` and 456.1 ps from ``tm_clk`` (line-locked) at SS, skew across the hierarchy 94.7 ps at SS,
  output registers within 4.4 ps of their partition's mean, skew inside a partition 51.5 ps, output registers
  to capture flops at most 62.2 ps. T1 flops up to 22.5 ps from their partition's mean at SS (u_port4), 8 of
  16 pairs over 15 ps (seven partitions at SS, u_port0 at FF with 15.3 ps). FAIL on that figure.
- IR sum: VDD 1.432%, VSS 1.247% for both levels against 3%. PASS.
- Clock-switch, latency and four-state simulations: PASS. Scan shift simulation of the routed top: 18 chains,
  PASS (1,973 s).

The recipe ended with status 1, on the clock report's T1 figure. The hand-off views were not written from
this database.
