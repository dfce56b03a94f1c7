port-r4: csa_port with room around its clock gates
===================================================

This run rebuilds the partition from synthesis on the flow of commit ``771728a`` with the changes that this
record introduces, in a build of its own beside the top's run top-r3, which uses the partition of port-r3.
Its sign-off ran in that build's checkout, where the lock check has no locked limits to compare against (N/A);
the limits file is the same as in the checkout of the other runs.

Cause and fix
-------------

- **Router cluster.** Every marker of port-r2 and port-r3 lay among the coalescing sums' clock gates and the
  roots of their gated trees, packed into 8 by 20 um. The block now keeps two sites free on each side of every
  ``ICGx1``, ``BUFx12`` and ``BUFx8`` of the low-Vt flavour in each legalization (``padded_masters`` in
  ``flow/csa_port/setup.tcl``, applied by ``pad_cells``).
- **Slew.** ``repair_design`` keeps a tenth of the slew and load limits in hand, since four pins of port-r3
  read 327 ps against 320 ps once routed.
- **Global-route repair.** Setup repair on the global route keeps its buffers. A first attempt of this run
  with buffer removal allowed stopped with GRT-0229 (a vertical edge usage of 65535) in the incremental
  reroute, the partition's counterpart of the top's GRT-0228. An attempt with grt margins of 10 and 15 ps
  instead of 5 and 8 put 741 hold buffers on the inputs at FF and ended at -27.0 ps on ``upd_ready`` at global
  route, so the margins stay as in port-r3.

Results
-------

.. table:: Detailed routing, eight threads

   ========== ====== ====== ====== ====== ====== ====== ====== ======
   Pass       0      1      2      3      4      5      6      7
   ========== ====== ====== ====== ====== ====== ====== ====== ======
   port-r3    9,250  2,089  1,712  423    252    200    169    159
   port-r4    8,782  1,846  1,462  146    42     11     11     0
   ========== ====== ====== ====== ====== ====== ====== ====== ======

.. table:: Sign-off of port-r3 and port-r4

   ======================== ============== ==============
   Figure                   port-r3        port-r4
   ======================== ============== ==============
   setup slack, SS (ps)     -1.3           -15.7
   hold slack (ps)          -4.8           -6.3
   router markers           108            0
   shorts                   11             0
   DRC markers              6              0
   pins over slew limit     4              0
   clock pins over 60 ps    0              4 (73.7 ps)
   clock latency (ps)       537            531
   clock skew (ps)          69             77
   IR drop                  0.23%          0.28%
   power (mW)               5.27           5.26
   ======================== ============== ==============

``signoff run signoff/csa_port.toml -j 8 --record`` ended in SIGNOFF FAIL with 19 checks passed; routing,
DRC, LVS and electrical failed only on the rows of ``signoff/pending`` that this run made obsolete (now
removed). Open: setup at SS misses by 15.7 ps on five endpoints from ``upd_ready`` into the eviction queue's
count, scan shift misses hold by 6.3 ps at SS from ``scan_in[1]``, and four clock pins of the coalescing
sums reach 73.7 ps of slew at TT, against 60 ps, where the padded leaf buffers now stand further from their
registers.

The setup miss sat at -21.4 ps on the global route and the repair on the routed estimate did not move it;
the input's 470 ps budget is spent on the way from the pin to the eviction queue, which the padding has
spread. The next run keeps the padding on the clock gates alone and gives the ``upd_ready`` path, and the
two endpoints of hold, an ECO on the routed database.
