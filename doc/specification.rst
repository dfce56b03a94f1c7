Mahaleb-CSA specification
=========================

Mahaleb-CSA aggregates VOQ congestion state for one group of eight 800G ports.
It takes signed byte deltas from the ingress traffic manager (TM), keeps a
28-bit occupancy and a 3-bit congestion level for each of 4,096 VOQs (512
devices by 8 traffic classes), and sends every level change to the fabric
interface in 256-bit flits. It is built in ASAP7 at a core clock of 1.0625 GHz
(941 ps) as a two-level hierarchy. Eight copies of one hardened port partition
(``csa_port``) sit under a top (``csa_top``) that holds its own logic and all 16
SRAMs. The ports, formats, registers and ordering rules are given in the
Mahaleb-CSA interface, and this document does not repeat them.

.. table:: Levels

   ========= ============ ===================== ===================================================================
   Level     Module       Instances             Contents
   ========= ============ ===================== ===================================================================
   partition ``csa_port`` ``u_port0..u_port7``  Receive, Match, Accumulate, Evict and Egress units, register block,
                                                clock switch
   top       ``csa_top``  one                   T1 capture, crossbar with arbiters and merge, 16 bank slices,
                                                flit packer, AHB-Lite slave and register file
   ========= ============ ===================== ===================================================================

The coalescing depth ``COALESCE_DEPTH`` is 35 entries, set in ``csa_pkg`` and
never overridden at an instance. The allowed range is 32 to 96, starting at 64.
The trial synthesis gave 27,550 cells at 64 entries and 19,204 at 32, about 254
cells an entry, so 35 entries bring the partition nearest 20,000 cells (19,805
in the flow's synthesis). Kit cells are
instantiated only inside the wrappers ``csa_sram``, ``csa_icg``, ``csa_sync``,
``csa_reset_sync``, ``csa_clk_switch`` and ``csa_clk_test_mux``.

Port partition
--------------

The partition's units run on ``port_clk`` except the core side of the crossing
FIFO, the egress register in line-locked mode, and the register block, which run
on ``core_clk``.

Receive
   The beat register samples ``tm_data`` every cycle and writes non-idle beats
   into an input queue of 8 beats, one per credit. Owed credits are counted and
   returned as ``tm_credit`` pulses. After the port side leaves reset the
   partition waits 16 cycles and then returns all 8 credits.

Match
   Two events of one beat on the same VOQ are summed first. Each event is then
   compared with all 35 tags. A miss allocates the entry at the ring pointer and
   evicts it when it is valid. The tag and valid bit are written at the end of
   Match, so the next beat already sees the new owner and an event for the old
   VOQ misses.

Accumulate
   The entry's 29-bit signed sum is updated. An event that hits the victim being
   evicted in the same beat is added to the evicted update. An add that would
   leave the 29-bit range sends the entry's old sum as an update, and the entry
   restarts in place with the event. The ring pointer does not move. Input
   stalls while the eviction queue is full. The eight per-TC totals (32-bit
   signed, wrapping) are updated from the raw events.

Evict
   An eviction queue of 4 updates absorbs beats with two misses. Match stalls
   when the queue's count, the two eviction slots and the possible updates of
   the beat in Accumulate add up to more than 4 plus the queue's pop in the same
   cycle. The flush timer evicts the longest-held entry every ``FLUSH_PERIOD``
   cycles when no miss needs the slot, and a flush command walks the buffer and
   evicts every valid entry.

Egress
   In line-locked mode a crossing FIFO of 16 entries with Gray pointers carries
   updates to ``core_clk``, and its output register drives ``upd_*``. In
   fabric-locked mode the FIFO is bypassed and a ``port_clk`` register drives
   ``upd_*``. A skid register behind it takes the queue's head while
   ``upd_ready`` holds the bypass register, and the queue pops whenever the skid
   register is empty. The pop thus depends on registers alone, and ``upd_ready``
   reaches only the bypass and skid registers. In line-locked mode the queue
   pops into the FIFO alone, so the bypass and skid registers hold. The output
   select changes only inside a clock switch.

Top pipeline
------------

The top runs on ``core_clk``. Every path that crosses the die is a register
stage, and every ready that comes back from the crossbar is registered, with a
queue sized to its round trip. No grant crosses the die in the cycle in which it
is made. ``fc_ready`` reaches only the T10 registers beside the ``fc_*`` pins.

.. table:: Top stages

   ===== ===================================== ===========================================================================
   Stage Place                                 Work
   ===== ===================================== ===========================================================================
   T1    channel above each partition          Capture register and 2-entry skid buffer, registered ``upd_ready``
   T2    crossbar, middle of the north region  3-entry queue per partition, ready registered from its count and push
   T3    crossbar                              Bank decode, round-robin arbitration of 8 requesters per bank,
                                               pairwise VOQ compare of the heads, partial sums, grant
   T4    crossbar to bank slice                Merge (32-bit sum of the leader's group), issue register at the slice
   T5    bank slice                            SRAM read, match against the operations 1, 2 and 3 ahead
   T6    bank slice                            Two-way forward select and 28-bit saturating add (the loop)
   T7    bank slice                            Level from 7 thresholds, change detect, masked SRAM write at the end
   T8    bank slice                            Record FIFO of 8 records
   T9    north region, middle                  Record bus register toward the flit packer
   T10   east end                              Flit register at the ``fc_*`` pins and a skid register of one flit
   ===== ===================================== ===========================================================================

At T3 the heads of the eight requesters are compared pairwise on their VOQ, and
each requester sums the deltas of the requesters above it on the same VOQ, so
the lowest one of a group (its leader) holds the whole group's sum after T4. The
round-robin winner for a bank is granted together with every other requester on
the same VOQ, and the bank takes its leader's sum. The T2 queue computes its
registered ready from its count and the push of this cycle, never from the
grant, so arbitration ends on registers inside the crossbar. Three entries keep
one update per cycle flowing with that ready. A bank
takes an operation only while its record FIFO has a free slot for every
operation in flight, which the crossbar tracks with a count of free slots per
bank. An operation that makes no record returns its slot from a register at
T8, one cycle after its level is known, so the threshold compare ends on a
local register. The entry probe is granted at T3 as a read-only operation in a cycle with
no update for its bank, and after 16 cycles of waiting it takes the next cycle
of the bank.

The write of an operation happens at the end of its T7, with occupancy from the
T6 result register and level from the T7 logic. An operation reads the SRAM at
the start of its T5, so the operations 1 and 2 ahead have not written yet, and
the one 3 ahead writes on the very edge that samples the read. T5 compares the
entry with all three. When the operation 1 ahead matches, T6 adds to the T6
result register itself. This is the one-cycle loop, made of that register, a
two-way select and the 28-bit saturating add. Otherwise T6 adds to the operand chosen in T5,
outside the loop, which is the forward register of the nearest matching
operation 2 or 3 ahead, or the SRAM data when neither matches. The value of the
operation 3 ahead therefore comes from a register and never from the SRAM. The
old level follows the same rule. T7 takes it from the level register of a
matching operation 1 or 2 ahead, and otherwise from the value chosen in T5.

The kit gives no rule for a read and a write that meet on one word on one edge.
The project assumes that only the bits that the write's mask selects are then
undefined, and its SRAM model returns X in exactly those bits. Every write is
masked to one entry, and an operation uses only its own entry of the word that
it reads, so an operation on the other entry of that word needs no forward and
is never held back.

The level compare reads a copy of the seven thresholds held in registers beside
the bank row and loaded every cycle from the register file at the east end. A
threshold write therefore reaches the banks one cycle later, which the
interface allows.

Each bank's record FIFO feeds one register of the record bus (T9). T10 is a
skid buffer at the pins. Its flit register drives ``fc_data`` and loads at every
edge where ``fc_valid`` is 0 or ``fc_ready`` is 1, and a skid register of one
flit stands behind it. While the skid register is empty, T10 takes every record
register that holds a record not yet taken. The new flit goes to the flit
register when it loads and to the skid register otherwise, and the skid flit
moves on at the next load. A register of taken flags at the east end tells each
record register one cycle later that its record has gone, and it then clears or
refills from its FIFO. Until then the flag keeps T10 from taking that record
again. Two flits that T10 takes at consecutive edges therefore never both carry
a record of one bank, so each bank sends at most one record every two cycles, 8
records per cycle over the 16 banks. That matches 8 updates per core cycle
spread over the banks. A bank whose every operation makes a record is held to
one operation every two cycles once its record FIFO is full.

``fc_ready`` reaches only the flit register, the skid register and their valid
flags, and the record bus sees only the registered skid flag. Both registers
have a clock gate for each 16-bit slot, because ``fc_ready`` reaches the gates'
enables and a gate of 16 registers sits late in the clock tree. ``fc_data``
never changes while ``fc_valid`` is 1 and ``fc_ready`` is 0. With ``fc_ready``
at 1 the skid register stays empty and a record passes T10 in one cycle.

The counter of ``MEAS_RECORDS`` is kept beside the flit packer, where the
records are counted, and the register file reads its register when you read
``MEAS_RECORDS``. It adds the valid slots of each flit taken by the fabric
interface, one cycle after the transfer, through a clock gate of its own that
is open only while ``RUN`` is 1, for one cycle after it and during reset. The
count is split at bit 8 and the carry into the upper 24 bits is registered,
since a 32-bit ripple add missed setup at placement (run top-p6). The value
read is the count of the cycle before, so that both parts agree. The register
file's counters stay at the north-east end with the decode of ``MEAS_CTRL``,
and every signal between the two places comes straight from a register.

.. table:: Measurement window, start written in cycle S and stop in cycle F, each action at the edge that ends the cycle

   ========= ========================================== ===========================================
   Cycle     Register file                              Records counter beside the flit packer
   ========= ========================================== ===========================================
   S         clears the cycle and update counters,      holds the previous window's count
             sets ``RUN``
   S+1       counts the cycle and its updates           sees ``RUN`` and the registered start,
                                                        loads the records of the cycle, shows 0
   S+2 to F  counts each cycle and its updates          adds the records of each cycle
   F+1       ``RUN`` is 0 and the counters are frozen   adds no records, carries into the upper part
   F+2       frozen                                     frozen
   ========= ========================================== ===========================================

All three counters therefore hold counts of cycles S+1 to F, and
``MEAS_RECORDS`` shows its count one cycle later than the other two. Only in
cycle S+1 does it still show the previous window. No register read can reach
the register file in that cycle, since the bridge's handshake
passes through two synchronizer stages of each clock between two accesses.

Bank initialization
~~~~~~~~~~~~~~~~~~~

After the core reset is released, every bank writes zero to its 128 words in
order, one word per cycle, and sends a level-0 record for both entries of each
word. A word is written only when the record FIFO has room for both records, so
back pressure on ``fc_ready`` slows initialization and loses nothing. The
fabric interface's copy of the levels is rebuilt this way without a reset of its
own. ``upd_ready`` rises and ``INIT_DONE`` is set after the last word of every
bank has been written and its records have left the record FIFO. With ``fc_ready`` high this takes about 520 cycles,
since each bank sends one record every two cycles.

Memories
--------

Each bank uses one ``fakeregfile_128x64`` (8.36 x 33.6 um, 1R1W with separate
``rclk`` and ``wclk``, 64-bit write mask, all pins on the west edge on M4)
through ``csa_sram`` (instance ``u_bank<b>.u_sram.u_mem``). An SRAM word holds
two entries, written by mask so that one half is written without disturbing the
other. Read data is valid 218 ps after the ``rclk`` edge.

Both clock pins run on ``core_clk``. ``rclk`` is gated by the read enable and
``wclk`` by the write enable through ``csa_icg``. The gating is there for power.
The Liberty charges 1.345 pJ on every edge of each clock pin, which is 5.7 mW
per macro ungated at 1.0625 GHz and 91 mW for the 16, before the assumed 2.5 mW
per macro. At the full workload each bank reads
and writes in about half the cycles, which halves that figure, and an idle bank
draws none of it. The static IR drop check adds the 2.5 mW to the Liberty
power, so the gating reduces the drop as well.

The SRAM inputs need 50 ps of hold at every corner, so each bank channel keeps
room for hold buffers. The kit ships one typical Liberty for the macro and no
slow or fast view. The SDC applies a 10% derate to these instances at every
corner, which covers the difference that a slow view would show at ASAP7's
corners only roughly. Every timing figure on a path through an SRAM, the T6
loop among them, is therefore an estimate.

Clocks and modes
----------------

.. table:: Clocks

   ============= =========================================== ======== =============================================
   Clock         Source                                      Period   Reaches
   ============= =========================================== ======== =============================================
   ``core_clk``  top port (fabric PLL)                       941 ps   top, SRAMs, egress, partition core sides
   ``tm_clk``    top port (line PLL), asynchronous           1,000 ps partition clock switches
   ``port_clk``  generated at ``u_clk_switch/u_clk_or/Y``    source   partition port side
   ``hclk``      top port, asynchronous                      4 ns     AHB slave and the hclk side of the bridge
   ``scan_clk``  top port                                    10 ns    every register in scan shift
   ============= =========================================== ======== =============================================

.. table:: Modes and their SDC

   ================= ============================================ ==============================================
   Mode              Definition                                   Clocks timed
   ================= ============================================ ==============================================
   ``fabric_locked`` ``port_clk`` generated from ``core_clk``.     ``core_clk``, ``tm_clk``, ``hclk``,
                     The FIFO is bypassed and the partition-to-    ``port_clk``
                     top paths are timed synchronously.
   ``line_locked``   ``port_clk`` generated from ``tm_clk``. The  ``core_clk``, ``tm_clk``, ``hclk``,
                     egress comes from the FIFO's core side.       ``port_clk``
   ``scan_shift``    ``scan_mode`` = 1 and ``scan_en`` = 1, every ``scan_clk``, ``core_clk``, ``tm_clk``
                     root selects ``scan_clk``. ``core_clk`` and
                     ``tm_clk`` stay defined for the clock
                     switch's own registers.
   ================= ============================================ ==============================================

``csa_clk_switch`` has one ICG per source. Each is enabled by the select
synchronized in its own source's clock, with each side's enable fed back to the
other, and an OR of the two gated clocks forms ``port_clk``.
``csa_clk_test_mux`` (``u_port_test_mux``) follows it and selects ``scan_clk``
when ``scan_mode`` is 1. The partition's core side has its own test mux
(``u_core_test_mux``), and so do ``core_clk`` and ``hclk`` at the top. The T1
capture registers of partition i take ``core_clk`` from the top's port through
a further test mux (``gen_capture[i].u_capture_test_mux``). The clock tree can
then feed them from partition i's own branch, and they still shift on
``scan_clk``.
``core_rst_n`` clears both enables asynchronously and holds the tm side low, so
a core reset returns ``port_clk`` to ``core_clk`` even when ``tm_clk`` has
stopped. The switch's control registers run on the raw source clocks and are
kept out of the scan chains.

The top is timed with Liberty views of the partition, written after its tree is
built, one corner per OpenSTA run, from an SDC with both generated clocks on the
switch output and no driving cell on the clock ports. In each top mode the arcs
of the unused source are disabled by pin group, each with a written reason. In
``fabric_locked`` every arc from ``tm_clk`` is disabled. In ``line_locked`` the
arcs from ``core_clk`` to ``tm_data`` and ``tm_credit`` and from ``tm_clk`` to
``upd_*`` are disabled, and the ``core_clk`` arcs of ``upd_*`` and ``csr_*``
stay. Flat timing across the hierarchy checks these views mode by mode.

Clock switch sequence
~~~~~~~~~~~~~~~~~~~~~

Software stops the TM before it writes ``CLK_SEL``, and restarts it once
``SWITCH_BUSY`` reads 0. The partition then goes through these steps:

1. It stops returning credits and holds the flush timer.
2. Normal ``upd_valid``/``upd_ready`` transfers go on until every valid bit from
   the beat register through Match, Accumulate, the eviction queue, the FIFO and
   the egress and skid registers has been clear, and ``tm_credit`` low, for one
   cycle.
3. ``upd_valid`` is masked on the core side.
4. The running source's enable is closed, and the other opens only after the
   closed enable has been seen in the new source's clock.
5. The egress select changes, the mask is lifted, ``CLK_ACTIVE`` follows
   ``CLK_SEL``, and owed credits are returned.

The clock is stopped between the two sources, and every pulse of ``port_clk`` is
a whole pulse of one source, never shorter than half a ``core_clk`` period. The
drain in step 2 is what keeps an update that is still two stages upstream from
landing in the deselected path.

The pulse rule holds for switches, not for the assertion of ``core_rst_n``. A
core reset clears both enables asynchronously and forces the tm side low, so
that ``port_clk`` returns to ``core_clk`` even when ``tm_clk`` has stopped, and
a ``tm_clk`` pulse that is high at that moment is cut short. The port side is
in reset from then on and is cleared again before its reset is released, so
whatever the short pulse leaves in a register is cleared before it is used.

Crossings
---------

Every crossing has a ``set_max_delay`` with ``-ignore_clock_latency`` and a
false hold path, and none uses a clock group. The bound is 941 ps, the smaller
period, in both directions, so that two steps of a Gray pointer can't skew into
one capture.

.. table:: Clock domain crossings

   ================================== ===================== ======================================= =======
   Crossing                           Clocks                Method                                  Bound
   ================================== ===================== ======================================= =======
   Crossing FIFO pointers             port_clk, core_clk    Gray pointers through ``csa_sync``      941 ps
   Register port request and answer   core_clk, port_clk    Four-phase handshake, data held stable  941 ps
   Clock switch selects and enables   core_clk, tm_clk      ``csa_sync`` in each source's clock     941 ps
   AHB bridge                         hclk, core_clk        Four-phase handshake, data held stable  941 ps
   Port side reset status             port_clk, core_clk    ``csa_sync`` into ``PORT_IN_RESET``     941 ps
   Reset inputs                       asynchronous          ``csa_reset_sync`` in each domain       941 ps
   ``upd_*`` in fabric-locked mode    port_clk, core_clk    Synchronous, timed at 941 ps            skew
   Bypass path in line-locked mode    port_clk, core_clk    Quasi-static, deselected                none
   ``upd_ready`` in line-locked mode  core_clk, port_clk    Quasi-static, bypass and skid held      941 ps
   ================================== ===================== ======================================= =======

In line-locked mode the bypass registers run on ``port_clk`` from ``tm_clk``
and still drive the deselected input of the ``upd_*`` select, whose output the
T1 registers capture on ``core_clk``. The select changes only inside a clock
switch, after the drain and with ``upd_valid`` masked, and the bypass and skid
registers hold in that mode, so no value crosses on that path. An assertion in
the egress checks in every testbench run that both registers hold while the
line mode is set. The top disables the ``tm_clk`` arcs to ``upd_*`` in that mode
for this reason. ``upd_ready`` still reaches the same registers on ``tm_clk``
without effect, and its bound of one core period keeps that path short.

In fabric-locked mode ``port_clk`` is generated from ``core_clk``, so the
partition's crossings then run inside one clock, and their false hold paths need
a reason of their own. A first synchronizer stage that misses hold takes the new
level one cycle early, which a two-stage synchronizer of a level or Gray code
already allows. The data words need to be steady while they are sampled, and
assertions in the RTL check that in every testbench run: no FIFO word is
written while the FIFO is full, the held register access does not change while
its request is up, and the port side's read data does not change while its
acknowledge is up.

In fabric-locked mode the partition's egress registers are clocked through its
own switch and must lie within 100 ps of the T1 capture registers. The
per-partition skew report at these registers is a deliverable.

Resets
------

Every reset input is asynchronous and active low and enters each domain through
``csa_reset_sync``, which asserts at once and releases after two edges of that
domain's clock. Registers use the synchronized reset synchronously, so every
register but those of the clock switch has a scan twin. No port accepts a
transfer while the logic behind it is in reset or initializing.

.. table:: What each reset does alone

   ================= =============================================================================
   Reset             Effect
   ================= =============================================================================
   ``core_rst_n``    Resets the top, the register file, the core side of the AHB bridge and every
                     partition's core and port sides, and with them every attached TM. Returns
                     every partition to ``core_clk``. Starts bank initialization at release.
   ``port_rst_n[i]`` Resets partition i's receiver, coalescing buffer, totals, eviction queue,
                     egress registers and both sides of its crossing FIFO, and its TM. Other
                     partitions and the banks go on.
   ``hresetn``       Resets the AHB slave and the hclk side of the bridge. The core side drops an
                     access in flight through a synchronized copy, and a partition whose answer
                     it was waiting for is marked stale.
   ================= =============================================================================

Partition i's port side is in reset while ``port_rst_n[i]`` or ``core_rst_n``
is asserted. The TM on port i is reset under the same condition.

A reset must stay asserted until every domain that it clears has seen it at
clock edges through both stages of its synchronizer, so that clearing never
rests on the asynchronous path alone. Each domain therefore needs three periods
of its clock, two for the synchronizer's stages and one for the phase of the
asynchronous input. The slowest domain decides.

.. table:: Minimum reset length

   ================= ============================================= ============== ========
   Reset             Slowest domain it clears                      Needed         Minimum
   ================= ============================================= ============== ========
   ``core_rst_n``    hclk side of the bridge (aborts its access)   3 x 4 ns       20 ns
   ``port_rst_n[i]`` port side on ``tm_clk`` (1,000 ps)            3 x 1 ns       20 ns
   ``hresetn``       AHB slave on ``hclk``                          3 x 4 ns       20 ns
   ================= ============================================= ============== ========

The minimum for all three is 20 ns, five ``hclk`` periods. It covers the largest
need, 12 ns, with two ``hclk`` periods to spare, and lets the system drive the
resets from one generator. During a core reset ``port_clk`` is stopped, since
both switch enables are cleared. The port sides are cleared after the release
instead, because the core-side enable reopens within three ``core_clk`` edges
and the port side's synchronizer then holds its reset for two ``port_clk``
edges. The 16-cycle wait before the first credit covers the TM's own reset
synchronizer, which is not on this chip.

The banks hold the sum over all eight partitions, so the share of one partition
can't be removed afterwards. A port reset alone is therefore given only after
the TM has stopped and a flush has ended with ``BUFFER_EMPTY`` = 1, and then the
state stays exact. In mid-traffic, each VOQ loses the deltas that partition i
had taken from the TM but not yet transferred on ``upd_*``. Because a partition
sends the updates of one VOQ in order, what reached the bank is a prefix of
that partition's events for the VOQ, and the other partitions' contributions
stay exact. Otherwise the port resets are given together with ``core_rst_n``.

Scan
----

Each partition has 2 chains and the top 2, 18 in all, on ``scan_in[17:0]`` and
``scan_out[17:0]``. They are stitched by location after global placement, and the
RTL ties ``scan_out`` low until then. Every chain takes the registers of one
functional clock, so that no functional path joins two clocks through a chain. A
partition's chain 0 therefore holds its 4,138 ``port_clk`` registers and chain 1
its 135 core-side registers, and the top's chain 16 holds 9,752 ``core_clk``
registers and chain 17 the 137 ``hclk`` registers. The clock switch's control
registers and the reset synchronizers have asynchronous resets, and ASAP7 has
no scan flop with one, so these registers (12 in each partition, 24 at the top)
stay out of the chains. No chain ends on a
synchronizer's first stage. ASAP7's scan flop has only a QN output, so the
chains invert. The scan shift simulation (``make sim-scan``) traces every chain
in the routed netlists and flushes it.

Throughput and latency
----------------------

A beat carries two events. When half of them hit the buffer, each beat has one
miss on average, and once the buffer is full every miss evicts one valid
entry. The partition then produces one update per cycle, which is exactly what
the egress sends. A partition thus takes two events per ``port_clk`` cycle for
as long as Match does not stall.

The updates of the beat in Accumulate enter the eviction slots at the next edge
and the queue one edge later. The queue pops in both of these cycles while the
egress runs, but Match knows only the first pop when it decides, since the
second depends on ``upd_ready``. The stall rule (Evict) therefore credits that
first pop, and Match runs on while the queue's count, the slots and the beat's
possible updates, less the pop, come to at most 4. One of the queue's 4 places
stays free for the pop that is not credited.

Suppose misses come in runs of k beats with two misses each, and each run is
followed by k beats with two hits. During a run two updates arrive per cycle
and the egress takes one, so the sum less the pop rises by one per beat. Its
peak is k + 2, when the last beat of the run is in Accumulate, so runs of up to
two beats pass without a stall, and the queue then holds at most 3 updates.
With one miss in every beat it peaks at 2.

.. table:: Events per ``port_clk`` cycle with misses in runs of k beats, from a cycle model of the stall rule

   === ============ ================= ==============================
   k   Sum less pop Events per cycle  Without the pop's credit
   === ============ ================= ==============================
   1   3            2.00              2.00
   2   4            2.00              1.78 (16 events in 9 cycles)
   3   5            1.71              1.50
   === ============ ================= ==============================

If more than half miss, the eviction queue fills, Match stalls, the input queue
fills and credits slow the TM.

The credit round trip is 5 cycles. A beat sampled at edge 0 is written to the
input queue at edge 1 and leaves it at edge 2, its credit pulse is registered at
edge 3, the TM samples it at edge 4, and the next beat is sampled at edge 5.
Eight credits cover this with three to spare, so the TM can send a beat every
cycle.

In fabric-locked mode eight partitions offer 8 updates per ``core_clk`` cycle,
and each bank takes one operation per cycle. The top reaches 8 when, in each
cycle, the partitions' updates go to different banks or merge on one entry. With
uniformly random banks, head-of-line blocking at the eight T2 heads limits it.
A simple model of eight queue heads over 16 banks with round-robin grants gives
about 6.3 updates per cycle, so the sustained workload must spread its updates
across the banks. In line-locked mode the partitions offer at most 8 x 941/1,000
= 7.5 updates per ``core_clk`` cycle.

From the partition's egress register to the flit at the pins takes 10
``core_clk`` cycles, one for each of T1 to T10, against the limit of 12 without
contention. The two spare cycles allow one more register stage on a long route
if placement needs it.

Floorplan
---------

The outlines follow from the synthesized netlists, with every plain flop counted
as its scan twin (SDFHx1, 0.3645 um\ :sup:`2`), by the same rules as the first
cut, whose estimates were 40 x 119 um for a partition and 424 x 212 um
for the top. The flow derives both again at each floorplan from the cell areas,
and the figures below are those of runs port-p10 and top-p4.

Partition
~~~~~~~~~

The partition has 4,243 registers and 19,152 logic cells after synthesis (20,228
with buffers), with 35 coalescing entries. Its cells take 3,198.7
um\ :sup:`2` with the scan flops, so 60% utilization needs 5,331
um\ :sup:`2`. The core is 42.34 x 125.82 um and the die 44.50 x 127.98 um, so
that eight partitions and their 6 um channels make a row of 410 um.

The 65 TM pins sit on the south edge at about 0.6 um pitch. Every other pin sits
on the north edge, with the clocks at its middle. The receiver is placed at the
south, the coalescing buffer in the middle, and the eviction queue, FIFO and
register block at the north. Routing uses M1 to M5, with the supply pins on the
M5 straps.

Top
~~~

The top's area counts cells and macros, partitions included, over the core, as
the placer does.

.. table:: Top area

   ===================== ====================================================== ===============
   Item                  Derivation                                             um\ :sup:`2`
   ===================== ====================================================== ===============
   Partitions            8 x 44.50 x 127.98                                     45,557
   SRAMs                 16 x 8.36 x 33.6                                       4,495
   Top cells             9,687 scan registers and 41,432 other cells            7,984
   Total                                                                        58,036
   Core at 52%           58,036 / 0.52                                          111,609
   ===================== ====================================================== ===============

A 2:1 core of that area is 472.4 x 236.3 um, in a die of 474.6 x 238.4 um.
Counted without the macros and partitions, the same 52% would give a die too
narrow for the partition row.

.. table:: Top outline

   ============================ =========================================== ==========
   Band (south to north)        Contents                                    Height
   ============================ =========================================== ==========
   South strip                  port buffers along the TM pins              6 um
   Partition row                ``u_port0`` to ``u_port7`` from the west    128 um
   Capture channel              T1 above each partition                     6 um
   SRAM row                     16 SRAMs (R0, pins west), 12 um channel     33.6 um
                                west of each
   North region                 crossbar, bank slice logic, T9 record bus,  64.6 um
                                clock and reset pins
   ============================ =========================================== ==========

Across the die, the partition row takes 410 um from the west, and the east end
takes the remaining 64.6 um. It holds the flit packer and
T10 beside the FC pins in the south-east, and the register file and AHB slave
under the AHB pins in the north-east. The SRAM row with its channels takes 16 x
(8.36 + 12) = 326 um of the 410 um. The widest channel is the 12 um bank
channel. Channels between partitions, the south strip and the capture channel
are 6 um, so no channel is wider than 12 um.

Each bank slice keeps its SRAM-facing logic and hold buffers in its 12 x 33.6 =
403 um\ :sup:`2` channel, and the rest above its SRAM in the north region. The
crossbar is placed in the middle of the north region, so no update or grant
travels further than half the die in one cycle.

The pins on the south edge run from west to east in the order of the TM's and
the fabric interface's ports: ``tm0_data[0]`` to ``tm0_data[63]`` and
``tm0_credit`` under ``u_port0``, then each following TM under its own
partition, and ``fc_data[0]`` to ``fc_data[255]``, ``fc_valid`` and
``fc_ready`` at the east end. The AHB pins sit at the east end of the north
edge, and the scan pins on the west edge.

The update buses and the record bus run east to west on M6 (horizontal, 64 nm
pitch) over the north region and over the SRAM row, which blocks only M1 to M4,
with taps on M5 and M7. These 47.4 + 33.6 = 81 um hold 1,265 tracks, and about
1,090 remain after the M6 straps. The busiest cut, just east of the crossbar,
carries four update buses of 43 wires (172), eight bank issue buses of 41 wires
(328) and the records of banks 0 to 7 with their readies (136), 636 wires in
all, which is 58% of the free tracks. The top crosses partitions on M6 and M7
only.

Clock trees
~~~~~~~~~~~

Each clock has a latency budget at SS with the 5% derate, and the trees are
built to it.

.. table:: Clock tree budgets

   =============================================== ============================= ======================================
   Segment                                         Latency                       Spread
   =============================================== ============================= ======================================
   top clock pin to each partition's clock pin     at most 200 ps                the eight pins within 15 ps
   partition clock pin to every register           at most 340 ps, at most 90 ps at most 50 ps
                                                   up to the ``port_clk`` root
   partition output registers                                                    within 10 ps of the partition's mean
   T1 capture registers of each partition                                        within 15 ps of that partition's mean
   top's other registers and SRAM clock pins       the partitions' mean          within 30 ps
   =============================================== ============================= ======================================

Insertion is then at most 540 ps against 600 ps. Skew is counted as the late
launch against the early capture, with the derates, less the pessimism on the
clock path that the two registers share (the late less the early arrival at
their last common pin), which the timer also takes out of every path's slack.
Two registers of one partition share the path up to its clock pin buffer, and
that credit is about 27 ps at SS (release-1.0). The derates on the rest still
add about 30 ps on 600 ps.
Between a partition's output registers and its T1 registers the sum is
15 + 10 + 15 + 30 = 70 ps against 100 ps.

In a partition the clock switch (both clock gates, the AND that holds the
tm side, the OR), both test muxes and a BUFx16f trunk buffer per tree are
SLVT cells fixed beside the clock pins. Every clock gate is cloned once for
each cluster of at most 24 of its registers within 20 um, and each clone stands
at the middle of its cluster and drives its registers with no buffer below it.
The registers without a gate hang in clusters of the same size on BUFx6f leaf
buffers, and the output registers (the bypass registers and the core side's
egress registers) on leaf buffers of their own. The tree builder then builds
only the distribution from each trunk to these gates and leaf buffers, two
levels below a root at the middle of the block, and its nets from the test
mux down to its leaf buffers are routed twice as wide and twice as far apart
on M4 and M5. The core side (crossing FIFO read side, egress and register
block) has a tree of its own. Its trunk runs out to the ``port_clk`` root and
back, so that it carries about as much wire as the ``port_clk`` trunk, and an
SLVT chain at its trunk delays it to the mean of ``port_clk``. Wire delay stays
the same from SS to FF while cell delay does not, and an RVT chain with its
delay all in cells met the mean at SS and left the core side 19 ps early at FF
(port-r5). After the chain every buffer that drives leaves, and then every leaf
(clock gate clone or leaf buffer, all SLVT), is sized so that its registers
land nearest the mean of all registers, in two rounds. A leaf that stays more
than 7 ps early at its slowest size gets one more SLVT buffer ahead of it.

.. table:: Partition tree at SS, run port-r6 (midway between early and late arrival, derated)

   ========================================= ===================== ==============
   Figure                                    clock tree stage      routed
   ========================================= ===================== ==============
   registers, mean                           234.6 ps              227.1 ps
   registers, earliest to latest             227.1 to 242.9 ps     217.2 to 237.7 ps
   output registers from the mean            -1.5 to +2.3 ps       -5.5 to +2.6 ps
   latest late against earliest early        56.0 ps               61.6 ps
   ========================================= ===================== ==============

The clock tree stage estimates wires on M5, and the routed figures come from
the extracted block. At FF the routed registers sit at 137.9 to 159.3 ps and
the output registers within -7.3 to +5.5 ps of the mean.

At the top a scripted H-tree of three levels and fixed buffers on M6 and M7
carries ``core_clk``, ``tm_clk`` and ``scan_clk`` from their pins to the eight
partition clock pins, before the tree builder builds the top's own register
tree below the top's test muxes. Each partition's T1 registers take a tap of
that partition's ``core_clk`` branch through their own test mux
(``gen_capture[i].u_capture_test_mux``), and each SRAM's clock gate hangs one
level above the leaves of the register tree. The top is balanced to the
routed partition's Liberty views. Each of the other loads of a pin's trunk
(the core and ``hclk`` test muxes' scan legs) takes a tap of its own, so that
no test mux waits on the other's wire. The T1 capture chains are built of SLVT
buffers in steps of about 16 ps, since the partitions' trees are SLVT and RVT
delay grows more from FF to SS.

After routing, the ECO stage trims the tree without new wires, by swaps of
threshold voltage that keep every pin shape:

- each partition's T1 chain takes the threshold voltages that bring its T1
  registers nearest the partition's mean at both SS and FF (from the partition
  views' means midway between the derated early and late arrival), while the
  paths at those registers keep 10 ps of setup and 4 ps of hold in every mode;
- a delay buffer above any top register that lies later than the partitions'
  earliest register plus the hierarchy budget, less 5 ps, is sped up, with the
  same margins;
- setup paths still under 2 ps at SS take a faster threshold voltage on the
  cell with the most hold slack over all modes at SS and FF, at least 10 ps
  for each swap.

Power
~~~~~

Followpins run on M1 and M2. A partition has M5 straps, which are its supply
pins. The top has M5 over its rows and the SRAMs, which joins the SRAMs' M4
supply pins, and M6 and M7 above, with M7 as its supply pins. The static IR
limit of 3% per rail is shared as 1.0% inside a partition and 2.0% at the top,
since the drops of the two levels add.

The power estimate is 130 to 180 mW. The SRAMs contribute the assumed 16 x 2.5
= 40 mW plus about 46 mW of gated clock energy at the full workload. Registers,
clock trees and logic are estimated at 45 to 95 mW for 177,000 cells. Over the
0.090 mm\ :sup:`2` core this is 1.4 to 2.0 W/mm\ :sup:`2`. The workload run's
activity replaces this estimate.

Cell count of the top
---------------------

The statement of work puts the top at 17,000 cells of its own, and the first
cut at about 30,000. Synthesis gives 49,468 logic cells (51,503 with buffers and ties)
and 9,904 registers, within the bound of 51,000 synthesized cells, 1.5 times the
34,000 that the limits allow. The reason is the registers and what stands in
front of them.

.. table:: Registers of the top

   ================================================= ===========
   Part                                              Registers
   ================================================= ===========
   16 bank slices (pipeline, forward, record FIFO)   4,912
   Crossbar (T2 queues, T3 and T4)                   2,256
   T1 capture and skid, 8 partitions                 1,032
   Threshold copies beside the bank row              392
   T9 record bus, T10 flit and skid                  672
   Register file, AHB slave and bridge               616
   Reset synchronizers                               24
   ================================================= ===========

The registers alone come to 57% of 17,000 cells. The kit has no flip-flop with
an enable, so every held register needs a clock gate or a mux, and the 16 banks
each compare their result with 7 thresholds of 28 bits. The first synthesis gave
70,384 cells. Clock-gated register groups, merging by leader in the crossbar and
a single flit register brought it to 49,084 without a change of function,
throughput or latency. The skid register at T10 then added 217 registers and
384 cells, so that ``fc_ready`` reaches only registers beside its pin. The die
has room for it, since the top's cells take 8,000 of the core's 111,600
um\ :sup:`2`.

Targets
-------

.. table:: Targets of the statement of work

   ============================================= ============================================= ==============================
   Target                                        Value                                         Checked by
   ============================================= ============================================= ==============================
   Core clock                                    1.0625 GHz (941 ps)                           sign-off timing
   Corner                                        SS, 0.63 V, 100 C with OCV, hold also at FF   sign-off timing
   Setup and hold uncertainty                    28 ps and 8 ps                                SDC, sign-off timing
   TM input and ``tm<i>_credit`` output delay    380 ps                                        port budgets
   Flow-control input and output delay           420 ps                                        port budgets
   AHB input and output delay                    2.0 ns                                        port budgets
   Insertion delay, pin to any flop              under 600 ps, both functional modes           own insertion script
   Skew                                          80 ps in a partition, 100 ps across           own skew script
   SLVT cells                                    at most 25% of each level and of the block    SLVT share check
   Utilization at start                          60% in partitions, 52% at top                 floorplan check in CI
   Top channels                                  at most 12 um                                 floorplan check in CI
   Routing layers                                M1 to M5 in partitions, M1 to M7 at top       sign-off routing
   Static IR drop                                at most 3% per rail, 2.5 mW per SRAM          sign-off ir
   Events per partition                          2 per ``port_clk`` cycle                      testbench run test=workload
   Updates into the banks                        8 per ``core_clk`` cycle, spread across banks testbench run test=workload
   Latency without contention                    at most 12 ``core_clk`` cycles                latency simulation
   Clock switch                                  no pulse under 470 ps and no lost event       clock switch simulation
   ============================================= ============================================= ==============================
