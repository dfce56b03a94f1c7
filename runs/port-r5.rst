port-r5: csa_port with a rebuilt clock tree
===========================================

This run rebuilds the partition from synthesis with the clock tree that the specification's Clock trees section gives, on the
outline fixed at RTL freeze. Its flow is that of commit ``efd58cd`` with the changes that this record
introduces, committed with it. Three routes were made before the one that this record signs off; each one
found a fault that the next fixed, and the trials of the tree ran on copies of the placed database.

Cause and fix
-------------

- **Clock tree.** In port-r4 the registers sat 470 to 530 ps behind the clock pin. Each of the 107 clock gates
  had a tree of its own below the ``port_clk`` tree, the coalescing stage's 579 registers three levels deep,
  and the balancer added four BUFx2 to the ungated branches to match them. The tree builder had also buffered
  ``core_clk`` by two levels ahead of the clock switch. Now every gate is cloned for each cluster of at most
  24 of its registers within 20 um (206 clones), the ungated registers hang on leaf buffers in clusters of
  the same size, and the tree builder builds only the distribution from each trunk to these gates and leaf
  buffers (``-clk_nets``). The switch, the test muxes, the trunks, gates and leaf buffers are SLVT. The core
  side gets one chain of four BUFx2 at its trunk to reach the ``port_clk`` mean, and the output leaf buffers
  are sized to it.
- **Clock wire estimate.** Placement-stage sessions now estimate clock wires on M5, as the tree is built. With
  the platform's figure the repairs after the tree saw the registers 20 ps later and put 706 hold buffers in
  at FF; with M5, 316.
- **Pin buffers.** Sign-off's electrical check failed on ``core_clk`` and ``tm_clk`` driving logic with no
  buffer, once the builder no longer buffered them; an SLVT BUFx6f now stands behind each pin.
- **Wide distribution.** Double width on M4 and M5 left six router markers (the rule that M4 shapes stay
  rectangles) and 41 + 4 DRC markers (no even multiple of the minimum width on M4 and M5 jogs). The
  distribution nets now use 0.12 um on M5, the first wide width of its width table, at double spacing.
- **Margins.** The first signed-off route missed setup by 4.9 ps and hold by 4.2 ps inside the coalescing
  buffer; the global route's repair now keeps 8 ps of setup and 12 ps of hold margin, and 16 ps in scan shift.
- **ECO.** The routed database now passes through an ECO stage (``flow/scripts/eco.sh``) that repairs setup
  at SS and hold at FF on extracted wires. Setup repair sizes and swaps cells in place, and a swap of
  threshold voltage needs no routing. Here it swapped one cell and lifted setup from -0.7 to +5.1 ps. Buffers
  inserted by an ECO are still routed by ``detailed_route`` on the whole block, which on this block reported
  336,304 markers at 30% of its first pass with four nets unrouted, so an ECO that must insert buffers is not
  yet usable.

Results
-------

.. table:: Clock tree at SS on the extracted routed block (fabric-locked; line-locked for the tm_clk source)

   =========================================== ============ ============
   Figure                                      port-r4      port-r5
   =========================================== ============ ============
   register latency, min to max (ps)           463 to 608   220 to 266
   register latency, mean (ps)                 about 530    247
   spread of the ``port_clk`` registers (ps)   145          46
   ``port_clk`` from ``tm_clk`` (ps)                        234 to 281
   output registers against the mean (ps)                   -4 to +12
   delay buffers                                            5
   clock gates                                 107          315
   =========================================== ============ ============

At FF the registers sit at 142 to 177 ps. Hold buffers: 316 at FF and 77 in scan shift after the tree, and
74 at FF and 424 in scan shift on the global route.

.. table:: Detailed routing, eight threads

   ========== ====== ====== ====== ====== ====== ====== ====== ======
   Pass       0      1      2      3      4      5      6      7
   ========== ====== ====== ====== ====== ====== ====== ====== ======
   port-r4    8,782  1,846  1,462  146    42     11     11     0
   port-r5    7,029  1,082  775    17     0
   ========== ====== ====== ====== ====== ====== ====== ====== ======

The route took 18 minutes against about 100 for port-r4.

The bypass registers sit 1 to 4 ps before the ``port_clk`` mean, and the core side's egress registers 5 to
12 ps after it, so the core side misses the 10 ps window by up to 2 ps: its output leaf buffers were sized
on placement estimates.

Sign-off
--------

``signoff run signoff/csa_port.toml -j 8 --record`` on this build ended in **SIGNOFF PASS csa_port: 27
passed**; frozen, macros, antenna, rebuilt, levels and faults have nothing to judge at this level, and the
record check wrote its figures to ``runs/signoff.csv``. The earlier sign-off runs of this run's routes failed
as the fixes above describe: the first (no pin buffers, double width on M4) on routing, DRC, electrical and
slack (-4.9 ps setup, -4.2 ps hold), the second (no ECO) on slack alone (-0.7 ps setup, three endpoints), and
two runs of the first ECO on the four nets that it left open and on the router patches that extraction had
dropped from its database.

.. table:: Sign-off figures of port-r4 and port-r5

   ======================== ============== ==============
   Figure                   port-r4        port-r5
   ======================== ============== ==============
   setup slack, SS (ps)     -15.7          +5.0
   hold slack (ps)          -6.3           +6.2
   clock latency (ps)       531            240
   clock slew, TT (ps)      73.7           59.5
   skew at the ports (ps)                  24.0
   router markers           0              0
   DRC markers              0              0
   IR drop                  0.28%          0.31%
   power (mW)               5.26           4.39
   cells placed             22,728         21,477
   utilization              66.3%          64.4%
   ======================== ============== ==============

Sign-off's clock skew figure reads 216 ps, since it counts the clock switch's own registers on the raw
clocks (22 ps) with the rest; its clocks check passes.
