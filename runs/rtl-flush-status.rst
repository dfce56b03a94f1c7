rtl-flush-status: FLUSH covers every held update, and the bypass register holds in line-locked mode
======================================================================================================

The RTL changes are commits ``aeb7a18`` and ``de30d52``, and the testbench case that shows the fault is
commit ``89ae66f``. The port_reset run now puts partition 6 in line-locked mode, holds ``fc_ready`` low until
its ``upd_ready`` falls, and gives a port reset alone after each flush whose ``FLUSH`` read ends with
``FLUSH_BUSY`` = 0 and ``BUFFER_EMPTY`` = 1, as the interface allows. On the RTL of ``88ebf1c``:

.. code-block:: text

   BENCH FAIL VOQ 0xaaa has no record of update 5, lost to a port reset after FLUSH read empty
   partition 6: 19 of 24 updates lost to port resets given when FLUSH read BUFFER_EMPTY = 1
   FAIL  bench        17 of 18 items passed

Cause
-----

``BUFFER_EMPTY`` reported the coalescing buffer alone, and ``FLUSH_BUSY`` covered the port side only (Match,
Accumulate, the eviction queue, the bypass and skid registers and the FIFO's write side). In line-locked mode
with ``upd_ready`` low, the last update of a flush waits in the core-side output register once the FIFO's
write side sees it read, so ``FLUSH`` read 0b00. The port reset also clears that register, through the reset
that holds the FIFO's read side, and the update was lost. The interface states that ``BUFFER_EMPTY`` never
reads 1 while an update is held, and that ``FLUSH_BUSY`` reads 1 while any update is held in the partition.

Reviewing the skid register's change found a second, smaller fault. In line-locked mode the bypass data
register loaded the eviction queue's head with every update on ``tm_clk``, so the deselected input of the
``upd_*`` select was not quasi-static, as its crossing entry and the line-locked SDC's max-delay bound assume
(design review CR-8 and SR-2).

Fix
---

The port side now answers ``BUFFER_EMPTY`` with Match, Accumulate, the queue and its egress also empty, and
the core side adds the FIFO's read side and the output register (the egress's ``core_empty``) to both bits of
the port side's answer when it returns a read of ``FLUSH``. The port side's sample is taken before the core
side adds its state, and once the TM has stopped an update only moves downstream, so no update can pass
unseen between the two. The bypass data register now loads only on a fabric-locked pop or from the skid
register, which is the same function in fabric-locked mode. An assertion in the egress checks in every bench
run that the bypass and skid registers hold while the line mode is set. With the old load condition it
fails seven of the partition's bench runs in sign-off (``csa_port_egress.sv:159: Assertion failed``, in
test=line_locked, switch, core_reset, port_reset, reset_mix, stall and random).

Results
-------

.. table:: Before and after (bench figures from the workload run; synthesis in the flow's partition stage)

   ================================================= ======================= =======================
   Figure                                            ``88ebf1c``             ``de30d52``
   ================================================= ======================= =======================
   port_reset run, held-update case                  fails, 19 of 24 lost    passes, every record
   events per ``port_clk`` cycle, paired misses      2.0000                  2.0000
   updates per ``core_clk`` cycle, workload          8.0000                  8.0000
   cells after synthesis                             20,376                  20,428
   area after synthesis (um\ :sup:`2`)               2,922.1                 2,920.5
   ================================================= ======================= =======================

Sign-off's design and bench checks pass at both levels on ``de30d52`` with the new case, and coverage passed
at both levels on ``aeb7a18`` with it (lines 1,076 of 1,076 and branches 458 of 458 at the top). Mutants,
gatesim and layout of this RTL are in the build that follows it (port-r8 and top-r9).
