top-r7: csa_top with a tap for each test mux, SLVT T1 chains and post-route trims
==================================================================================

This run builds the top from synthesis (RTL of commit ``3eef5b7``) on the routed partition of port-r6, with
the flow of commit ``14be76a``. The whole build started on an empty build folder on a new machine, and the
partition was rebuilt in it first (run record port-r6). It follows top-r6 and release 1.0, whose sign-off
left slack open only on the ``tool:`` rows and whose clock report missed the hierarchy's budgets.

Cause
-----

The clock report of release 1.0 (top-r6 with port-r5) read, at SS:

* ``scan_clk`` at the partition pins 214.3 ps against 200 ps. One tap of the scan trunk drove both the core
  and the ``hclk`` test muxes' scan legs, 150 um apart on either side of the pin, so the core side's registers
  shifted 34 ps after the partitions' registers, and the scan balance put a delay buffer ahead of every
  partition pin.
* T1 flops up to 29.9 ps at SS and 34.9 ps at FF from their partition's mean against 15 ps. The capture chains
  were RVT, whose delay grows more from FF to SS than the partitions' SLVT trees, and routing moved the T1
  flops 6 to 14 ps against the placement estimate on which their chains were trimmed.
* Skew across the hierarchy 116.2 ps (with the shared-path credit) against 100 ps: a few leaves of the top's
  register tree came 37 ps after the top's mean once routed.
* Output registers and skew inside a partition, which port-r6 addresses (its own record).

Fix
---

* ``flow/csa_top/htree.tcl``: a tap of its own for each other load of a pin's trunk.
* ``flow/csa_top/clock.tcl``: the T1 chains and their trim of SLVT buffers in steps of about 16 ps.
* ``flow/csa_top/eco.sh`` with ``capture_trim.tcl``, ``late_trim.tcl`` and the new steps of
  ``flow/scripts/vt_hold.tcl``: threshold-voltage trims of the T1 chains to their partition's mean at SS and
  FF, of the delay buffers above the latest top registers, and of cells on setup paths under 2 ps, each with
  margins kept in every mode, and no new wire.

Clock tree
----------

.. table:: Clock tree stage, placement estimate at SS (flow reports)

   ========================================== ===================== =====================
   Figure                                     top-r6                top-r7
   ========================================== ===================== =====================
   ``scan_clk``: core side, partitions        about 474 ps, 441 ps  462.3 ps, 441.5 ps
   delay buffers ahead of partition pins      one a pin             none
   T1 flops from their partition's mean       within 8.3 ps (RVT)   -5.4 to +7.6 ps (SLVT)
   hold buffers at FF, scan shift at FF       (as top-r5) , 389     796, 63
   setup at the end of the stage              +8.3 ps               +9.4 ps
   stage time                                 32 min                40 min
   ========================================== ===================== =====================

The top's register tree took 173 and 10 delay buffers in two rounds to 467.2 ps, and the T1 chains 6 or 7
SLVT buffers each. The partition pins sit at 206.6 to 207.7 ps on the estimate.

Global route
------------

No overflow. The repair found 151 slew violations and 620 long wires (898 buffers), the first setup pass
lifted -13.1 to +13.0 ps (1,093 endpoints under the 50 ps margin; 308 buffers, 2,200 cells resized, 1,967 of
them to a lower threshold voltage), hold took 609 buffers at FF and 28 in scan shift at FF, and the last setup
pass ended at +34.0 ps (top-r6: +45.4 ps). SLVT share 15.9%, 63,043 cells, 53.2% utilization; 46 minutes.

Detailed route
--------------

On twelve threads the router reached zero markers in its seventh pass after 82 minutes (peak 24.6 GB).

.. table:: Router markers by pass

   ======= ======= ======= ======= ======= ======= ======= =======
   Pass    0       1       2       3       4       5       6
   ======= ======= ======= ======= ======= ======= ======= =======
   top-r7  14,735  2,342   1,739   35      1       1       0
   top-r6  20,752  2,869   2,136   65      8       8       0
   ======= ======= ======= ======= ======= ======= ======= =======

Extracted, setup at SS read +2.1 ps in fabric-locked mode, 32 ps below the global route's estimate (top-r6:
43 ps). The ECO stage's buffer repairs are skipped at the top, as in top-r6.

ECO stage
---------

The stage took 16 minutes (its sessions run side by side). In order:

* Scan-shift hold at FF: 24 endpoints under the 2 ps margin, worst -2.69 ps, all behind the ``hclk`` test
  mux's scan leg into the register file's threshold registers. Two swaps of ``u_hclk_test_mux.u_mux``
  (AO22x2 SLVT to LVT to RVT) delayed that side's scan clock and lifted the worst to +4.67 ps, with the mux's
  setup slack in both functional modes above the 25 ps floor.
* T1 capture trim, fabric-locked mode (the offsets are the mean of each partition's 129 T1 flops from the
  partition's register mean, midway between the derated early and late arrival; the range is the T1 flops'
  own):

  .. table:: T1 flops against their partition's mean before the trim (ps)

     ========== ======================= =======================
     Partition  SS                      FF
     ========== ======================= =======================
     u_port0    -17.5 (-12.3 to -27.3)  -21.4 (-18.5 to -27.7)
     u_port1    -6.0 (+0.8 to -11.1)    -15.3 (-10.7 to -19.0)
     u_port2    +14.9 (+26.5 to +4.0)   -1.7 (+4.9 to -8.4)
     u_port3    +8.7 (+17.7 to +2.6)    -5.2 (+1.0 to -9.5)
     u_port4    +14.3 (+21.8 to +5.7)   -3.3 (+1.3 to -9.2)
     u_port5    +3.7 (+13.9 to -2.4)    -9.0 (-3.0 to -14.0)
     u_port6    -1.9 (+1.4 to -6.7)     -13.2 (-10.7 to -16.1)
     u_port7    -7.3 (-1.9 to -13.9)    -16.6 (-13.5 to -21.1)
     ========== ======================= =======================

  The trim made two swaps (``clkdelay_215`` of u_port0 and ``clkdelay_228`` of u_port1, SLVT to RVT), and
  expected the farthest T1 flop of u_port0 at 24.8 ps and of u_port1 at 16.2 ps from the mean; the other six
  chains had no swap that brought their farthest flop nearer at both corners. Two causes stand out. The T1
  flops of one partition spread over 6 to 15 ps among themselves, and each chain moves with the corner
  differently from its partition (u_port2 to u_port4 late at SS and early at FF), so no one delay puts a
  whole group within 15 ps at both corners. Both come from the routed T1 trees, not from the trim.
* Late trim: the limit came to 459.4 ps (the partitions' earliest early register at 358.1 ps, 6.4 ps of
  shared path, and 100 ps less 5 ps of margin); five registers lay after it under two delay buffers, and one
  swap (``clkdelay_143``, RVT to LVT, -7.2 ps) brought all five within it.
* Setup by faster swaps: no path between the top's own pins under 2 ps in either functional mode
  (fabric-locked +2.14 ps at SS), so no swap. A first run of the stage, before commit ``45ed619``, swapped the
  eight ``tm_credit`` output buffers against line-locked mode's count from the ideal ``tm_clk`` edge
  (-187.9 ps, unchanged at -182.6 ps after the swaps); that database was discarded, and the step now leaves
  out paths from and to the block's ports.
* Setup after all swaps: +2.14 ps at SS in fabric-locked mode, unchanged.

Final stage: setup +2.1 ps at SS in fabric-locked mode and hold +4.7 ps at FF on the flow's own reports.

Checks across the hierarchy
---------------------------

Flat timing of both routed netlists (``make flat-timing``) meets every mode:

.. table:: Flat timing of top-r7 with port-r6

   ================ ============ ============ ============ ===============================================
   Mode, corner     Check        top-r6 (ps)  top-r7 (ps)  Note
   ================ ============ ============ ============ ===============================================
   fabric, SS       setup        +2.5         +2.1
   fabric, FF       hold         +6.6         +4.7
   line, SS         setup        +2.5         +2.1         as in fabric-locked mode
   line, FF         hold         +6.6         +4.7         as in fabric-locked mode
   scan shift, SS   setup        +472.4       +342.8
   scan shift, FF   hold         +1.8         +4.7
   ================ ============ ============ ============ ===============================================

Across a partition edge the worst paths read +45.3 ps of setup at SS (``u_port0/u_regs.ack_q`` into the
register file) and +25.9 ps of hold at FF (a ``tm_data`` input). Every TM port meets its 380 ps budget from
the mean register arrival (line-locked: ``tm_credit`` setup +213.7 ps at SS, ``tm_data`` hold +75.6 ps at SS
and +25.9 ps at FF; fabric-locked: ``tm_credit`` setup +155.4 ps at SS).

The clock report (``make clock-report``, page ``doc/skew_report.rst``):

.. table:: Clock report at SS unless named, with the shared-path credit

   =========================================== ==================== ====================
   Figure (limit)                              release 1.0          top-r7
   =========================================== ==================== ====================
   partition pins, core_clk / tm_clk (200)     185.7 / 184.4        188.1 / 183.4
   partition pins, scan_clk (200)              214.3                188.2
   pin spread (15)                             4.6                  3.2
   insertion from core_clk (600)               462.6                459.1
   output registers from the mean (10)         19.4 (FF)            7.3 (FF)
   T1 flops from the mean (15)                 34.9 (FF)            31.2 (u_port2)
   output registers to capture flops (100)     71.8                 63.2
   skew inside a partition (80)                68.7                 52.4
   skew across the hierarchy (100)             116.2                104.8
   =========================================== ==================== ====================

The T1 figure is over on 6 of 16 partition and corner pairs (u_port2 31.2, u_port3 22.4, u_port4 26.2 and
u_port5 18.3 ps at SS; u_port0 22.8 and u_port7 19.1 ps at FF), and the hierarchy's worst pair is a T1 flop
of u_port2 late against a flit packer register early. The report also prints each figure with no credit
(hierarchy 113.0 ps).

The scan shift simulation of the routed netlists passed: ``SCAN PASS: csa_port, 2 chains`` (151 s) and
``SCAN PASS: csa_top, 18 chains`` (2,635 s). The floorplan checks (56 at the partition, 38 at the top) and
the clock-switch, latency and four-state simulations passed on this build. ``make handoff`` was not run on
this run.

Sign-off
--------

``signoff run -j 8 signoff/csa_top.toml --record`` on the final database of this run, with port-r6, ended in
**SIGNOFF OPEN csa_top: 28 passed; open: slack** after 70 minutes (23:01 to 00:11 UTC), beside flat timing,
the clock report and the scan shift simulation. Its slack check is open on the four line-locked ``tool:``
rows alone (59 of 63 items pass): ``tm_data`` hold counted from the ideal ``tm_clk`` edge, -305.8 ps at SS,
-261.5 ps at TT and -237.4 ps at FF, and ``tm_credit`` output setup -187.9 ps at SS (top-r6: -280.1, -246.9,
-228.9 and -171.1 ps; the partition's tree of port-r6 moves its registers). Every other check passes: lock,
size, placement, design, structure, grid, crossings, equivalence, bench, coverage, power, parasitics,
electrical, corners, LVS, IR, routing, gatesim, clocks, exceptions, constrained, sdc, RTL, mutants, DRC (no
judged marker on the 231 of 1,152 windows that the deck sampled), levels and goals. The record check wrote
its 16 figures to ``runs/signoff.csv``.

.. table:: Sign-off of top-r6 and top-r7

   ============================== ====================== ======================
   Item                           top-r6 (after its ECO) top-r7
   ============================== ====================== ======================
   setup at SS, fabric-locked     +2.5 ps                +2.1 ps
   hold at FF, fabric-locked      +7.4 ps                +4.7 ps
   hold in scan shift at FF       +1.5 ps                +4.7 ps
   clock slew at TT               not in its record      44.0 ps
   IR drop, VDD and VSS           0.77% and 0.82%        1.05% and 0.95%
   power on the workload run      106.9 mW               105.8 mW
   placed cells                   63,490                 63,019
   ============================== ====================== ======================

``make ir-sum`` adds the two levels: 1.36% on VDD and 1.25% on VSS against 3%.

Open
----

* The T1 flops' distance from their partition's mean (31.2 ps against 15 ps) and the skew across the
  hierarchy (104.8 ps against 100 ps), whose causes the ECO section gives; the next run needs a T1 tree with
  less spread of its own and a chain whose delay scales with the corner as the partition's does, judged on
  both corners at the clock tree stage.
* The four line-locked ``tool:`` rows, unchanged with signoff 1.6d.
* Setup closes by 2.1 ps at SS; the global route's repair reached only +34.0 ps against its 50 ps margin.
