top-r5: csa_top with flat gated trees and the scan clock balanced per branch
===========================================================================

This run takes the top of top-p8 (RTL of commit ``3eef5b7``, placement unchanged) from the clock-tree stage
to GDS on the routed partition of port-r5, with the flow of commits ``b9395ae`` to ``a6cb9ea``. It
follows top-r4, whose gated trees, scan clock and test nets left it at -17.8 ps of setup, -30.7 ps of scan
shift hold and four slew pins.

Clock tree
----------

top-r4 let the tree builder put a tree below each clock gate of more than 16 registers: the crossbar
queues' head registers, spread over 136 um, sat two levels below their gate at up to 546 ps and the register
file's write data at 554 ps, against a balancing target of 454 ps. The clock-tree stage now builds the top as
the partition is built (commit ``b9395ae``):

* Each clock gate is cloned once for each cluster of at most 24 registers within 20 um, and the ungated
  registers hang on leaf buffers in the same clusters, so every register sits one cell below the builder's
  leaves and no gate drives a tree. The core side took 86 clones of 212 gates and 293 leaf buffers.
* A slow leaf net is split by a clone of its driver, fed from the same net, where top-r4 added a buffer level
  below it (one of them was on the worst setup path of top-r4). The stage split 39 nets, mostly 21 to 24
  registers on one clone at 55 to 63 ps of slew.
* In scan shift each test mux's scan leg and each partition pin is delayed to the latest branch. The hclk
  side's 141 registers sat at 333.1 ps against 474.0 ps for the core side, and got five delay buffers;
  top-r4 had delayed both muxes alike and left the AHB bridge's paths into the register file to hold repair.
* The CSR write bus gets a BUFx4f at each of the eight partitions' 39 pins (312 buffers), since one BUFx3
  drove all eight partitions in top-r4 and flat timing missed setup behind it.

.. code-block:: text

   Clustered the sinks of u_core_test_mux_u_mux: 212 gates with 86 clones, 5240 registers on 293 leaf buffers
   Split 39 slow leaf nets
   Lift pass 1: hung 0 late clock gates one level higher
   Round 1 leaves out 397 sinks after 466.6 ps
   Capture flops of u_port6: 129, +8.3 ps from the partition's registers, 4 delay buffers (trim none)
   Scan shift: 141 registers behind u_hclk_test_mux.u_mux at 333.1 ps
   Scan shift: 5 delay buffers ahead of u_hclk_test_mux.u_mux

On the placement estimate the top's ``core_clk`` registers now lie at 440 to 491 ps (top-r4: 420 to 554 ps),
13 of them more than 30 ps after the target, all in the flit packer (top-r4: 345).

.. table:: Clock-tree stage on the placement estimate at SS (flow reports)

   ======================================== ============== ==============
   Figure                                   top-r4         top-r5
   ======================================== ============== ==============
   setup after the tree, before repair      -140.2 ps      -114.3 ps
   setup after the first setup repair       -37.7 ps       -0.2 ps
   setup at the end of the stage            -33.8 ps       +8.3 ps
   delay buffers ahead of the T1 trims      589            208
   hold buffers at FF                       1,455          833
   hold buffers in scan shift, SS and FF    188 and 1,402  13 and 345
   ======================================== ============== ==============

Global route
------------

The global route ran without overflow. Its repair lifts the case analysis of ``scan_mode``, ``scan_en`` and
``scan_in*`` and repeats wires over 120 um (commit ``b9395ae``): it found 243 slew violations and 768 long
wires and put in 1,047 buffers, then 271 for setup. Hold repair added 516 buffers at FF and 250 in scan
shift at FF. The stage ended at +15.0 ps of setup at SS on its estimate (top-r4: -7.6 ps).

Detailed route
--------------

On twelve threads the router reached zero markers in its fifth pass, after 53 minutes (top-r4: eight passes,
59 minutes), with a peak of 24.5 GB.

.. table:: Router markers by pass

   ======= ======= ======= ======= ======= =======
   Pass    0       1       2       3       4
   ======= ======= ======= ======= ======= =======
   top-r5  19,701  2,558   1,948   30      0
   top-r4  20,635  2,999   2,255   47      8
   Minutes 17      20      8       4       1
   ======= ======= ======= ======= ======= =======

Routed and extracted, setup at SS read -25.3 ps on 112 endpoints (TNS -1,096 ps), 40 ps below the global
route's estimate. The worst paths run from the banks' ``new_record_valid`` registers, which the flow anchors
beside their input logic, to their SRAMs' write data, through weak drivers on long routed wires (an OA211x2
on 22.5 fF at 185 ps of slew), and capture at the SRAM clock pin about 20 ps before the registers. Four signal
pins read up to 338 ps of slew. Hold at FF read +35.6 ps.

ECO
---

The ECO stage of this run repaired nothing, as in top-r4, and the routed database went to the final stage
unchanged. An ECO of the routed top with slew and setup repair (commit ``f8e1a5f``) was tried afterwards: it
put in 26 buffers for slew and long wires, resized 40 cells and cloned one, and reached +5.4 ps of setup at SS
on the extracted wires, with 169 nets to route again. Its detailed route stopped once with DRT-1231 (the scan
enable pin of ``u_bank7.operand_delta[18]``, a cell that no repair touched), and the router's second attempt
with that cell's nets unrouted ran its ten passes and stopped at 779 markers, unchanged over the last six
passes. The stage also failed on the logged error line of its first attempt. A first try of the same ECO was
killed by the kernel for memory, since it ran beside this run's sign-off and flat timing (the router alone
held 25 GB). The top's ECO skips its repairs again (commit ``71d74ea``), and the ECO stage and final stage
were run once more with it, which rebuilt the same final netlist.

A trial of the router's retry on the routed top-r4 (7 hold buffers, 14 nets) met DRT-1231 first on
``u_bank0.u_record_fifo.read_pointer[0]`` and then, after that cell's nets were unrouted, on
``u_xbar.u_arbiter.priority_mask[12][7]``, as top-r4's own attempts had, and was stopped for memory before its
third attempt ended.

Sign-off
--------

``signoff run signoff/csa_top.toml -j 4`` on the final database of this run, with the routed partition of
port-r5, ended in SIGNOFF FAIL after 117 minutes (it shared the machine with the ECO trial, flat timing and
the scan shift simulation). The run was not recorded with ``--record``, so its record check compares against
top-r4's figures in ``runs/signoff.csv`` and fails on three of them (hold slack, power and excepted
endpoints).

.. table:: Sign-off findings of top-r5

   ============= ========================================================================================
   Check         Finding
   ============= ========================================================================================
   slack         setup at SS in both functional modes: -25.3 ps on 112 endpoints (the banks'
                 ``new_record_valid`` registers into their SRAMs' write data); scan shift hold at FF: -19.2 ps
                 on 95 endpoints (the AHB bridge's held write data into ``u_regfile.csr_wdata``); the
                 line-locked TM ports from the ideal ``tm_clk`` edge (``tool:`` rows). Hold in both
                 functional modes at every corner and the scan outputs pass, so their top-r4 rows are
                 obsolete and removed.
   electrical    4 signal pins over 320 ps of slew at SS only, at most 337.8 ps; the four test-net pins of
                 top-r4 (up to 520 ps) pass
   record        three figures differ from top-r4's recorded ones (the run was not recorded)
   ============= ========================================================================================

Every other check passes: design, bench, coverage, mutants, gatesim (24 runs), size, structure, crossings,
equivalence, the RTL comparison of the routed top, placement, grid, IR (0.77% on VDD and 0.84% on VSS against
2.0%), power (106.9 mW on the workload run), parasitics, corners, macros, clocks (clock-pin slew 45.6 ps at TT
against 60 ps, port registers within 20.7 ps of their mean at SS against 47.05 ps), sdc, constrained,
exceptions, routing, DRC (no marker in the judged rules on the 231 of 1,152 windows that the deck sampled), LVS,
levels and goals.

With the two obsolete rows removed and the others rewritten from this run, ``signoff run
signoff/csa_top.toml --only slack,electrical`` on the same database found each failing item under a row of its
own (SIGNOFF PARTIAL, slack and electrical open).

The scan shift simulation (``tests/scan_shift/scan_shift.py`` on the final netlists of top-r5 and port-r5)
passed on all 18 chains in 69 minutes. The IR sum of both levels (``make ir-sum``) reads 1.08% on VDD and
1.15% on VSS against 3%.

Checks across the hierarchy
---------------------------

The project's own checks ran on the routed netlists and SPEF of top-r5 and port-r5 (``make flat-timing``,
then ``tests/clock_report/clock_report.py --page doc/skew_report.rst``).

.. table:: Flat timing, both netlists with every partition's SPEF

   ================ ============ ============ ========== ===========================================================
   Mode, corner     Check        WNS (ps)     Endpoints  Worst path
   ================ ============ ============ ========== ===========================================================
   fabric, SS       setup        -25.3        112        as in sign-off
   fabric, FF       hold         +4.6         0
   line, SS         setup        -25.3        112        as in fabric-locked mode
   line, FF         hold         +4.6         0
   scan shift, SS   setup        +472.4       0
   scan shift, FF   hold         -12.1        1          the AHB bridge's ``request_level`` into its synchronizer's
                                                         first stage
   ================ ============ ============ ========== ===========================================================

The CSR write bus, -63.3 ps in top-r4, meets: the worst path across a partition edge is +79.5 ps at SS. Every
TM port meets its 380 ps budget from the mean register arrival in both functional modes (line-locked:
``tm_credit`` setup +224.2 ps at SS, ``tm_data`` hold +81.6 ps at SS and +32.2 ps at FF). In scan shift the
AHB bridge's paths into the register file read +1.0 ps at FF in flat timing and -19.2 ps in sign-off.

.. table:: Clock report of top-r5 with port-r5 (late launch against early capture, with the derates)

   ================================================ ======================== ======================== ===========
   Figure                                           top-r4                   top-r5                   Budget
   ================================================ ======================== ======================== ===========
   ``core_clk`` pin to the partition pins, SS       185.5 ps, within 0.8 ps  185.3 ps, within 2.5 ps  200, 15 ps
   ``tm_clk`` pin to the partition pins, SS         188.2 ps, within 3.9 ps  185.5 ps, within 2.3 ps  200, 15 ps
   ``scan_clk`` pin to the partition pins, SS       217.3 ps, within 2.7 ps  214.0 ps, within 4.6 ps  200, 15 ps
   insertion from ``core_clk``, SS                  520.4 ps                 465.9 ps                 600 ps
   insertion from ``tm_clk`` (line-locked), SS      463.2 ps                 460.2 ps                 600 ps
   output registers to capture flops, SS            at most 85.6 ps          at most 96.9 ps          100 ps
   output registers from the partition's mean       12.8 ps (SS)             12.8 ps SS, 19.4 ps FF   10 ps
   T1 flops from the partition's mean               32.6 ps SS, 35.9 ps FF   30.7 ps SS, 35.0 ps FF   15 ps
   skew inside a partition, SS                      103.7 ps                 103.8 ps                 80 ps
   skew across the hierarchy, SS                    197.5 ps                 126.3 ps                 100 ps
   ================================================ ======================== ======================== ===========

The top's registers no longer set the hierarchy's skew from behind gated trees: its latest register is now
a bank register at 465.9 ps, against a partition's receive counter. The T1 flops, within 8.3 ps of their
targets on the placement estimate, again moved by up to 30 ps once routed, and the output-register and
in-partition figures belong to the partition of port-r5, which this run did not change.

Open
----

* Setup at SS (-25.3 ps) from the banks' ``new_record_valid`` registers into their SRAMs, 40 ps worse routed
  than on the global route's estimate; the repair must come before the router, since the top's ECO routes
  do not converge. The anchoring of these registers beside their input logic, and the SRAM clock arriving
  about 20 ps before the registers, are the places to look.
* Scan shift hold at FF (-19.2 ps in sign-off, -12.1 ps in flat timing) between the hclk and core sides.
* Four signal pins up to 337.8 ps of slew at SS.
* The clock budgets that the clock report lists as over, and the line-locked TM ports as ``tool:`` rows.
