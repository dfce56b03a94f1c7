port-p2: csa_port placement with setup repair
=============================================

Placement now ends with ``repair_timing -setup`` at the slow corner and a second ``detailed_placement``. The
RTL had also changed between the two runs (27,263 cells after synthesis instead of 27,562), so the
figure before the repair is quoted from this run's own log as well as from port-p1.

The repair began from 191 violating endpoints and closed them with 10 resized cells (7 of them Vt swaps) and
one buffer::

  Iter  | Removed | Resized | Inserted | ... |    WNS   |   EnTNS    | Viol
     0* |       0 |       0 |        0 | ... |  -19.751 |     -725.9 |  191
  final |       0 |      10 |        1 | ... |    1.328 |        0.0 |    0

After the second legalization and a fresh estimate the stage report read::

  clock core_clk   wns 68.3 tns 0.0 failing 0
  clock tm_clk     wns 799.7 tns 0.0 failing 0
  clock port_clk   wns 3.5 tns 0.0 failing 0
  cells 27819 area 4368.6 um2 utilization 61.2% slvt 17.8% (limit 25%)

====================  =========  =========  ==============  =========
figure                port-p1    port-p2    port-p2 before  goal
                                            repair
====================  =========  =========  ==============  =========
port_clk WNS (ps)     -55.0      3.5        -19.8           -47
port_clk TNS (ps)     -9069.1    0.0        -725.9
SLVT share            11.7%      17.8%                      25% at most
====================  =========  =========  ==============  =========

The worst path (3.5 ps) is the same Match-stage cycle, now ending on a tag register: ``match_voq_q[1]`` through
a buffer pair, the compare folded into an AO222, the 64-wide OR (OR4, OR5), the allocation select and a
38-way buffer to ``g_tag[42].entry_tag_q[1]``. Five buffers take 280 ps of the 867 ps arrival.

``make ci-place`` passed on this database: every supply pin connected, both grids joined, no constraint
warning and no unconstrained endpoint. Stage times: synthesis 53 s, floorplan 32 s, placement 205 s, check
46 s.

Not run: clock tree, routing, hold and extraction. The margin at placement is small, and the clock tree
(insertion and skew) and real wires will take some of it.
