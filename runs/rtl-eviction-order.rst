rtl-eviction-order: a victim ahead of the event folded into it
==============================================================

The RTL change is commit ``de3d480``. The partition's mutant survivor port_m23_seed2 (event 0 lost when it
is folded past the 29-bit range into the victim of event 1) led to a testbench change: the limits run now folds past the range in event 0 on the
odd partitions, where it had folded only in event 1. On the RTL of ``3eef5b7`` that run failed at both
levels:

.. code-block:: text

   BENCH FAIL record of VOQ 0xcb2 has level 0, expected 5 (at 18562000)
   BENCH FAIL record of VOQ 0xcd6 has level 7, expected 5 (at 18562000)
   BENCH FAIL record of VOQ 0xd72 has level 7, expected 5 (at 18562000)
   BENCH FAIL record of VOQ 0xd16 has level 7, expected 5 (at 18562000)

Cause
-----

When event 0 of a beat hits the entry that event 1 evicts and the sum would leave the 29-bit range, the event
is sent as an update of its own, after the evicted one (Mahaleb-CSA interface, Where requests meet). The
coalescing buffer fires the folded event in its own lane's slot, so event 0 took slot 0 and the victim slot 1,
and the eviction queue, which takes slot 0 first, sent the event ahead of the victim. The bank's records
then followed the wrong order; the last level of each VOQ still matched the model. With event 1 folded into
the victim of event 0, the order was already right.

Fix
---

``csa_coalesce`` swaps the two slots' VOQ and delta in that one case (event 0 folded, the victim of event 1
over the range), in the register stage that feeds the slots, so no path gets longer than a 2:1 mux ahead of
the slot registers.

Checks
------

.. table:: Checks of the fix (sign-off's checks with ``--only``)

   ====================================== ==================================================================
   Check                                  Result
   ====================================== ==================================================================
   limits run with the event-0 fold       failed before the fix, passes after
   csa_top: lock, design, bench, coverage all pass (bench 18 of 18 items, coverage 4 of 4)
   csa_top: mutants (default draw)        30 of 30 and 18 of 20 caught, as before (survivors 90 and 98)
   csa_port: lock, design, bench,         all pass (bench 17 of 17, coverage 3 of 3); mutants 26 of 30 and 19 of 20
   coverage, mutants
   csa_port: mutants (second draw)        27 of 30 and 19 of 20 (was 26 and 18): port_m23_seed2 and port_m108_seed2 caught
   ====================================== ==================================================================

Not run
-------

Neither level was synthesized, placed or routed on this RTL: every layout figure in the README and the run
records before this one is of the RTL of ``3eef5b7``. The equivalence, RTL-comparison and timing checks of
the new RTL wait for that rebuild.
