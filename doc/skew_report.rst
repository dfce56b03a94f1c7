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

The figures below come from the top-r4 with port-r5. A figure marked (over) exceeds its limit.

.. table:: Worst figures

   ======================== ========== ============= ========== ========
   Figure                   Worst (ps) Where         Limit (ps) Over
   ======================== ========== ============= ========== ========
   Worst pair               85.6       u_port0 at SS 100        0 of 16
   Output offset            19.4       u_port4 at FF 10         16 of 16
   T1 offset                35.9       u_port0 at FF 15         10 of 16
   Partition skew           103.7      u_port5 at SS 80         8 of 16
   ``core_clk`` pin latency 185.5      SS            200        0 of 2
   ``core_clk`` pin spread  0.8        FF            15         0 of 2
   ``tm_clk`` pin latency   188.2      SS            200        0 of 2
   ``tm_clk`` pin spread    3.9        SS            15         0 of 2
   ``scan_clk`` pin latency 217.3      SS            200        1 of 2
   ``scan_clk`` pin spread  2.7        SS            15         0 of 2
   ======================== ========== ============= ========== ========

.. table:: Fabric-locked mode at SS (ps)

   ========= ===== ============= =========== =========== =========== ============ ========== ==============
   Partition Mean  Output offset T1 offset   Mean offset Launch late Capture late Worst pair Partition skew
   ========= ===== ============= =========== =========== =========== ============ ========== ==============
   u_port0   394.6 12.7 (over)   15.0 (over) 17.2        85.6        50.7         85.6       103.5 (over)
   u_port1   394.7 12.8 (over)   9.5         -2.7        68.8        70.7         70.7       103.5 (over)
   u_port2   394.0 12.8 (over)   11.6        11.5        80.4        55.9         80.4       103.5 (over)
   u_port3   394.0 12.8 (over)   32.6 (over) -9.6        60.6        78.6         78.6       103.5 (over)
   u_port4   394.8 12.7 (over)   13.1        -8.4        62.5        77.6         77.6       103.6 (over)
   u_port5   395.1 12.8 (over)   13.0        -5.9        64.9        73.8         73.8       103.7 (over)
   u_port6   394.7 12.8 (over)   11.0        -0.3        69.2        68.3         69.2       103.6 (over)
   u_port7   394.7 12.8 (over)   8.9         1.7         72.3        67.5         72.3       103.6 (over)
   ========= ===== ============= =========== =========== =========== ============ ========== ==============

.. table:: Fabric-locked mode at FF (ps)

   ========= ===== ============= =========== =========== =========== ============ ========== ==============
   Partition Mean  Output offset T1 offset   Mean offset Launch late Capture late Worst pair Partition skew
   ========= ===== ============= =========== =========== =========== ============ ========== ==============
   u_port0   270.2 19.4 (over)   35.9 (over) 25.8        73.7        23.4         73.7       78.4
   u_port1   270.3 19.4 (over)   27.6 (over) 15.0        64.4        34.3         64.4       78.5
   u_port2   269.6 19.4 (over)   29.9 (over) 19.9        68.3        29.3         68.3       78.4
   u_port3   269.7 19.4 (over)   20.0 (over) 8.5         57.3        41.6         57.3       78.4
   u_port4   270.4 19.4 (over)   19.3 (over) 8.9         58.3        41.3         58.3       78.6
   u_port5   270.6 19.4 (over)   20.0 (over) 9.1         59.1        40.6         59.1       78.6
   u_port6   270.3 19.4 (over)   26.6 (over) 16.7        65.3        33.0         65.3       78.5
   u_port7   270.2 19.4 (over)   27.9 (over) 17.1        66.4        33.1         66.4       78.5
   ========= ===== ============= =========== =========== =========== ============ ========== ==============

Each partition has 84 output registers, 88 launch registers, 43 capture flops and 129 T1 flops.

.. table:: Top clock pin to the partition clock pins (ps)

   ============ ====== ================ =============== ======
   Clock        Corner Shortest latency Longest latency Spread
   ============ ====== ================ =============== ======
   ``core_clk`` SS     184.6            185.5           0.8
   ``core_clk`` FF     130.2            131.1           0.8
   ``tm_clk``   SS     184.2            188.2           3.9
   ``tm_clk``   FF     130.5            133.6           3.0
   ``scan_clk`` SS     214.4            217.3 (over)    2.7
   ``scan_clk`` FF     146.7            148.9           2.1
   ============ ====== ================ =============== ======

Regenerating this page
----------------------

This page is generated by ``tests/clock_report/clock_report.py`` from the flat timing sessions, and
is written again on every run that names it. You regenerate it from the repository's root with:

::

   make flat-timing
   python3 tests/clock_report/clock_report.py --page doc/skew_report.rst --run 'top-r4 with port-r5'

The script exits nonzero when any figure is over its limit, and writes the page all the same.
