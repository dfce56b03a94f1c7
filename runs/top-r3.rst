top-r3: csa_top with the skid buffer, on the partition of port-r3
===================================================================

This run builds the top from synthesis on the RTL of commit ``85b1a86`` (T10 as a skid buffer) and the flow
of commit ``771728a``, with eight copies of the partition of run port-r3: its tree views for the floorplan,
placement, clock tree and routing, and its routed views and GDS for the final stage. The synthesis, floorplan
and placement were made in a trial build of the same sources and taken over unchanged, since their inputs
are the same files.

A first attempt on the RTL before the skid buffer was stopped in its clock-tree stage: after the tree the
flow read -667.7 ps at SS on ``taken`` into the enable of the single flit clock gate, whose 256 registers put
it about 440 ps before them in the tree, and setup repair spent 25 minutes on its first pass.

Clock tree
----------

The partition pins sit 300.0 ps from the ``core_clk`` pin at SS (estimated wires), and the view gives 469.5 ps
from the pin to the partition's registers, so the top's registers were balanced to 865.1 ps with 1,709 delay
buffers (3,381 and 1,042.2 ps on the RTL before the skid buffer, where the flit registers behind one gate set
the target). In scan shift the scan-clock step found the top's 9,902 registers at 892.9 ps and the
partitions' at 717.0 ps (493.7 ps of it inside), and put 69 delay buffers ahead of the partitions'
``scan_clk`` pins. Hold repair then added 2,541 buffers at FF, 1,993 in scan shift at SS and 605 at FF.

.. table:: Clock-tree stage at SS (flow reports, estimated wires)

   ====================== ============ ============ ==========================================================
   Step                   WNS (ps)     TNS (ps)     Worst group
   ====================== ============ ============ ==========================================================
   tree, before repair    -146.2       -18,837      ``fc_ready`` into the skid gates' enables (16)
   setup repair           -115.6       -1,393       ``flit_count_q`` into ``u_regfile.measure_records``
   after hold and shift   -191.2       -1,681       the same 14 endpoints; T7 -29.3, skid gates -9.6
   ====================== ============ ============ ==========================================================

The records counter of the register file adds ``records_sent`` in one cycle across the east end, through a
ripple carry of 32 bits, from flit registers at 987 ps to a counter at 779 ps: 208 ps of the miss is clock
skew between two corners of the east end that the balancer's one round left apart.

Global route
------------

Global routing ended without overflow (M2 to M7 at 8 to 15% of their tracks), but setup repair on the routed
estimate stopped three times with GRT-0228 in its incremental reroute (an edge usage of 65535 against 3300,
at gcells (772, 239) and (741, 50), beside the east partition), first with the partition's layer split,
then with a flat 0.25, then with the clock nets' non-default rules removed. The top's global-route stage now
skips its repairs (``FLOW_GRT_REPAIR=0``), so the top goes to the router on the repairs of its clock-tree
stage, at -133.5 ps (TNS -5,014 ps) on the global-route estimate.

Detailed route
--------------

With M2 half free and M3 a third in global routing, and ten threads, the router left 64 markers after four
passes in 77 minutes (top-r2: 145 after 200 minutes on six threads with a flat 0.25): 31 metal spacing, 18
to be checked again, 7 end-of-line keep-outs, 5 shorts and 3 cut and end-of-line markers, spread over the
north region and the SRAM row.

.. table:: Detailed routing of the top

   ========== ======= ======= ======= =======
   Pass       0       1       2       3
   ========== ======= ======= ======= =======
   top-r2     23,660  4,092   3,178   145
   top-r3     20,713  3,301   2,294   64
   Minutes    23      28      16      9
   ========== ======= ======= ======= =======

Final stage and sign-off
------------------------

The final stage times the extracted top on the routed partition's views and reads the SPEF again after the
SDC: -64.2 ps of setup at SS (139 endpoints) and -0.7 ps of hold at FF, the same worst paths that sign-off
then found. The top's tree reaches the partition pins at 236 ps and its latest sink (an SRAM read clock) at
843 ps from ``core_clk`` at SS, so the top's registers stand well over the 600 ps insertion target. Cells
69,138, utilization 53.5%, SLVT 12.5%.

``signoff run signoff/csa_top.toml -j 8 --record`` on the sources of commit ``771728a`` with the routed
partition of port-r3:

.. table:: Sign-off findings of top-r3

   ============= ========================================================================================
   Check         Finding
   ============= ========================================================================================
   slack         fabric-locked: -64.2 ps setup at SS on 169 endpoints (the records counter, T7 thresholds
                 into ``new_record_valid``, crossbar merge sums) and -0.7 ps hold at FF; line-locked: the TM
                 ports -486 ps on ``tm_credit`` and -532 ps of hold on ``tm_data``; scan shift: -65.1 ps of
                 hold at SS from ``scan_in[6]`` into a partition's scan input, -23.6 ps at FF from the AHB
                 bridge into the register file
   electrical    126 pins over the slew limit at SS (worst the core test mux's select, 593 ps) and 3 nets
                 over their load limit, since the top's global-route stage ran no repair
   clocks        8 hclk register pins of the AHB bridge at 66.4 ps of slew at TT, against 60 ps
   macros        the tree views' LEF, with which the layout was made, obstructs M1 to M5 differently from
                 the routed partition's LEF
   lvs           5 shorts: three at router markers, and two top wires into u_port7 and u_port4 where the
                 tree views' LEF left the routed partition's metal open
   routing       sign-off's checker finds spacing, end-of-line, cut and short markers at the router's spots
   rtl           1,193 register next states, 32 outputs and 128 SRAM inputs compare unequal, since
                 synthesis renames the crossbar's arrays and the flit registers
   ============= ========================================================================================

Gate-level simulation now passes all 24 runs on both netlists from random and all-ones starts (the testbench
fix of commit ``77e002b``), and the constraint checks sdc, constrained and exceptions pass, as do design,
bench, coverage, size, placement, structure, equivalence, grid, parasitics, corners, crossings and power.

In line-locked mode no register of the top takes ``tm_clk``: the TM buses go straight to the partitions. The
port budgets then count from the ideal ``tm_clk`` edge, so the partitions' own 270 ps from their ``tm_clk``
pin to their registers and the top's 300 ps trunk are charged against the 380 ps budgets, and the TM ports
miss by about that much. Flat timing, where the partitions' registers are the top's own, lists no TM-port
path among its worst in that mode; whether its sessions apply the top's TM port delays there has not been
checked.

The run ended in SIGNOFF FAIL with 15 checks passed, and gatesim, sdc, constrained, exceptions, goals and
record failing only on rows of ``signoff/pending`` that the run made obsolete (now removed). DRC found 4
markers on the 231 windows that its deck sampled, IR read 0.93% on VDD and 0.98% on VSS against 2.0%, and
power 129.0 mW. The levels check stays open while the partition does not pass. The scan shift simulation
passes on the routed top with the routed partition (18 chains), and the IR sum of both levels reads 1.16%
per rail against 3%.

Checks across the hierarchy
---------------------------

The project's own checks ran on the routed netlists and SPEF of top-r3 and port-r3 (``make flat-timing``,
``make clock-report``, ``make ir-sum``, ``tests/scan_shift``):

.. table:: Flat timing, both netlists with every partition's SPEF

   ================ ============ ============ ========== ===========================================================
   Mode, corner     Check        WNS (ps)     Endpoints  Worst path
   ================ ============ ============ ========== ===========================================================
   fabric, SS       setup        -64.2        174        ``flit_count_q`` into the records counter, as in sign-off
   fabric, FF       hold         -49.1        291        a partition's bypass register into the top's capture flop
   line, SS         setup        -64.2        166        ``flit_count_q`` into the records counter
   line, FF         setup        +296.5       0
   scan shift, SS   setup, hold  met
   scan shift, FF   hold         -16.8        166        the AHB read data at the ports
   ================ ============ ============ ========== ===========================================================

Flat timing finds what the hierarchical sign-off cannot: the partitions' output registers reach the top's
capture flops 49 ps too early at FF, since the top was balanced to the latency of the partition's tree views
and not of its routed layout. Its first line-locked run read -647.8 ps at SS from the top's ``upd_ready``
registers into the partitions' port side, a crossing that the partition's own SDC bounds from its
``upd_ready`` port to ``port_clk``: the flat session had turned neither the ``-from`` on the partition's pin
into ``-through`` nor ``port_clk`` into the copy's own clock, so the bound matched nothing. With both
(``tests/flat_timing/flat_constraints.tcl``), line-locked mode reads the records counter's -64.2 ps at SS
and meets setup at FF; the table gives that second run.

::

   insertion from core_clk: 10905 registers, 766.1 to 874.9 (latest u_port7/u_clk_switch.core_enable_q; limit 600)
   insertion from tm_clk: 32800 registers, 276.2 to 831.4 (latest u_port0/u_coalesce.g_sum[7].entry_sum_q[3]; limit 600)
   output to capture skew: 141.3 ps at u_port3 at SS (limit 100; 8 of 16 over)
   skew across the hierarchy: 195.8 ps at SS (limit 100; 2 of 2 over)
   skew within a partition: 140.0 ps at u_port6 at SS (limit 80; 8 of 16 over)

The clock report (line-locked mode at SS, the worst) misses every clock target: 875 ps of insertion delay
against 600 ps, 141 ps between a partition's output registers and the top's capture flops against 100 ps,
and 140 ps inside a partition against 80 ps. The IR sum reads 1.156% on VDD and 1.160% on VSS against 3%
(pass), and the scan shift simulation passes through all 18 chains.

Next
----

- Register ``records_sent`` beside the register file, or balance the east end, for the records counter.
- Route the top on the partition's abstracts that now obstruct the whole outline on M1 to M5 in both views.
- Repair the top on the global route again, without buffer removal. Run on this run's clock-tree database,
  the stage then completed without GRT-0228 and reached -117.5 ps (TNS -1,390 ps) from -133.5 ps (TNS
  -5,014 ps); one trial is no proof of the cause.
- A top trunk of its own toward the partition row, so that the top's registers can sit nearer 600 ps.
- Time the TM ports of line-locked mode by flat timing, and the hclk tree's slew at TT.
