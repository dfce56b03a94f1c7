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
the other, so the derates count. The worst pair is the larger of two cases: a launch register late
against a capture flop early (setup side), and a capture flop late against a launch register early
(hold side).

.. table:: Figures and limits

   ============== ==================================================================== ==========
   Figure         Definition                                                           Limit (ps)
   ============== ==================================================================== ==========
   Worst pair     the larger of launch late and capture late                           100
   Launch late    latest launch register late against earliest capture flop early      100
   Capture late   latest capture flop late against earliest launch register early      100
   Mean offset    mean of the launch registers less mean of the capture flops          none
   Output offset  largest distance of an output register from the partition's mean     10
   T1 offset      largest distance of a T1 flop from the partition's mean              15
   Partition skew the partition's registers, latest late against earliest early        80
   Pin latency    late arrival at the first cell behind each partition clock pin       200
   Pin spread     spread of the mean arrivals at the eight partition pins of one clock 15
   ============== ==================================================================== ==========

The pin figures read ``core_clk`` in fabric-locked mode, ``tm_clk`` in line-locked mode and
``scan_clk`` in scan shift, at the clock buffer behind each pin, so they include the partition's
short wire from its pin.

Results
-------

The figures below come from the release-1.0 run (top-r6-eco on port-r5). A figure marked (over)
exceeds its limit.

.. table:: Worst figures

   ======================== ========== ============= ========== ========
   Figure                   Worst (ps) Where         Limit (ps) Over
   ======================== ========== ============= ========== ========
   Worst pair               95.9       u_port2 at SS 100        0 of 16
   Output offset            19.4       u_port7 at FF 10         16 of 16
   T1 offset                34.9       u_port1 at FF 15         14 of 16
   Partition skew           103.9      u_port5 at SS 80         8 of 16
   ``core_clk`` pin latency 185.7      SS            200        0 of 2
   ``core_clk`` pin spread  2.5        SS            15         0 of 2
   ``tm_clk`` pin latency   184.4      SS            200        0 of 2
   ``tm_clk`` pin spread    2.4        SS            15         0 of 2
   ``scan_clk`` pin latency 214.3      SS            200        1 of 2
   ``scan_clk`` pin spread  4.6        SS            15         0 of 2
   ======================== ========== ============= ========== ========

.. table:: Fabric-locked mode at SS (ps)

   ========= ===== ============= =========== =========== =========== ============ ========== ==============
   Partition Mean  Output offset T1 offset   Mean offset Launch late Capture late Worst pair Partition skew
   ========= ===== ============= =========== =========== =========== ============ ========== ==============
   u_port0   393.9 12.7 (over)   16.8 (over) 13.5        86.3        57.8         86.3       103.7 (over)
   u_port1   393.8 12.8 (over)   14.9        16.4        86.6        52.4         86.6       103.6 (over)
   u_port2   394.9 12.7 (over)   29.9 (over) -11.0       70.3        95.9         95.9       103.8 (over)
   u_port3   394.8 12.8 (over)   19.6 (over) -6.4        65.6        77.8         77.8       103.8 (over)
   u_port4   395.1 12.7 (over)   21.8 (over) -9.5        62.4        79.2         79.2       103.9 (over)
   u_port5   395.1 12.8 (over)   15.0        -9.5        62.8        79.9         79.9       103.9 (over)
   u_port6   392.3 12.8 (over)   27.3 (over) -3.7        69.5        92.5         92.5       103.3 (over)
   u_port7   392.3 12.7 (over)   17.2 (over) 0.7         74.7        68.8         74.7       103.3 (over)
   ========= ===== ============= =========== =========== =========== ============ ========== ==============

.. table:: Fabric-locked mode at FF (ps)

   ========= ===== ============= =========== =========== =========== ============ ========== ==============
   Partition Mean  Output offset T1 offset   Mean offset Launch late Capture late Worst pair Partition skew
   ========= ===== ============= =========== =========== =========== ============ ========== ==============
   u_port0   270.4 19.4 (over)   32.1 (over) 18.7        70.0        33.9         70.0       78.6
   u_port1   270.3 19.4 (over)   34.9 (over) 24.5        73.3        25.5         73.3       78.6
   u_port2   271.0 19.4 (over)   22.8 (over) 7.4         62.0        50.9         62.0       78.8
   u_port3   270.9 19.4 (over)   21.0 (over) 10.3        60.5        41.5         60.5       78.8
   u_port4   271.1 19.4 (over)   22.4 (over) 12.2        62.2        39.2         62.2       78.9
   u_port5   271.1 19.4 (over)   20.9 (over) 10.1        60.7        41.1         60.7       78.9
   u_port6   268.6 19.4 (over)   26.1 (over) 14.2        64.7        45.9         64.7       78.4
   u_port7   268.6 19.4 (over)   28.4 (over) 15.7        66.3        34.6         66.3       78.4
   ========= ===== ============= =========== =========== =========== ============ ========== ==============

Each partition has 84 output registers, 88 launch registers, 43 capture flops and 129 T1 flops.

.. table:: Top clock pin to the partition clock pins (ps)

   ============ ====== ================ =============== ======
   Clock        Corner Shortest latency Longest latency Spread
   ============ ====== ================ =============== ======
   ``core_clk`` SS     182.9            185.7           2.5
   ``core_clk`` FF     129.2            131.8           2.3
   ``tm_clk``   SS     181.8            184.4           2.4
   ``tm_clk``   FF     129.0            131.1           2.0
   ``scan_clk`` SS     209.4            214.3 (over)    4.6
   ``scan_clk`` FF     142.5            145.9           3.2
   ============ ====== ================ =============== ======

Regenerating this page
----------------------

This page is generated by ``tests/clock_report/clock_report.py`` from the flat timing sessions, and
is written again on every run that names it. You regenerate it from the repository's root with:

::

   make flat-timing
   python3 tests/clock_report/clock_report.py --page doc/skew_report.rst --run 'release-1.0 run (top-r6-eco on port-r5)'

The script exits nonzero when any figure is over its limit, and writes the page all the same.
