Protocol models
===============

Two Murphi models check the parts of the design whose ordering rules carry the function: the TM credit link with the coalescing buffer's messages, and the bank read-modify-write pipeline. Each is small enough that every reachable state is visited, at the smallest size at which requests collide. You run both with ``make model`` (or ``sh model/run_models.sh``). The script installs the Debian package ``rumur`` if it is missing, compiles each verifier with ``-O2 -mcx16`` and 4 threads, and fails on any error, violated invariant, deadlock, or a run longer than 300 s. Verifiers and logs go to ``build/models/``. The models are not part of CI.

Credit link and coalescing buffer
---------------------------------

``model/credit_coalesce.m`` has a TM with 2 beat credits, 2 buffer entries, 3 VOQs (a symmetric type), and entry sums limited to 2 events, so that the third event on one entry takes the overflow path. A beat carries one or two events. The buffer is split as in the RTL. Match owns the tags and the ring pointer and sends hit, allocate and flush messages, and Accumulate owns the sums and applies the messages in order. A message whose entry is not in the state that the message expects (a hit on an entry that the VOQ does not own, an allocation over an entry that the named victim does not own, or a flush of the wrong owner) is an error. Evicted updates pass through a 2-entry eviction queue to the bypass register in fabric-locked mode or to a 1-entry crossing FIFO in line-locked mode, and the top takes them in any cycle.

The clock switch is modelled as the Mahaleb-CSA interface gives it (Clock switch). Software stops the TM, requests the switch, and restarts the TM only when the switch is done. While the switch is pending, no credit is returned and the flush timer is held. The switch is taken only when the input queue, the Match-to-Accumulate messages, the eviction queue, the FIFO and the bypass register are empty and no credit pulse is on the wire.

The model checks these properties in every state:

========================================  ===================================================================
Property                                  Rule
========================================  ===================================================================
credits conserved                         TM credits + queued beats + owed credits + pulse on the wire = 2
one tag per VOQ                           at most one valid tag holds a VOQ
one entry per VOQ                         at most one valid sum belongs to a VOQ
data                                      events sent minus delivered = events held anywhere, for each VOQ
order                                     every older event of a marked event's VOQ is delivered before it or in its update
no stranded update                        the FIFO is empty in fabric-locked mode, the bypass register in line-locked mode
deadlock                                  every state has a successor
========================================  ===================================================================

To keep the state space small, the TM sends bursts of 2 beats and starts a new burst only when the link and the queues are empty, while the buffer keeps its entries. Every event has a delta of +1, so a sum counts events. The order check follows one marked event at a time, the next one sent after the previous mark has been delivered.

The model leaves out the following:

* the credit return delay after a port reset, and resets in general (the model starts with all credits owed),
* signed deltas and the 29-bit range (the overflow path is reached at a sum of 2),
* the per-TC totals and the event counter,
* the flush command (the timer, which picks the oldest valid entry, covers its messages),
* the clock crossing itself (a FIFO entry is seen by the top at once, and the switch is atomic once its condition holds),
* the egress skid register, which keeps order like one more place of the eviction queue.

Bank pipeline
-------------

``model/bank_pipeline.m`` runs the bank one core_clk cycle per step, with all registers of the RTL from the crossbar register to the written register. Two requesters (requester 0 adds 1, requester 1 subtracts 1) share one bank with 2 entries, which are the two halves of one SRAM word. Occupancy runs from 0 to 3 and saturates at both ends, and one threshold at 2 gives levels 0 and 1. The record FIFO has 4 slots, and the crossbar holds one credit for each.

In each cycle, the model does the following, as the RTL does:

* T3 grants the round-robin winner while the bank holds a credit, together with every requester on the same entry.
* T4 sums the granted deltas (so +1 and -1 on one entry cancel before the saturating add).
* T5 reads the word on the edge that takes the operation out of the issue register, and takes the occupancy of the operation two ahead from the T6 result register and the word of the operation three ahead from the written register.
* T6 adds the delta to the result register when the operation one ahead is on the same entry, else to the T5 operand.
* T7 takes the old level from the written register of a matching operation, pushes a record on a level change, and writes the entry's half by mask at the end of the cycle.

The SRAM returns X for the whole word when a read and a write of that word meet on one edge. This is more pessimistic than the project's SRAM model, which returns X only in the bits that the write's mask selects. Using an X occupancy or level is an error.

The model checks that the occupancy written at T7 equals the reference, which applies each merged operation with one saturating add, in grant order. It also checks that a record is pushed exactly when the reference level changes, that the fabric's copy of each level and the SRAM match the reference whenever the pipeline is empty, that the record FIFO never overflows, and that credits, operations in flight, records and returning credits always add up to 4.

The model leaves out bank initialization (it starts from zeroed entries), the entry probe, threshold writes while updates run, more than one word (so the word compare of the written register always matches), and deltas larger than 1 per requester.

Switchable constants
--------------------

Each model has constants that remove one part of the design, so that you can reproduce the counterexample that the part prevents. Pass the model name and the setting to the script, for example ``sh model/run_models.sh bank_pipeline THREE_AHEAD_MATCH=false``. The run then ends with ``MODEL FAIL`` and the trace in ``build/models/NAME.log``.

.. list-table::
   :header-rows: 1
   :widths: 16 26 48 10

   * - Model
     - Setting
     - Counterexample
     - Trace
   * - bank_pipeline
     - THREE_AHEAD_MATCH=false
     - Four back-to-back operations on entries A, B, B, A of one word. The fourth reads the word on the edge on which the first writes it, and uses X.
     - 9 cycles
   * - bank_pipeline
     - THREE_AHEAD_MATCH=false COLLISION_X=false
     - Operations on one entry taken 3 cycles apart. The later one reads the old word, and the earlier result is lost.
     - 12 cycles
   * - bank_pipeline
     - LEVEL_FORWARD=false
     - Back-to-back operations on one entry from 0: +1, merged 0, +1, -1. The last takes level 0 from its read although the level has become 1, so the record of the return to level 0 is missing.
     - 10 cycles
   * - credit_coalesce
     - TAG_AT_MATCH=false
     - One beat fills an entry, then the flush timer fires twice before Accumulate. The second flush picks the same entry from its stale tag.
     - 13 steps
   * - credit_coalesce
     - SWITCH_WAITS_FOR_IDLE=false
     - The switch is taken with a credit pulse on the wire, which the TM counts twice (3 credits for 2 slots).
     - 5 steps
   * - credit_coalesce
     - FOLD_SPLIT=false
     - Entry A holds the largest sum, and a beat whose first event evicts A carries a second event for A. Folding it into A's update leaves the update range.
     - 21 steps

The last case is why an event that hits its own beat's victim is sent as a separate update when the sum would not fit in 29 bits.

Results
-------

==================  ===========  =========  =======
Model               States       Rules      Time
==================  ===========  =========  =======
credit_coalesce     6,525,480    24.9 M     82 s
bank_pipeline       4,822,227    56.1 M     82 s
==================  ===========  =========  =======
