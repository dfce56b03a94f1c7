top-p6 to top-p8: csa_top on the new RTL and the rebuilt top clock tree
========================================================================

These runs place the top on the RTL of commit ``3eef5b7`` and build its new clock tree on the routed partition of
port-r5, on the outline fixed at RTL freeze (core 473.040 x 236.250 um). They stop at global route, since
the tree does not yet meet its budgets.

Placement, top-p6 and top-p7
----------------------------

top-p6 placed the RTL with the records counter beside the flit packer (commit ``9a9a1bb``). The register file's
path was gone, but the counter itself missed setup at SS by 19.9 ps: ``flit_count_q`` reached
``measure_records[31]`` through 165 ps of wire and a 32-bit ripple add of about 520 ps, since the placer drew
the counter towards the register file that reads it. The RTL then split the count at bit 8 with a registered
carry (commit ``3eef5b7``), and top-p7 placed it: that path was no longer among the worst. Its worst path
(-25.5 ps; -42.7 ps when placed again on port-r5's tree views) ran from the T6 result through the T7
threshold compares into ``u_bank2.new_record_valid``, whose input net had 100 um of wire and 310 ps of slew,
since the placer drew the register towards the flit packer that its ``record_valid`` feeds. The clock-tree
stage now moves every bank's ``new_record_valid`` beside its input logic first (``flow/csa_top/anchor.tcl``).

Clock tree, top-p8
------------------

The H-tree (``flow/csa_top/htree.tcl``) met its budget on the placement estimate: the eight partition pins
of ``core_clk`` at 206.5 to 207.6 ps at SS, and ``tm_clk`` and ``scan_clk`` the same within 1.2 ps. The
partition's routed views put its registers 234.8 ps behind the pin (``flow/scripts/view_latency.tcl``), so
the top balances to 454 ps (466.6 ps with half a step of rounding).

A first attempt aimed 117 ps early: the middle of the views' own clock tree paths counts the clock switch's
registers on the raw clock. With the mean from the routed partition, the balancer still raised its target to
the latest register (657.3 ps) and delayed every branch to it with 893 buffers, and once that register was
left out, it found 8,356 of 8,772 sinks already after the target. Before any balancing the top's registers
sat here (SS, placement estimate):

.. table:: Top registers before balancing (ps)

   =========================== ======================= =======================
   Group                       LVT tree, RVT muxes     SLVT tree and muxes
   =========================== ======================= =======================
   all (9,945 clock pins)      330 to 657, mean 486    254 to 556, mean 410
   crossbar                    445 to 633              376 to 533
   register file               457 to 657              383 to 556
   flit packer                 462 to 587              387 to 496
   T1 capture flops            339 to 421              303 to 369
   =========================== ======================= =======================

The core test mux took 80 ps as an RVT cell, and the builder's tree below it six levels of LVT buffers,
with a clock gate and two more levels on the deep gated groups. The test muxes, gates and tree buffers are
now SLVT, so that the bulk of the top's registers lies before the partitions' mean and delay chains can
bring it there; the deep gated trees of the register file, the crossbar and the flit packer stay up to
90 ps after it, and need fewer levels.

The clock-tree stage with these cells (flow of commit ``0f5edf1``) took 19 minutes. Round 1 of the balancing
left out 753 sinks already after the target, and the two rounds put in 553 delay buffers, 40 more for the T1
flops. Then setup at SS went from -120.5 to -26.0 ps after the tree's repair and -17.8 ps at the end of the
stage (18 endpoints, the AHB bridge's held address into the register file's response), with 1,411 hold
buffers at FF and 777 in scan shift.

.. table:: Clock tree of top-p8 at SS on the placement estimate, against the budgets

   =============================================== ================================ ===================
   Figure                                          top-p8                           budget
   =============================================== ================================ ===================
   ``core_clk`` pin to the partition pins          206.5 to 207.7 ps                200 ps, within 15
   ``tm_clk`` pin to the partition pins            205.1 to 206.3 ps                200 ps, within 15
   ``scan_clk`` pin to the partition pins          236.8 to 237.9 ps (8 delay       200 ps, within 15
                                                   buffers of the scan balance)
   partitions' mean register arrival               453.6 ps
   top registers                                   414 to 540 ps, mean 459;         within 30 ps
                                                   361 of 8,772 outside
   SRAM clock pins                                 -20.5 to +23.4 ps from the mean  within 30 ps
   T1 flops against their partition's mean         5 of 8 within; u_port1 +24.4,    within 15 ps
                                                   u_port7 +21.2, u_port2 -18.2,
                                                   u_port3 -15.8 ps
   latest register (insertion)                     540 ps                           600 ps
   delay buffers                                   633 (top-r3: 1,709)
   hold buffers                                    2,188 (top-r3: 2,541 at FF and
                                                   2,598 in scan shift)
   clock pins over 60 ps of slew (SS estimate)     189, worst 144 ps at the AHB
                                                   bridge's registers
   =============================================== ================================ ===================

The H-tree misses 200 ps by 7.7 ps on the placement estimate (178 to 183 ps on the global-route estimate of
a trial build), the T1 flops of four partitions and 361 top registers on the deep gated trees
miss their windows, and the clock slew is over its limit on the hclk tree and the builder's deepest nets, so
the tree is not routed. The next run gives the deep gated groups (register file, crossbar queues, flit
packer) fewer levels or gates closer to the root, and sizes the T1 chains to the nearest step.

The global route of this database stopped at once with GRT-0229 (a vertical edge usage of 65351 against a
limit of 3,400). Its H-tree nets carried a rule of 0.16 um width on M6 and M7, the first wide width of their
width table, chosen because double width breaks the deck's rule against even multiples of the minimum width
(port-r5). With the same database and the rule's width set back to the minimum in an interactive run, the global
route passed that point. The H-tree now keeps the minimum width at double spacing; it has not yet been
through a clock-tree stage with that rule.

The clock-tree stage was run again on the flow of commit ``2329200``, with the H-tree at minimum width and
double spacing, and gave the same tree and figures. Its global route then passed the point where GRT-0229 had
stopped it, but did not converge: the router repeated its rounds of 50 extra iterations to remove overflow
(178 iterations in 24 minutes) and was stopped. With every one of the 1,983 clock nets held to M6 and M7
(``set_routing_layers -clock M6-M7`` in ``flow/csa_top/route.tcl``), the builder's upper levels and the delay
chains compete there with the buses over the SRAM row; top-r3, with clock nets on M4 to M7, had no overflow.
The next run keeps only the H-tree nets on M6 and M7 and reads the congestion map before anything else.
