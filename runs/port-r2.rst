port-r2: csa_port to GDS and its first sign-off run
====================================================

This run takes the partition of run port-r1 from its placement to a GDS, with two changes that the routing of
port-r1 called for, and gives it its first full sign-off run. The clock-tree stage is that of port-r1, rebuilt
from the same placement with the committed balancer, and gave the same latency (508 to 628 ps at SS on
estimated wires).

Cause and fix
-------------

In port-r1 the router's markers sat mostly on M2, the layer that carries the rails and most pin access (4,100
of 11,300 after the first pass), while M4 carried 22% of its tracks. Global routing now keeps half of M2 and
35% of M3 free and only 15% of M4 and M5, which moved the horizontal load up to M4. The rows are filled after
detailed routing, as the kit's stock flow does, and no longer before it.

.. table:: Global route, before and after

   ======= ============== ==============
   Layer   port-r1 usage  port-r2 usage
   ======= ============== ==============
   M2      51.0%          57.3% of 86,000 tracks (66,100 → 49,300 demand)
   M3      63.3%          67.0% (124,900 → 110,400)
   M4      21.7%          28.5% (32,600 → 47,700)
   M5      31.6%          37.0% (46,100 → 60,200)
   ======= ============== ==============

Global routing took 277 s instead of 1,056 s and ended with no overflow. Setup on the routed estimate read
-47.0 ps before repair and -5.9 ps after it (two endpoints); hold at FF needed 238 more buffers.

.. table:: Detailed routing, eight threads

   ========== ======= ======= ======= ======= ======= =======
   Iteration  0       1       2       3       4       5
   ========== ======= ======= ======= ======= ======= =======
   port-r1    11,272  2,525   2,284   612     271     257
   port-r2    9,618   2,105   1,894   311     182     74
   Minutes    22      36      36      25      15      13
   ========== ======= ======= ======= ======= ======= =======

The router stops after six passes (``flow/csa_port/detail.tcl``), so that a route comes out in the time a
session allows, and the 74 markers left are open: shorts, spacing and end-of-line rules on M2 to M4, in two
spots at x = 34 to 36 um (y = 56 to 60 um among the clock gates of the coalescing sums, and y = 96 um).

Extraction and sign-off
-----------------------

On the extracted layout the flow read +57.0 ps of setup at SS and -8.0 ps of hold at FF (two scan paths
between sum registers), and the ``port_clk`` registers at 422 to 528 ps from the ``core_clk`` pin at SS
instead of the 508 to 628 ps that the tree stage estimated. The first sign-off run on this GDS ended in
SIGNOFF FAIL, with these findings:

.. table:: Sign-off findings of port-r2

   ============= ========================================================================================
   Check         Finding
   ============= ========================================================================================
   slack         fabric_locked: -4.6 ps setup at SS, -8.0 ps hold at FF (2 endpoints each); line_locked:
                 -382 ps on ``upd_ready`` into the bypass register, since the input's reference latency
                 counts against the 941 ps bound; scan_shift: -186 ps hold at SS from ``scan_in[1]`` and
                 -133 ps on port-to-core paths, which the flow never repaired in that mode
   clocks        3 clock pins at 72 ps of slew at TT, against 60 ps
   grid, ir, lvs The port test mux was fixed beside the clock switch without its row's orientation, so its
                 supply pins sit on the wrong rails: VDD and VSS are cut off there and short each other
   lvs, routing  11 shorts and the router's 74 markers
   drc           3 markers (M4.S.2, V4.S.1-2-3) at the same spots
   electrical    ``scan_in[0]`` and ``scan_in[1]`` reach logic unbuffered: ``buffer_ports`` skips inputs
                 under case analysis
   gatesim       every test stopped at the first clock edge: the top's record FIFO assertions ran before the
                 first reset in runs that start from random register values
   structure     ``csr_wdata[31:16]`` unread; the widest writable field is 16 bits, now listed with that
                 reason
   crossings     the switch controller's pending flag was not listed; the entry named ``state_q``
   ============= ========================================================================================

Antenna, macros, placement, equivalence, parasitics, power, corners and the constraint checks passed.

Fixes for the next run
----------------------

- The test muxes take the OR gate's orientation when they are fixed beside it.
- Place frees the scan inputs' case analysis while ports are buffered.
- The tree and global-route stages repair hold in scan shift at SS and FF, before the last setup pass.
- The assertions wait for a first reset (a simulation-only change).
- The ``upd_ready`` bound of line-locked mode and the remaining clock slew are open.
- A hold ECO on the routed database (``flow/scripts/eco.tcl``) was tried and is left out of the chain: its
  router pass, given the old wires, reported 365,411 markers at 30% of its first pass on this block instead
  of routing the 11 touched nets.
