signoff-clean-1: make signoff from a clean checkout of commit 75ab7f9
=====================================================================

``make signoff`` ran in a fresh clone on an empty build folder, on this machine with the thread counts that
the flow pins (eight for the partition's router, twelve for the top's). The clone was made from commit
``9e1fa23`` at 00:54 UTC and fast-forwarded to ``75ab7f9`` at 01:41 UTC, while the partition routed. That
commit changes only the top's ECO stage and its make rule, and the make run that builds the top's clock tree
and everything after it started at 01:55 UTC, so no stage read a file of the older commit that ``75ab7f9``
changes. Every stage stamp carries the hash of its inputs.

Stages
------

.. table:: Stages of signoff-clean-1 against the builds they repeat

   ====================== ============ =============================================================
   Stage                  time         against port-r6, top-r7 and top-r7-eco
   ====================== ============ =============================================================
   partition, synthesis   62 min       every stamp equal
   to views
   partition sign-off                  SIGNOFF PASS, 27 checks (lock not applicable: no lock beside
                                       the clone)
   top, synthesis to      3 h 58 min   every stamp equal; router markers at the end of each pass
   detailed route                      14,735, 2,342, 1,739, 35, 1, 1, 0 as in top-r7; extracted
                                       parasitics equal to top-r7's but for the date line
   ====================== ============ =============================================================

Top's ECO stage and sign-off
----------------------------

The top's ECO stage (21 minutes) and final stage (6 minutes) gave the same swaps as top-r7-eco (early,
capture and late trims), a final netlist equal to top-r7-eco's, and final parasitics equal but for the date
line, so the sign-off figures of top-r7-eco stand for this build too. Its make run then takes sign-off with
four jobs, the floorplan checks, flat timing, the clock report, the IR sum and the simulations, with the scan
shift simulation beside sign-off. Sign-off had started at 05:31 UTC and none of these had finished when this
record was written.

The machine that ran this build was replaced before the top's sign-off and the project's checks ended, and
their results and the build folder are lost. Nothing of them is counted here.
