port-p4: csa_port at a coalescing depth of 35
=============================================

The package now sets ``COALESCE_DEPTH`` to 35, and this run took the partition through the same flow as
port-p2. Trial syntheses of the RTL of that time, with only the depth changed in the package, gave these counts
(the trial copies are not kept, so the counts cannot be rebuilt from the repository):

==========  ======================  ====================
depth       cells after synthesis   plain flops
==========  ======================  ====================
64          27,263 to 28,456        5,408 to 5,416
35          19,805                  4,229
32          19,311 to 20,055        3,903
==========  ======================  ====================

The spread at 64 and 32 comes from RTL revisions between the runs, not from the flow. The outline was derived
again from the scan netlist (3,169.6 um2 of cells at 60%): a core of 42.12 x 125.55 um in a die of
44.28 x 127.71 um.

Setup repair started from one violating endpoint (-3.5 ps, ``u_evict_queue.count_q``) and ended at
+22.3 ps with a single resized cell. The stage report::

  clock core_clk   wns 51.6 tns 0.0 failing 0
  clock tm_clk     wns 799.1 tns 0.0 failing 0
  clock port_clk   wns 25.6 tns 0.0 failing 0
  cells 20066 area 3208.7 um2 utilization 60.7% slvt 6.9% (limit 25%)

With 35 entries the Match stage no longer sets the clock. The worst path now runs from ``u_rx.beat_valid_q[1]``
to ``u_tc_totals.count_q[31]``: the 32-bit event count, incremented by zero, one or two in one cycle, which
ABC mapped as a chain of 14 OR gates on the carry (846 ps arrival). It is an RTL structure with 25 ps to spare.

Stage times: synthesis 38 s, floorplan 33 s, placement 111 s, views 52 s. ``make ci-place`` passed.

Not run: clock tree, routing, hold and extraction.
