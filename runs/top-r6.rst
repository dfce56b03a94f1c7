top-r6: csa_top repaired with the extraction's gap in hand
=========================================================

This run takes the top of top-p8 (RTL of commit ``3eef5b7``, placement unchanged) from the clock-tree stage
to GDS on the routed partition of port-r5, with the flow of commit ``458f6fa``. It follows top-r5, which
missed setup by 25.3 ps at SS, scan shift hold by 19.2 ps at FF and the slew limit on four pins.

Cause
-----

Every miss of top-r5 was met on the estimate that the last repair saw, and missed once routed and extracted.
To measure the gap, the global-route database of top-r5 was timed in two OpenROAD sessions of the same setup,
one with the parasitics extracted from its routed copy and one on a fresh global route with its estimate
(``runs/probes/estimate_against_extraction.tcl``, tidied after the run, same commands).

* Setup at SS: the stage had ended at +15.0 ps on its estimate, and the extracted top read -25.3 ps, on the
  banks' ``new_record_valid`` registers into their SRAMs' write data (through an OA211x2 on 22.5 fF and a
  BUFx2 on 21 fF). A fresh global route of the same database read -3.8 ps.
* Slew: four pins read 331 to 338 ps routed, where the estimate, repaired with a tenth of the limit in hand,
  had found them within 288 ps.
* Scan shift: against the global route's estimate, the extracted clock arrivals of the hclk side came 60 to
  115 ps earlier and those of the core side 45 to 70 ps earlier, so the hclk side's registers ended 45 to 55 ps
  ahead of the core side's (343 to 359 ps against about 400 ps at SS), where the placement estimate of the
  scan clock's balance had them within 11 ps.

.. code-block:: text

   mode    group         n     late, extracted less estimated (ps)   extracted (ps)   estimated (ps)
   scan    u_ahb_bridge  123   -96.7 (-114.6 to -59.7)               358.6            455.3
   scan    u_ahb_slave   52    -113.6                                343.0            456.6
   scan    u_bankN       4912  -57.0 (-68.3 to -44.7)                400.4            457.4
   scan    u_regfile     408   -50.5                                 403.6            454.1

Fix
---

The flow repairs with that gap in hand (commit ``458f6fa``):

* The global route repairs setup with a margin of 50 ps, where it had 15 ps.
* Every ``repair_design`` at the top keeps 25% of the slew and load limits in hand, where it kept 10%.
* The scan clock's balance gives the hclk test mux's scan leg an allowance of 45 ps over the estimate's
  balance, which comes to two more delay buffers (seven in all).

Clock tree and global route
---------------------------

The clock-tree stage is the one of top-r5 up to the scan clock's balance, which now inserts seven delay
buffers ahead of the hclk mux's scan leg (five in top-r5). Scan-shift hold repair then took 1 buffer at SS
and 389 at FF (top-r5: 13 and 345). Setup at the end of the stage read +8.3 ps on the placement estimate, as
in top-r5.

.. table:: Global route stage, estimate at SS (flow reports)

   ========================================== ============ ============
   Figure                                     top-r5       top-r6
   ========================================== ============ ============
   slew violations and long wires repaired    243 and 768  143 and 598
   buffers from ``repair_design``             1,047        864
   setup repair, first pass                   +15.2 ps     +24.3 ps (382 endpoints under 50 ps)
   hold buffers at FF, scan shift at FF       516 and 250  529 and 271
   setup at the end of the stage              +15.0 ps     +45.4 ps
   SLVT share of cells                        12.6%        15.5%
   stage time                                 38 min       41 min
   ========================================== ============ ============

The first setup pass resized 2,439 cells (2,164 of them to a lower threshold voltage) and inserted 390
buffers. Its worst endpoint stayed the banks' ``new_record_valid`` data input (the T7 threshold compare).

Detailed route
--------------

On twelve threads the router reached zero markers in its seventh pass, after 56 minutes, with a peak of
24.7 GB.

.. table:: Router markers by pass

   ======= ======= ======= ======= ======= ======= ======= =======
   Pass    0       1       2       3       4       5       6
   ======= ======= ======= ======= ======= ======= ======= =======
   top-r6  20,752  2,869   2,136   65      8       8       0
   Minutes 19      20      10      4       0.5     0.2     2
   top-r5  19,701  2,558   1,948   30      0
   ======= ======= ======= ======= ======= ======= ======= =======

Extracted, setup at SS read +2.5 ps (top-r5: -25.3 ps), 43 ps below the global route's estimate, and FF
hold passed in both functional modes.

Sign-off
--------

``signoff run signoff/csa_top.toml -j 8 --record`` on the final database of this run, with the routed
partition of port-r5, ended in SIGNOFF OPEN (28 checks passed, slack open) after 66 minutes. The pending rows of setup, electrical and
flat timing were removed before it, since a first sign-off of the same database (stopped after its slack and
electrical checks, for the ECO trial below) had found nothing failing under them.

.. table:: Sign-off of top-r5 and top-r6

   ============================== ===================================== =====================================
   Item                           top-r5                                top-r6
   ============================== ===================================== =====================================
   setup at SS                    -25.3 ps, 112 endpoints               +2.5 ps
   hold at FF, functional modes   +4.6 ps                               +7.4 ps
   hold in scan shift at FF       -19.2 ps, 95 endpoints                -0.8 ps, 1 endpoint
   slew over 320 ps at SS         4 pins, at most 337.8 ps              none
   IR drop, VDD and VSS           0.77% and 0.84%                       0.77% and 0.82%
   power on the workload run      106.9 mW                              106.9 mW
   ============================== ===================================== =====================================

The scan-shift miss runs from ``gen_capture[2].u_capture.capture_data[14]`` (a T1 flop of partition 2) into
``u_xbar.gen_queue[2].u_queue.gen_body[0].body_q[18]``, on the functional data path that scan shift also
times. The AHB bridge's paths into the register file, -19.2 ps in top-r5, now meet. The four line-locked
TM items stay as ``tool:`` rows, with the same ideal-edge count as before (-280.1 ps of hold at SS, -171.1 ps
on ``tm_credit``). Every other check passes: lock, size, placement, design, structure, crossings, equivalence, coverage, bench, grid, macros, parasitics, electrical, power, corners, LVS, routing, gatesim, the RTL comparison, clocks, exceptions, constrained, sdc, IR, mutants, DRC (no judged marker on the 231 of 1,152 windows that the deck sampled), levels and goals. The record check wrote the run's 16 figures to ``runs/signoff.csv``.

Checks across the hierarchy
---------------------------

Flat timing of both routed netlists (``make flat-timing``) meets every mode. It was run on this database
with port-r5 while the first sign-off ran.

.. table:: Flat timing of top-r6 with port-r5

   ================ ============ ============ ============ ===============================================
   Mode, corner     Check        top-r5 (ps)  top-r6 (ps)  Worst path of top-r6
   ================ ============ ============ ============ ===============================================
   fabric, SS       setup        -25.3        +2.5         ``u_bank0.new_record_valid`` into its SRAM
   fabric, FF       hold         +4.6         +6.6         inside the partitions' coalescers
   line, SS         setup        -25.3        +2.5         as in fabric-locked mode
   line, FF         hold         +4.6         +6.6         as in fabric-locked mode
   scan shift, SS   setup        +472.4       +472.4
   scan shift, FF   hold         -12.1        +1.8         a T1 flop into a bank register's scan input
   ================ ============ ============ ============ ===============================================

Across a partition edge the worst paths read +104.8 ps of setup at SS and +24.5 ps of hold at FF. Every TM
port meets its 380 ps budget from the mean register arrival (line-locked: ``tm_credit`` setup +224.3 ps at
SS, ``tm_data`` hold +93.6 ps at SS and +32.7 ps at FF).

The clock report (``tests/clock_report/clock_report.py``, page ``doc/skew_report.rst``) reads the same
figures as top-r5 within a few picoseconds, since the trees are those of top-r5: pins at 185.7 ps
(``core_clk``) and 184.4 ps (``tm_clk``) within 2.5 ps, ``scan_clk`` 214.3 ps, insertion 462.6 ps, output
registers to capture flops at most 95.9 ps, T1 flops up to 29.9 ps at SS and 34.9 ps at FF from their
partition's mean, output registers 12.8 and 19.4 ps, skew inside a partition 103.9 ps and across the
hierarchy 122.6 ps. The same comparison as above puts the T1 flops' extracted arrivals 63 to 89 ps before
the global route's estimate, against 45 to 55 ps for the top's other registers, which is why trims that
land within 8.3 ps on the placement estimate end 30 ps off once routed.

The scan shift simulation (``tests/scan_shift/scan_shift.py``) passed on all 18 chains of the final netlists
in 65 minutes. ``make handoff`` wrote the 25 views of top-r6 and port-r5 in 8 minutes, and
``tests/handoff_check`` read them back in 14 sessions without a failure.

ECO trial
---------

An ECO stage that repairs scan-shift hold at FF on the extracted wires, in a session of its own after the
functional ones, was tried on this run's routed database. Its timing agreed with sign-off (-0.797 ps on the
same endpoint), and it inserted 5 hold buffers, which left 10 nets to route. The router met no DRT-1231 this
time, but its first pass over the whole top took 15 minutes and ended with 53 markers. The first trial was
stopped in its second pass to leave the machine to sign-off. A second trial in a folder of its own, beside
sign-off, repeated the first pass exactly (53 markers), and its second pass left 50 after another 15 minutes,
so it was stopped as not converging.
The flow's ECO stage still repairs nothing at the top, and the trial's changes are not committed.

Open
----

* Scan-shift hold at FF, -0.8 ps on one endpoint, for the ECO above or a larger scan-hold margin on the
  global route.
* The clock budgets that the clock report lists as over, the output-register and in-partition figures from
  a rerun of the partition, and the line-locked TM ports as ``tool:`` rows.
* The setup margin on the global route covers the measured gap with only 2.5 ps left after routing.
