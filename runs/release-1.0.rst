Release 1.0: make signoff from a clean checkout
================================================

Release 1.0 rests on one ``make signoff`` in a fresh clone of the repository, with an empty home folder and an
empty build folder. The clone was taken at commit ``8fba99c`` (flow, RTL, constraints and sign-off
configuration) and fast-forwarded to commit ``faaf9c5`` at 14:00, while the top was being routed. That commit
changes only the open items (the mended scan-shift row removed), the run records, the README and one test
script outside the make targets, so no stage input changed and the stages kept their hashes. Every result below
comes from that clone's build folder (signoff 1.6d).

Timeline
--------

.. table:: Stages of the release run (wall-clock seconds; the partition's and the top's stages overlap)

   ======================= ========= =================================================================
   Step                    Seconds   Note
   ======================= ========= =================================================================
   csa_port synth to CTS   370       synthesis 30, floorplan 24, placement 106, clock tree 210
   csa_port tree views     55        the top's floorplan and placement start on them
   csa_port GRT to views   2,693     global route 166, detailed route 1,306, ECO 976, final 98, views 147
   csa_top synth to place  1,107     beside the partition's routing
   csa_port sign-off       1,650     beside the top's clock tree and routing; SIGNOFF PASS
   csa_top CTS             1,921
   csa_top GRT             2,283     +45.4 ps setup on the estimate, no overflow
   csa_top detailed route  3,450     7 passes, 20,752 to 0 markers
   csa_top ECO             450       one threshold-voltage swap (INVx1, LVT to RVT), -0.80 to +1.54 ps
   csa_top final           200       setup +2.5 ps at SS
   csa_top sign-off        4,317     beside the scan shift simulations (2,460 s for both)
   project checks          about 980 floorplan checks, flat timing, clock report, IR sum, simulations
   ======================= ========= =================================================================

The whole run took 16,729 s (4 h 39 min), from 11:46 to 16:25 UTC, and ``make signoff`` ended with exit 2
because the clock report failed.

Reproduction
------------

Each level reproduced its recorded run exactly. The partition's sign-off figures equal those of port-r5
(die 5,694.6 um2, cell area 3,399 um2, setup +5.0 ps, hold +6.2 ps, power 4.389 mW), the top's stages gave the
same figures as top-r6 at every step (global route +45.4 ps, 20,752 markers after the first routing pass, setup
+2.5 ps after extraction), and the ECO stage made the same swap as top-r6-eco.

Verdicts
--------

.. table:: Verdicts of the release run

   ================================ ====================================================================
   Step                             Result
   ================================ ====================================================================
   sign-off, csa_port               SIGNOFF PASS, 27 passed
   sign-off, csa_top                SIGNOFF OPEN, 28 passed, slack open on the four ``tool:`` rows alone
   floorplan check, both levels     PASS
   scan shift simulation            PASS: csa_port 2 chains (74 s), csa_top 18 chains (2,386 s)
   flat timing                      PASS: setup +2.5 ps at SS, hold +6.6 ps at FF, scan shift hold +1.75 ps at FF; TM ports met from the mean register arrival
   clock report                     FAIL on five budgets (see open items)
   IR sum                           PASS: 1.08% (VDD) and 1.13% (VSS) of 3%
   other simulations                PASS: clock switch, latency 10 core cycles (limit 12), four-state with no unknown control output in 3,840 samples
   ================================ ====================================================================

The top's sign-off figures equal those of top-r6-eco in every field of its report but the RTL simulation's
run time: setup +2.5 ps at SS, hold +7.4 ps at FF in both functional modes and +1.5 ps in scan shift, power
106.9 mW, IR drop 0.82%, DRC clean on 231 windows, 63,466 placed cells.

.. code-block:: text

   SIGNOFF PASS csa_port: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   OPEN  slack        59 of 63 items passed, 653 s
   PASS  drc          3 of 3 items passed, 4316 s
   SIGNOFF OPEN csa_top (not signed off): 28 passed; open: slack; not applicable: lock, frozen, antenna, rebuilt, faults

Open items
----------

Every open item is a row of ``signoff/pending``, with the figures of this run:

* Line-locked TM ports at the top, four ``tool:`` rows: sign-off counts the 512 ``tm_data`` inputs and the eight
  ``tm_credit`` outputs from the ideal ``tm_clk`` edge, since ``tm_clk`` reaches registers only inside the
  partitions (hold -280.1 ps at SS, -246.9 ps at TT, -228.9 ps at FF, ``tm_credit`` setup -171.1 ps at SS).
  Flat timing of this run, from the mean arrival of the partitions' ``port_clk`` registers, meets them.
* Clock report (``skew_report``): T1 flops up to 34.9 ps from their partition's mean at FF (15 ps), output
  registers 19.4 ps at FF (10 ps), ``scan_clk`` at the partition pins 214.3 ps at SS (200 ps), skew across the
  hierarchy 122.6 ps at SS (100 ps) and skew inside a partition 103.9 ps at SS (80 ps). The figures equal
  those of top-r6, since the trees are the same.

Not run or not judged
---------------------

* The lock check had nothing to compare in the release checkout (``N/A lock``), since no locked copy lies
  beside it; it passes in the working repository (``signoff lock``: LOCK PASS).
* ``make model`` (the Murphi models) is not part of ``make signoff``.
* ``make signoff`` writes no hand-off views. They were written afterwards in the same checkout by
  ``make handoff`` (25 files, 292 s) from the final databases of this run and read back by
  ``tests/handoff_check`` (14 sessions, no failure, 89 s).
