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

The figures below come from the run top-r7-eco with port-r6, flow of commit 75ab7f9. A figure marked
(over) exceeds its limit.

.. table:: Worst figures

   ======================== ========== ============= ========== ========
   Figure                   Worst (ps) Where         Limit (ps) Over
   ======================== ========== ============= ========== ========
   Worst pair               63.2       u_port4 at SS 100        0 of 16
   Output offset            7.3        u_port4 at FF 10         0 of 16
   T1 offset                31.2       u_port2 at SS 15         10 of 16
   Partition skew           52.4       u_port6 at SS 80         0 of 16
   ``core_clk`` pin latency 188.1      SS            200        0 of 2
   ``core_clk`` pin spread  2.9        SS            15         0 of 2
   ``tm_clk`` pin latency   183.4      SS            200        0 of 2
   ``tm_clk`` pin spread    0.7        FF            15         0 of 2
   ``scan_clk`` pin latency 188.2      SS            200        0 of 2
   ``scan_clk`` pin spread  3.2        SS            15         0 of 2
   ======================== ========== ============= ========== ========

.. table:: Fabric-locked mode at SS (ps)

   ========= ===== ============= =========== =========== =========== ============ ========== ==============
   Partition Mean  Output offset T1 offset   Mean offset Launch late Capture late Worst pair Partition skew
   ========= ===== ============= =========== =========== =========== ============ ========== ==============
   u_port0   394.8 5.5           23.5 (over) -17.7       29.5        62.4         62.4       52.3
   u_port1   394.7 5.5           19.9 (over) -19.2       24.8        60.7         60.7       52.4
   u_port2   395.4 5.5           31.2 (over) -22.1       20.3        62.1         62.1       52.3
   u_port3   395.3 5.5           22.4 (over) -16.4       32.0        62.8         62.8       52.4
   u_port4   398.2 5.5           26.2 (over) -21.7       22.5        63.2         63.2       52.3
   u_port5   398.1 5.5           18.3 (over) -8.4        33.6        47.8         47.8       52.4
   u_port6   395.3 5.5           15.2 (over) -15.2       31.8        54.9         54.9       52.4
   u_port7   395.4 5.5           15.2 (over) -9.4        35.5        54.4         54.4       52.3
   ========= ===== ============= =========== =========== =========== ============ ========== ==============

.. table:: Fabric-locked mode at FF (ps)

   ========= ===== ============= =========== =========== =========== ============ ========== ==============
   Partition Mean  Output offset T1 offset   Mean offset Launch late Capture late Worst pair Partition skew
   ========= ===== ============= =========== =========== =========== ============ ========== ==============
   u_port0   270.6 7.3           16.0 (over) 9.8         42.7        19.8         42.7       39.4
   u_port1   270.5 7.3           12.4        4.7         35.2        23.6         35.2       39.4
   u_port2   271.1 7.3           6.8         -1.9        28.0        29.5         29.5       39.4
   u_port3   271.0 7.3           7.6         1.3         35.4        30.8         35.4       39.4
   u_port4   272.8 7.3           7.5         -0.4        30.6        28.8         30.6       39.4
   u_port5   272.7 7.3           12.2        6.9         37.0        21.1         37.0       39.4
   u_port6   270.4 7.3           10.9        5.9         38.8        21.8         38.8       39.4
   u_port7   270.4 7.3           15.2 (over) 11.1        42.2        19.1         42.2       39.4
   ========= ===== ============= =========== =========== =========== ============ ========== ==============

Each partition has 84 output registers, 88 launch registers, 43 capture flops and 129 T1 flops.

.. table:: Top clock pin to the partition clock pins (ps)

   ============ ====== ================ =============== ======
   Clock        Corner Shortest latency Longest latency Spread
   ============ ====== ================ =============== ======
   ``core_clk`` SS     185.1            188.1           2.9
   ``core_clk`` FF     131.5            133.9           2.2
   ``tm_clk``   SS     182.7            183.4           0.6
   ``tm_clk``   FF     129.2            130.0           0.7
   ``scan_clk`` SS     184.8            188.2           3.2
   ``scan_clk`` FF     131.1            133.4           2.2
   ============ ====== ================ =============== ======

Regenerating this page
----------------------

This page is generated by ``tests/clock_report/clock_report.py`` from the flat timing sessions, and
is written again on every run that names it. You regenerate it from the repository's root with:

::

   make flat-timing
   python3 tests/clock_report/clock_report.py --page doc/skew_report.rst --run 'run top-r7-eco with port-r6, flow of commit 75ab7f9'

The script exits nonzero when any figure is over its limit, and writes the page all the same.
