Skew report
===========

In fabric-locked mode each partition's ``port_clk`` is generated from ``core_clk`` by the
partition's own clock switch, and its egress registers drive ``upd_*`` into the top's T1 capture
flops (``gen_capture[p].u_capture``) in the next core cycle. The two ends hang on different trees,
so the skew between them is measured for every partition on the routed layout. This page is the
per-partition skew report that goes with the hand-off.

Measurement
-----------

The figures come from flat timing of both routed netlists, each read with its own parasitics, so
that every partition copy is timed in place (``make flat-timing``). Clock arrivals are read at every
register's clock pin, counted from the top's clock pin, with the 5% derates of the constraints
(early 0.95, late 1.05), at SS and at FF, and every figure is judged at both corners. A register's
mean arrival lies midway between its early and late arrival. A partition's mean is the average of
the mean arrivals of all its registers, which all take ``core_clk`` in this mode, except the clock
switch's own registers, which run on the raw source clocks.

.. table:: Register groups of each partition

   ================ =============================================================================
   Group            Registers
   ================ =============================================================================
   Output registers egress bypass and crossing FIFO read side (``u_egress``) that drive ``upd_*``
   Launch registers every register that reaches ``upd_*``, the output registers included
   Capture flops    every top register that ``upd_*`` reaches
   T1 flops         every register of that partition's ``gen_capture[p].u_capture``
   ================ =============================================================================

The launch registers also contain the switch control and the reset and status synchronizers that
gate ``upd_valid``. Skew is taken as the late arrival of one register against the early arrival of
the other, so the derates count, less the pessimism on the clock path that the two share (the late
less the early arrival at their last common pin), which the timer also removes from every path's
slack. The worst pair is the larger of two cases: a launch register late against a capture flop
early (setup side), and a capture flop late against a launch register early (hold side).

.. table:: Figures and limits

   ============== ====================================================================================== ==========
   Figure         Definition                                                                             Limit (ps)
   ============== ====================================================================================== ==========
   Worst pair     the larger of launch late and capture late                                             100
   Launch late    launch register late against capture flop early, less their shared pessimism           100
   Capture late   capture flop late against launch register early, less their shared pessimism           100
   Mean offset    mean of the launch registers less mean of the capture flops                            none
   Output offset  largest distance of an output register from the partition's mean                       10
   T1 offset      largest distance of a T1 flop from the partition's mean                                15
   Partition skew the partition's registers, one late against another early, less their shared pessimism 80
   Pin latency    late arrival at the first cell behind each partition clock pin                         200
   Pin spread     spread of the mean arrivals at the eight partition pins of one clock                   15
   ============== ====================================================================================== ==========

The pin figures read ``core_clk`` in fabric-locked mode, ``tm_clk`` in line-locked mode and
``scan_clk`` in scan shift, at the clock buffer behind each pin, so they include the partition's
short wire from its pin.

Results
-------

The figures below come from the run top-r10 with port-r10, commit 68c3e75. A figure marked (over)
exceeds its limit.

.. table:: Worst figures

   ======================== ========== ============= ========== =======
   Figure                   Worst (ps) Where         Limit (ps) Over
   ======================== ========== ============= ========== =======
   Worst pair               62.2       u_port1 at SS 100        0 of 16
   Output offset            4.4        u_port5 at FF 10         0 of 16
   T1 offset                22.5       u_port4 at SS 15         8 of 16
   Partition skew           51.5       u_port6 at SS 80         0 of 16
   ``core_clk`` pin latency 188.8      SS            200        0 of 2
   ``core_clk`` pin spread  3.4        SS            15         0 of 2
   ``tm_clk`` pin latency   186.8      SS            200        0 of 2
   ``tm_clk`` pin spread    2.8        SS            15         0 of 2
   ``scan_clk`` pin latency 187.1      SS            200        0 of 2
   ``scan_clk`` pin spread  2.8        FF            15         0 of 2
   ======================== ========== ============= ========== =======

.. table:: Fabric-locked mode at SS (ps)

   ========= ===== ============= =========== =========== =========== ============ ========== ==============
   Partition Mean  Output offset T1 offset   Mean offset Launch late Capture late Worst pair Partition skew
   ========= ===== ============= =========== =========== =========== ============ ========== ==============
   u_port0   395.3 4.0           21.6 (over) -15.7       30.0        61.3         61.3       51.5
   u_port1   395.3 4.0           21.2 (over) -19.9       21.5        62.2         62.2       51.5
   u_port2   396.1 4.0           19.7 (over) -19.1       22.2        60.7         60.7       51.5
   u_port3   396.1 4.0           15.7 (over) -9.5        36.0        56.4         56.4       51.5
   u_port4   398.8 4.0           22.5 (over) -18.1       24.0        61.0         61.0       51.5
   u_port5   399.3 4.0           17.7 (over) -13.3       28.0        57.8         57.8       51.5
   u_port6   396.9 4.0           4.4         -2.4        41.2        44.2         44.2       51.5
   u_port7   396.8 4.0           18.4 (over) -12.1       32.3        59.1         59.1       51.4
   ========= ===== ============= =========== =========== =========== ============ ========== ==============

.. table:: Fabric-locked mode at FF (ps)

   ========= ===== ============= =========== =========== =========== ============ ========== ==============
   Partition Mean  Output offset T1 offset   Mean offset Launch late Capture late Worst pair Partition skew
   ========= ===== ============= =========== =========== =========== ============ ========== ==============
   u_port0   270.4 4.4           15.3 (over) 9.0         40.8        18.9         40.8       37.4
   u_port1   270.4 4.4           12.1        4.6         33.2        21.5         33.2       37.4
   u_port2   270.8 4.4           8.2         -1.3        27.7        27.4         27.7       37.4
   u_port3   270.8 4.4           11.2        5.5         37.3        24.2         37.3       37.4
   u_port4   272.6 4.4           9.8         0.7         30.2        26.2         30.2       37.4
   u_port5   273.1 4.4           12.1        3.2         32.4        24.8         32.4       37.4
   u_port6   270.9 4.4           14.9        10.5        41.0        16.1         41.0       37.4
   u_port7   270.8 4.4           13.5        9.2         39.6        19.4         39.6       37.4
   ========= ===== ============= =========== =========== =========== ============ ========== ==============

Each partition has 84 output registers, 88 launch registers, 43 capture flops and 129 T1 flops.

.. table:: Top clock pin to the partition clock pins (ps)

   ============ ====== ================ =============== ======
   Clock        Corner Shortest latency Longest latency Spread
   ============ ====== ================ =============== ======
   ``core_clk`` SS     185.3            188.8           3.4
   ``core_clk`` FF     131.9            134.4           2.4
   ``tm_clk``   SS     183.8            186.8           2.8
   ``tm_clk``   FF     130.4            132.7           2.2
   ``scan_clk`` SS     184.3            187.1           2.6
   ``scan_clk`` FF     130.0            133.1           2.8
   ============ ====== ================ =============== ======

Regenerating this page
----------------------

This page is generated by ``tests/clock_report/clock_report.py`` from the flat timing sessions, and
is written again on every run that names it. You regenerate it from the repository's root with:

::

   make flat-timing
   python3 tests/clock_report/clock_report.py --page doc/skew_report.rst --run 'run top-r10 with port-r10, commit 68c3e75'

The script exits nonzero when any figure is over its limit, and writes the page all the same.
