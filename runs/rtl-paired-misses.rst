rtl-paired-misses: the eviction queue's pop credited in Match's stall
=====================================================================

The RTL change is commit ``c0b5c2d``, and the testbench check that found the fault is commit ``5a1c431``.
The workload run now follows its throughput window with misses in pairs at half hits (two beats with two
misses each, then two beats with two hits) and fails below two events per ``port_clk`` cycle. On the RTL of
``3c4f82e`` that run failed in the partition's sign-off configuration:

.. code-block:: text

   [4031000] workload: paired misses, tm0 1422 events in 800 port_clk cycles, 1.7775 per cycle
   FIGURE paired_events_per_port_cycle 1.7775
   BENCH FAIL workload: paired misses, 1.7775 events per port cycle, below the required 2.0 (at 4031000)
   FAIL  bench        16 of 17 items passed, 149 s

Cause
-----

Match stalled when the eviction queue's count, both eviction slots and the possible updates of the beat in
Accumulate came to more than the queue's 4 places. That beat's updates reach the queue two edges later, and
the egress pops the queue in both cycles while ``upd_ready`` is high, but the sum credited neither pop. In
the paired pattern the sum reached 5 once in every 9 cycles while the queue itself never held more than 3
updates, so Match lost one beat in 9 (16 events in 9 cycles). A cycle model of Match, Accumulate, the slots,
the queue and the egress gave 1.7778 and the same queue peak.

Fix
---

Crediting the pop of the same cycle is enough. In the model it lifts the paired pattern to 2.0000 and
sustains runs of up to two beats with two misses (each followed by as many beats with two hits), since the
sum less the pop peaks at k + 2 for a run of k beats. A run of three gives 1.7143. The pop, however, came
from ``upd_ready``, which arrives 470 ps into the cycle and already set the partition's worst path into the
queue's count (-15.7 ps in port-r4, the worst path at placement in port-p5). Taking it into the stall would
put a select and the whole fanout of the stage's advance behind that input, with about 70 clock gate enables
(tags, sums and the stage gate) and the enables of the Match registers and ring pointer. That path is not
expected to meet 941 ps at SS. A queue of 6 sustains
runs of three, but costs two entries, pointers that wrap at 6 and a wider count on that same
``upd_ready`` path, and a queue of 5 without the credit only matches the fix.

The fabric-locked egress therefore gains a skid register behind the bypass register. The queue pops
whenever the skid register is empty, and the skid register takes the head while ``upd_ready`` holds the
bypass register, so the pop depends on registers alone. The stall sum credits that pop. ``upd_ready`` now
reaches only the bypass register, the skid register's valid bit and its clock gate, and no longer the
eviction queue. The skid register counts in the egress's busy flag, so the clock switch's drain and
``FLUSH_BUSY`` wait for it. The line-locked bound on ``upd_ready`` and the crossing entry name the skid
register in place of the eviction queue.

Results
-------

.. table:: Before and after (bench figures from the workload run; synthesis by ``make synth-csa_port``)

   ================================================= ======================= =======================
   Figure                                            ``3c4f82e``             ``c0b5c2d``
   ================================================= ======================= =======================
   events per ``port_clk`` cycle, workload           2.0000                  2.0000
   events per ``port_clk`` cycle, paired misses      1.7775                  2.0000
   updates per ``core_clk`` cycle, workload          8.0000                  8.0000
   cells after synthesis                             20,334                  20,376
   area after synthesis (um\ :sup:`2`)               2,908.6                 2,922.1
   flops and clock gates                             4,231 and 109           4,273 and 110
   csa_port mutants, default draw                    26 of 30, 19 of 20      26 of 30, 19 of 20
   csa_port mutants, second draw                     28 of 30, 19 of 20      29 of 30, 19 of 20
   csa_top mutants, default draw                     30 of 30, 18 of 20      29 of 30, 18 of 20
   csa_top mutants, second draw                      29 of 30, 19 of 20      28 of 30, 19 of 20
   ================================================= ======================= =======================

The 42 flops are the skid register's 41 data bits and its valid bit. Counted as scan flops, as the outline
is, they add about 15 um\ :sup:`2` to the partition's cells, well inside its fixed die.

.. code-block:: text

   PASS  design       14 of 14 items passed, 23 s
   PASS  bench        17 of 17 items passed, 275 s
   PASS  coverage     3 of 3 items passed, 276 s
   figures: bench_paired_events_per_port_cycle=2 bench_events_per_port_cycle=2 bench_updates_per_core_cycle=8 bench_cycles=8959

Those are the lines of ``signoff run -j 2 signoff/csa_port.toml --only design,bench,coverage``. The same
check of csa_top passed with 14 of 14, 18 of 18 and 4 of 4 items. Partition mutant port_m27_seed2 (bit 0 of
``queue_count`` stuck at 1 in the stall sum) is now caught by the workload run at 1.7775 in sign-off's second
draw, and the comparison at the partition's ports (``mutant_compare.py --top csa_port``) shows it differing in
all 12 runs, where it had differed in 11 and never in the workload. The default draw of csa_top has one new survivor, m19_seed1, in the skid logic: it lets the bypass
register load while neither the skid register nor the queue holds an update, which changes ``upd_voq`` and
``upd_delta`` only while ``upd_valid`` is 0. The new mutants also changed the second draw of csa_top, which
now holds m22_seed2, the lost reset of the second stage of u_port1's port-side reset synchronizer. It leaves
the port side running through a port reset and is a miss of the testbench, listed with the other survivors
and still without a check. The clock switch, latency and four-state simulations passed.

Not run
-------

Neither level was placed, routed or timed on this RTL. The judgement that the combinational credit would
miss setup rests on the earlier runs' ``upd_ready`` paths, not on a layout of that form, and the new paths
through the skid register have not been timed. Gate-level simulation, equivalence and the crossings check
wait for that rebuild. The cycle model leaves out the flush timer, and the mutant comparisons of m19_seed1 and m22_seed2 at the
top's ports were not run.
