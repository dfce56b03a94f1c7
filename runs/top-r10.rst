top-r10: both levels by make signoff on RTL 68c3e75
===================================================

This run is one ``make signoff SIGNOFF_TOP="signoff run -j 8 --record"`` in a fresh clone of commit
``68c3e75`` on an empty build folder, started at 15:27 UTC on 2026-12-29. Commit ``68c3e75`` changed only the
partition's three hold assertions, from ``==`` to ``===``, after a four-state simulation of the usual bring-up
order (every partition switched to line-locked mode before its first update, and reads with ``ahb_wdata``
unknown) ended in 14,404 Icarus assertion errors. Assertions are not synthesized, and the synthesis netlists of
both levels are byte-identical to those of top-r9 (commit ``cecf670``). The flow's stage hashes follow the RTL's
content, so every stage ran again; each stage's database of both levels equals top-r9's (``cmp`` of the
partition's ``final.odb``, ``final.v`` and views, and of the top's ``cts.odb``, ``grt.odb``, ``route.odb``,
``eco.odb``, ``final.odb`` and ``final.v``). The extracted parasitics and the GDS differ from top-r9's only in
their date stamps.

Partition (port-r10 in ``runs/runs.csv``)
-----------------------------------------

Stages: synthesis 25 s, floorplan 21 s, placement 90 s, clock tree 388 s, global route 140 s, detailed route 1,126 s,
ECO 907 s, final 64 s, views 162 s. Sign-off ended in **SIGNOFF PASS** (27 checks, the record compared and
equal): setup +10.8 ps at SS, hold +7.1 ps at FF (+7.4 ps in scan shift), clock latency 241.1 ps and clock
slew 53.9 ps at TT, IR 0.29% (VDD) and 0.35% (VSS), mutants 27 of 30 and 19 of 20, 21,655 cells.

Top
---

Stages: synthesis 87 s (52,095 cells), floorplan 158 s, placement 408 s, clock tree 1,339 s (setup +8.6 ps, hold +28.6 ps),
global route 1,403 s, detailed route 2,558 s (0 markers), ECO 930 s, final 181 s. The ECO made
6 scan-shift hold swaps (the hclk test mux twice; the tree delay buffers ``clkdelay_9``, ``clkdelay_10`` and
``clkdelay_23``, ``clkdelay_9`` twice; worst hold at FF -11.23 to +4.06 ps), 5 T1 capture swaps and 6 setup
swaps (-20.05 to +3.63 ps at SS).

Sign-off of the top (``--record``, which writes the top's figures to ``runs/signoff.csv``; they equal
top-r9's, the simulation time aside)::

   OPEN  slack        59 of 63 items passed
         fail output_setup/line_locked/SS: -0.14075 ns ... u_port4/tm_credit to tm4_credit [open: tool: ...]
         fail hold/line_locked/SS: -0.31109 ns ... tm4_data[63] to u_port4/tm_data[63]; 512 of 23057 endpoints [open: tool: ...]
         fail hold/line_locked/TT: -0.26571 ns ... [open: tool: ...]
         fail hold/line_locked/FF: -0.24428 ns ... [open: tool: ...]
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN csa_top (not signed off): 27 passed; open: slack; not applicable: lock, frozen, antenna, rebuilt, faults, record

Every other check passes: levels (port-r10's SIGNOFF PASS), DRC on 231 windows (2,812 s), LVS, routing
(0 markers), electrical, clocks (slew 44.7 ps at TT), equivalence, the RTL comparison, crossings, gatesim,
mutants (30 of 30 and 19 of 20), coverage, IR (1.14% VDD, 0.90% VSS) and power (113.5 mW). Slack: setup
+3.6 ps at SS (``u_regfile.wait_port[0]`` into ``u_regfile.response_rdata[7]``), hold +3.5 ps at FF
(``tm5_data[16]`` into ``u_port5``) and +21.2 ps at TT in fabric-locked mode, scan-shift hold +4.1 ps at FF and
+14.5 ps at SS. The four line-locked TM items, retried on this layout with signoff 1.6d, stay as the
``tool:`` rows have them.

Project checks
--------------

Run after the sign-off by the rest of the recipe, in the same clone:

- SLVT share: csa_port 15.2% (3,300 of 21,655 cells), csa_top's own cells 16.1% (10,176 of 63,228), the block
  with its eight partitions 15.5% (36,576 of 236,468); limit 25%. PASS.
- Floorplan checks of both levels on their placed databases: PASS (38 checks at the top, widest channel
  11.998 um).
- Flat timing: setup +3.63 ps at SS, hold +5.68 ps at FF in both functional modes, scan-shift hold +4.73 ps at
  FF; the TM ports from the partitions' mean register arrival: worst hold +22.6 ps at FF (line-locked) and
  +73.2 ps at SS, worst setup +205.7 ps at SS (``tm_credit``, fabric-locked).
- Clock report: partition pins at most 188.8 ps, within 3.4 ps (``core_clk``) and 2.8 ps (``tm_clk``,
  ``scan_clk``); insertion 452.4 ps from ``core_clk`` and 456.1 ps from ``tm_clk`` (line-locked) at SS; skew
  across the hierarchy 94.7 ps at SS; output registers within 4.4 ps of their partition's mean; skew inside a
  partition 51.5 ps; output registers to capture flops at most 62.2 ps. T1 flops up to 22.5 ps from their
  partition's mean (u_port4 at SS) against 15 ps, 8 of 16 pairs over (seven partitions at SS, u_port0 at FF
  with 15.3 ps). FAIL on that figure. ``doc/skew_report.rst`` is written from this run.
- IR sum: VDD 1.432%, VSS 1.247% for both levels against 3%. PASS.
- Clock-switch, latency, four-state and bring-up simulations: PASS. Scan shift simulation: both chains of the
  partition and all 18 of the routed top, PASS (2,719 s).

The recipe ended with exit 2, on the clock report's T1 figure.

Hand-off: ``make handoff`` on the final stages of this run wrote the views of both levels, and
``tests/handoff_check/handoff_check.py`` read them back (14 sessions, 0 failures, HANDOFF CHECK PASS).
