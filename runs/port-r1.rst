port-r1: csa_port from placement to GDS, first full pass
=========================================================

This run takes the partition of the current RTL (the busy-write fixes included) through the clock tree,
global and detailed routing, extraction and the GDS, and writes the views that the top reads. It is the
first run of the stages ``cts``, ``grt``, ``route``, ``final`` and ``views``; the trials that shaped the
clock stage are summarized first, since they decided its form.

Clock tree trials
-----------------

A session with both corners loaded (``define_corners SS FF``) timed early paths with the fast views and late
paths with the slow ones, whatever corner was asked for. The same BUFx12 read 12.6 ps on the launch side and
23.4 ps on the capture side of one hold check at "SS", and ``report_dcalc`` gave 22.2 ps at SS and 13.3 ps
at FF. Hold then read -606.7 ps at SS and -509.0 ps at FF after the tree. Every stage therefore repairs in
sessions of one corner: setup at SS, hold at FF, and setup again at SS with buffer removal off, so that the
last pass keeps the hold buffers.

The tree builder's own latency balancing put 8 to 12 delay buffers on ``core_clk`` ahead of the clock
switch's gate, about 190 ps at SS, because it balances that gate as a leaf and does not see the ``port_clk``
tree behind the switch. ``port_clk`` then reached its registers at 862 to 1,069 ps. With
``-no_insertion_delay`` it reached them at 437 to 665 ps, and the core side at 54 to 186 ps.

The placer had left the port test mux halfway down the block, so the switch's OR2x2 drove 9.6 fF of wire
(55 ps, 80 ps slew) and the mux another 68 ps. The flow now fixes both test muxes beside the switch and puts a
BUFx12 at each mux output, which took the source latency from 130-149 ps to 95-111 ps. The coalescing buffer's
stage gate, whose 579 registers need three levels below it, is hung on the root of ``port_clk``; its branch had
been 110 ps later than the rest.

The rest of the imbalance is removed by ``balance_clock_tree`` (``flow/lib/balance.tcl``), which walks every
register's branch of buffers and clock gates and puts a chain of BUFx2 ahead of the highest tree cell whose
sinks are all early. Its first versions overshot: a BUFx2 takes about 25 ps, not the 16 ps assumed, and a
chain at the root of ``core_clk`` also delayed the switch and so ``port_clk``, which ran away to several
nanoseconds in three rounds. A chain is now placed only where every load below it is balanced, each round
counts a buffer as 26 ps, and a chain that drives a group of registers starts with a BUFx8, since a BUFx2
there gave 103 ps slews.

Clock tree stage
----------------

The stage's balancing inserted 258, 36, 75, 142 and 49 delay buffers in its five rounds (target 556 to 608 ps
of arrival). Hold repair at FF then found 530 endpoints and inserted 789 buffers, most of them on paths between
registers of different branch depth. The stage report at SS::

  cts_tree   design wns -105.3 tns -4831.4   cells 21831 utilization 65.9%
  cts        design wns    9.2 tns     0.0   cells 22638 utilization 67.0% slvt 5.8%

Clock latency from the ``core_clk`` pin at SS, after the stage (``report_clock_latency``)::

  core_clk (core side)  515.7 to 620.1 ps
  port_clk              508.2 to 628.4 ps, of which 93.6 to 108.6 ps ahead of the switch's OR gate

The spread is about 110 ps against the 80 ps target, and the latency is about 620 ps against the specification's 340 ps.
The balancer's rounds stop short because the arrival it reads on a register's clock pin is not the latency that
``report_clock_latency`` prints for the same pin (500 ps against 430 ps in one case), so some branches stay
early. Its chains were then built with ``insert_buffer``; the committed balancer builds them in the database
directly, which takes seconds instead of minutes, and updates the timer after each round. It has not been run
on this partition's database, so a fresh build will give slightly different chains.

Global route
------------

Global routing (M2 to M5, a quarter of each layer's tracks held back) needed extra iterations and ended with no
overflow::

  Layer   Resource   Demand   Usage (%)   Overflow
  M2       129628     66066     50.97%          0
  M3       197203    124882     63.33%          0
  M4       149857     32573     21.74%          0
  M5       145886     46115     31.61%          0

Setup on the routed estimate fell to -60.9 ps (TNS -1,478 ps); repair took it to -2.6 ps, and hold at FF needed
80 more buffers. Cells 22,733, utilization 67.2%, SLVT 5.9%.

Detailed route
--------------

The router's iterations each took 30 to 45 minutes on eight threads, whatever the number of markers left, and
the count levelled off::

  iteration        0       1       2      3      4      5      6      7
  violations   11272    2525    2284    612    271    257    242    202

M3 carries 63% of its tracks and the block is 67% full after the tree and the hold buffers, against 60% at the
start. The rows are filled with decap and filler cells before the router runs, unlike the stock flow, which
fills after it; whether that adds to the residual markers has not been tried. The route was still in its
ninth iteration when the runs were stopped, so the GDS, the views and the sign-off run are not part of
this record.

Open
----

- Latency about 620 ps and skew about 110 ps inside the partition, against 340 ps and 80 ps planned.
- 789 hold buffers and 550 delay buffers raise utilization from 60% to 67%, which slows detailed routing.
- Detailed routing does not converge in reasonable time: 202 markers after eight iterations and more than five hours. The next
  run should cut the fill (routing first, fill after), the hold and delay buffers, or the utilization.
- Not run: detailed route to the end, extraction, GDS, views, sign-off. Hold at FF and the other two modes are
  judged only by the flow's own repair sessions.
