top-r4: csa_top on the rebuilt clock tree, routed
==================================================

This run takes the top of top-p8 (RTL of commit ``3eef5b7``, placement unchanged) from the clock-tree stage
to GDS on the routed partition of port-r5, with the flow of commits ``f8fe128`` to ``ceea16e``. It is the
first top routed on the H-tree and on a signed-off partition.

Clock tree
----------

Four changes went into the clock-tree stage (commit ``f8fe128``), each against a miss of top-p8:

* Leaf nets whose registers saw more than 55 ps of slew at SS are split in two halves behind buffers of their
  own, or get a larger clock gate. The AHB bridge's held address registers hung on one BUFx12 over 90 um
  (144.1 ps). The stage split 4 nets and sized up 9 gates.
* Gates whose registers stay more than 10 ps after the balancing target are hung one level higher, from a
  driver up to 60 um away: 12 gates in the first pass, 4 in the second.
* The T1 chains take whole RVT steps only while the flops are a step early, then the best of one SLVT, LVT or
  RVT buffer. The T1 flops of every partition ended within 7.5 ps of its registers (top-p8: four partitions
  16 to 24 ps off).
* Non-leaf clock nets route on M5 to M7 (top-p8 held them to M6 and M7 and its global route did not converge).

.. code-block:: text

   Split 4 slow leaf nets and sized up 9 clock gates
   Lift pass 1: hung 12 late clock gates one level higher
   Lift pass 2: hung 4 late clock gates one level higher
   Round 1 leaves out 620 sinks after 466.6 ps
   Capture flops of u_port1: 129, +3.0 ps from the partition's registers, 4 delay buffers (trim BUFx2_ASAP7_75t_SL)
   Capture flops of u_port7: 129, +7.5 ps from the partition's registers, 4 delay buffers (trim BUFx2_ASAP7_75t_SL)

The lifting moved few gates, since most late gated groups hang below a leaf buffer that sits more than 60 um
away or drive a tree of their own: round 1 of the balancing still left out 620 late sinks (753 in top-p8).
On the placement estimate the top's core_clk registers and SRAM pins lie at 420 to 554 ps against the target
of 453.6 ps, with 345 of 9,764 more than 30 ps late (flit packer 207, crossbar 88, register file 39, banks 11).
The split added one level below the crossbar's queue 7 head gate (``clkbuf_split_3``, 41.5 ps), which is part
of the worst setup path below. The stage used 589 delay buffers (top-p8: 633) and 3,045 hold buffers (2,188),
and ended at -33.8 ps of setup at SS on the estimate (38 endpoints), from the crossbar queues' gated tree at
538 ps into the crossbar's credit registers at 400 ps.

Global route
------------

The first global route of this tree ran without overflow in 2.5 minutes, but the estimate on its routes read
-527.6 ps at SS on 2,249 endpoints. FastRoute had laid nets of 100 to 130 um on M2 and M3 (46 and 36 ohm/um),
detouring them to about twice their span, and left M7 at 0.35% of its tracks. A trial on the same database
found -18.1 ps with resistance-aware layer assignment (``global_route -resistance_aware``), and -485.8 ps with
M2 and M3 reduced to 30 and 40% of their tracks, so the top's routing settings add the flag to every global
route (commit ``334bd7c``).

.. table:: Global route of the top at SS (flow reports)

   ============================ ================ ===================
   Step                         WNS (ps)         TNS (ps)
   ============================ ================ ===================
   routed, before repair        -18.1            -1,078
   slew and setup repair        -7.6             -11.8
   after hold at FF and shift   -7.6             -11.8
   ============================ ================ ===================

Repair put in 483 buffers for slew and 119 for setup, and hold repair 23 at FF and 2 in scan shift. No layer
overflowed (M2 18.7%, M3 20.3%, M6 14.5%, M7 1.4% of the tracks). Routed, the H-tree's 29 nets carry 2,122 um
on M6 and 543 um on M7, 95% of their wire, and 88 um on M2 to M5 where they reach the buffers and the partition
pins (``tests/clock_report/htree_layers.tcl`` on the final database).

Detailed route
--------------

On twelve threads the router reached zero markers in its eighth pass, after 59 minutes.

.. table:: Router markers by pass

   ======= ======= ======= ======= ======= ======= ======= =======
   Pass    0       1       2       3       4       5       6       7
   ======= ======= ======= ======= ======= ======= ======= =======
   top-r4  20,635  2,999   2,255   47      8       4       4       0
   top-r3  20,713  3,301   2,294   64      (stopped after four passes)
   Minutes 15      21      13      6       1       0       0       1
   ======= ======= ======= ======= ======= ======= ======= =======

ECO
---

On the extracted top, setup at SS read -17.8 ps (27 endpoints, TNS -170 ps), from
``u_xbar.gen_queue[7].u_queue.out_data[1]`` into ``u_xbar.credit[2][3]``. The launch clock arrives at 465 ps
behind the queue's head gate and two levels of its own tree (one of them the split buffer), the capture clock
at 341 ps, both with the 5% derates. Sizing resized 93 cells and left the worst path where it was (-17.9 ps,
TNS -56 ps).

Every ECO of this database stopped three minutes into its detailed route with DRT-1231, a scan enable pin
without an access point among the routed wires:

.. table:: ECO attempts on the routed top

   ============================================ =========================== ===========================================
   Attempt                                      Nets to route again         Router
   ============================================ =========================== ===========================================
   test-net slew repair, then sizing            338                         DRT-1231 on ``u_bank0.u_record_fifo.read_pointer[0]``/SE
   sizing, buffering allowed (trial)            338                         DRT-1231, the same pin
   sizing only (the partition's ECO)            300                         DRT-1231, the same pin
   hold at FF only, 7 buffers                   16                          DRT-1231, the same pin
   hold only, unchanged cells held in place     14                          DRT-1231, the same pin
   the same, with 107 nets around it unrouted   14 and 107 (trial)          DRT-1231 on ``u_xbar.u_arbiter.priority_mask[12][7]``/SE
   ============================================ =========================== ===========================================

The top's ECO therefore repairs nothing (commit ``e400fb4``), and the routed database goes to the final
stage as the router left it. It also renames the 26 H-tree nets that shared their buffers' names: sign-off's
Yosys stopped on the first final netlist (``htree_core_clk_level1_0`` declared as a signal and as a cell).

Final stage and sign-off
------------------------

The final stage times the extracted top on the routed partition's views: -17.8 ps of setup at SS
(27 endpoints) and -0.5 ps of hold at FF (2 endpoints), the figures that sign-off then found. Cells 64,087,
utilization 53.2%, SLVT 13.1%.

``signoff run signoff/csa_top.toml -j 6 --record`` on the flow of commit ``ceea16e``, with the routed
partition of port-r5:

.. table:: Sign-off findings of top-r4

   ============= ========================================================================================
   Check         Finding
   ============= ========================================================================================
   slack         fabric-locked: -17.8 ps setup at SS (27 endpoints, the crossbar queues into the credit
                 registers) and -0.5 ps hold at FF (2); line-locked: the same two, and the TM ports from the
                 ideal ``tm_clk`` edge, -175.1 ps on ``tm_credit`` and -263.1 ps of hold on ``tm_data`` (512
                 endpoints); scan shift: -30.7 ps of hold at FF (77 endpoints, the AHB bridge into
                 ``u_regfile.csr_wdata``) and -11.0 ps on three ``ahb_rdata`` outputs
   electrical    4 pins over 320 ps of slew at SS, all on nets held constant in the functional modes
                 (``u_bank2.new_record_valid``'s scan enable 520 ps, the core test mux's select buffer 392 ps)
   ============= ========================================================================================

Routing (no marker), LVS, macros and clocks found nothing. Their only failure was a ``signoff/pending`` row
that this run made obsolete, now removed, as is the rtl row: the RTL comparison of the routed top passes (one
of 34,421 compare points rests on 20,000 random cycles). Design, bench, coverage, size, placement, structure,
crossings, grid, equivalence, parasitics, corners, power, IR, gatesim (24 runs on both netlists), sdc,
constrained and exceptions pass, and so do DRC (no marker on the 231 windows that the deck sampled), levels
and goals. IR reads 0.77% on VDD and 0.80% on VSS against 2.0%, and power 109.9 mW on the workload run. The
run took 62 minutes on six jobs and ended in SIGNOFF FAIL, with slack and electrical open and every other
failure an obsolete row.

With the rows removed and the line-locked TM items keyed one by one, ``signoff run signoff/csa_top.toml
--only slack,electrical`` then found each failing item under a row of its own: the nine slack items (three of
them ``tool:`` rows for the line-locked TM ports) and the nine slew items of electrical, SIGNOFF PARTIAL with
both checks open.

The IR sum of both levels (``make ir-sum``) reads 1.08% on VDD and 1.10% on VSS against 3%. The scan shift
simulation (``make sim-scan``) passed on the partition's routed netlist (2 chains, no mismatch), and on the
routed top with it (18 chains, 43,737 scan flops) it was first stopped by a 40-minute limit at 8,000 of
10,008 shift cycles, while sign-off shared the machine. Run again without the limit, it passed on
all 18 chains in 61 minutes (``scan_shift PASS``, no mismatch).


Checks across the hierarchy
---------------------------

The project's own checks ran on the routed netlists and SPEF of top-r4 and port-r5 (``make flat-timing``,
``tests/clock_report/clock_report.py --page doc/skew_report.rst``).

.. table:: Flat timing, both netlists with every partition's SPEF

   ================ ============ ============ ========== ===========================================================
   Mode, corner     Check        WNS (ps)     Endpoints  Worst path
   ================ ============ ============ ========== ===========================================================
   fabric, SS       setup        -63.3        32         ``u_regfile.csr_wdata`` through a BUFx3 on 65.7 fF (258 ps
                                                         of slew) into ``u_port0``'s CSR hold register
   fabric, FF       hold         -0.5         2          as in sign-off
   line, SS         setup        -63.3        32         as in fabric-locked mode
   line, FF         hold         -0.5         2          as in fabric-locked mode
   scan shift, FF   hold         -15.8        15         the AHB bridge into the register file
   ================ ============ ============ ========== ===========================================================

Sign-off times the partitions by their views and does not see the CSR path's miss: the 456.6 ps wire from the
top's buffer to the partition's first cell falls partly inside the partition. Every TM port meets its 380 ps
budget from the mean register arrival in both functional modes (line-locked: ``tm_credit`` setup +224.1 ps at
SS, ``tm_data`` hold +116.8 ps at SS and +44.7 ps at FF).

.. table:: Clock report of top-r4 with port-r5 (late launch against early capture, with the derates)

   ================================================ ======================== ===========
   Figure                                           top-r4                   Budget
   ================================================ ======================== ===========
   ``core_clk`` pin to the partition pins, SS       185.5 ps, within 0.8 ps  200, 15 ps
   ``tm_clk`` pin to the partition pins, SS         188.2 ps, within 3.9 ps  200, 15 ps
   ``scan_clk`` pin to the partition pins, SS       217.3 ps, within 2.7 ps  200, 15 ps
   insertion from ``core_clk``, SS                  520.4 ps                 600 ps
   insertion from ``tm_clk`` (line-locked), SS      463.2 ps                 600 ps
   output registers to capture flops, SS            at most 85.6 ps          100 ps
   output registers from the partition's mean, SS   12.8 ps                  10 ps
   T1 flops from the partition's mean, SS / FF      32.6 ps / 35.9 ps        15 ps
   skew inside a partition, SS                      103.7 ps                 80 ps
   skew across the hierarchy, SS                    197.5 ps                 100 ps
   ================================================ ======================== ===========

The H-tree now meets its budget on the routed wires (top-p8: 206.5 to 207.7 ps on the placement estimate),
and so does the insertion delay (top-r3: 874.9 ps). The T1 flops, trimmed to within 7.5 ps on the placement
estimate, moved by up to 30 ps once routed, since their chains and leaf nets were estimated on M5 and routed
on M2 to M4. The skew across the hierarchy is the register file's ``csr_wdata`` behind its gated tree and a
split buffer (520.4 ps) against the flit counter.

Open
----

* Setup, hold and the four slew pins above, with the ECO that would repair them on the routed database: a
  detailed route that starts on this database stops on pins without an access point. The next run builds the
  gated trees flat (gates cloned at their clusters, as in the partition) and repairs the test nets at global
  route, ahead of the router.
* The CSR write bus from the register file to the partitions (flat timing -63.3 ps).
* The clock budgets of the hierarchy that the clock report lists as over.
* The line-locked TM ports at the top, as ``tool:`` rows with flat timing standing in.
