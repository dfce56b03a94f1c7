Mahaleb-CSA interface
=====================

Mahaleb-CSA (``csa_top``) keeps the occupancy and congestion level of 4,096 VOQs
for one group of eight ports. You connect eight ingress traffic manager (TM)
buses on the south edge, one flow-control flit bus toward the fabric interface,
and an AHB-Lite slave for configuration. Each of the eight port partitions
(``csa_port``, instances ``u_port0`` to ``u_port7``) serves one TM bus. This
document gives every rule that you need to drive the design and to check it from
its ports and registers.

Ports
-----

All resets are active low and asynchronous. A clock column names the clock in
which a port is sampled or launched, and ``port_clk i`` is partition i's clock
(``core_clk`` in fabric-locked mode, ``tm_clk`` in line-locked mode).

.. table:: Ports of ``csa_top``

   ================================ ===== ===== =========== ==================================================
   Port                             Dir   Width Clock       Function
   ================================ ===== ===== =========== ==================================================
   ``core_clk``                     in    1                 Core clock, 941 ps
   ``tm_clk``                       in    1                 Line clock, 1,000 ps, asynchronous
   ``hclk``                         in    1                 AHB clock, 4 ns, asynchronous
   ``scan_clk``                     in    1                 Scan shift clock, 10 ns
   ``core_rst_n``                   in    1                 Core reset (also clears every partition)
   ``port_rst_n``                   in    8                 Port reset, bit i for partition i
   ``hresetn``                      in    1                 AHB reset
   ``tm0_data`` .. ``tm7_data``     in    64    port_clk i  TM beat
   ``tm0_credit`` .. ``tm7_credit`` out   1     port_clk i  One-cycle pulse returns one beat credit
   ``fc_data``                      out   256   core_clk    Flit of 16 record slots
   ``fc_valid``                     out   1     core_clk    Flit valid
   ``fc_ready``                     in    1     core_clk    Fabric interface ready
   ``ahb_sel``                      in    1     hclk        HSEL
   ``ahb_addr``                     in    12    hclk        HADDR, byte address
   ``ahb_trans``                    in    2     hclk        HTRANS
   ``ahb_write``                    in    1     hclk        HWRITE
   ``ahb_size``                     in    3     hclk        HSIZE
   ``ahb_ready``                    in    1     hclk        HREADY of the bus
   ``ahb_wdata``                    in    32    hclk        HWDATA
   ``ahb_rdata``                    out   32    hclk        HRDATA
   ``ahb_readyout``                 out   1     hclk        HREADYOUT
   ``ahb_resp``                     out   1     hclk        HRESP (0 OKAY, 1 ERROR)
   ``scan_mode``                    in    1                 Selects ``scan_clk`` at every clock root
   ``scan_en``                      in    1                 Scan shift enable
   ``scan_in``                      in    18    scan_clk    Bits 2i+1:2i to partition i, 17:16 top chains
   ``scan_out``                     out   18    scan_clk    Same order, low in RTL until stitching
   ================================ ===== ===== =========== ==================================================

.. table:: Ports of ``csa_port``

   ============================ ===== ===== ================ ==============================================
   Port                         Dir   Width Clock            Function
   ============================ ===== ===== ================ ==============================================
   ``core_clk``, ``tm_clk``     in    1                      Source clocks of the clock switch
   ``scan_clk``                 in    1                      Scan shift clock
   ``core_rst_n``               in    1                      Core reset, clears both sides
   ``port_rst_n``               in    1                      Port reset, clears the port side
   ``tm_data``                  in    64    port_clk         TM beat
   ``tm_credit``                out   1     port_clk         Credit pulse
   ``upd_valid``                out   1     see note         Update valid
   ``upd_voq``                  out   12    see note         VOQ of the update
   ``upd_delta``                out   29    see note         Signed coalesced byte delta
   ``upd_ready``                in    1     core_clk         Top ready
   ``csr_req``                  in    1     core_clk         One-cycle request pulse
   ``csr_write``                in    1     core_clk         1 for a write, valid with ``csr_req``
   ``csr_addr``                 in    6     core_clk         Register word index, valid with ``csr_req``
   ``csr_wdata``                in    32    core_clk         Write data, valid with ``csr_req``
   ``csr_ack``                  out   1     core_clk         One-cycle answer pulse
   ``csr_err``                  out   1     core_clk         With ``csr_ack``, 1 if the port side was in reset
   ``csr_rdata``                out   32    core_clk         With ``csr_ack``, read data
   ``scan_mode``, ``scan_en``   in    1                      Scan control
   ``scan_in``                  in    2     scan_clk         Partition chains
   ``scan_out``                 out   2     scan_clk         Low in RTL until stitching
   ============================ ===== ===== ================ ==============================================

The ``upd_*`` outputs come from a ``port_clk`` register in fabric-locked mode
and from the core side of the crossing FIFO (a ``core_clk`` register) in
line-locked mode. In both modes you sample them on ``core_clk``.

Data formats
------------

A VOQ index is ``{device[8:0], tc[2:0]}``. Every VOQ has one entry
``{level[2:0], occupancy[27:0]}`` in one of 16 banks, placed as follows.

.. table:: Entry placement

   ============ ================================= ==========================================
   Field        Value                             Note
   ============ ================================= ==========================================
   bank         ``device[3:0] ^ {tc, 1'b0}``      16 banks, one 128 x 64 SRAM each
   word         ``{device[8:4], tc[2:1]}``        7 bits
   half         ``tc[0]``                         half 0 in bits 30:0, half 1 in bits 62:32
   ============ ================================= ==========================================

The map is one-to-one. Bits 31 and 63 of a word are unused and written 0. From
bank b, word w and half h you recover ``tc = {w[1:0], h}``, ``device[8:4] =
w[6:2]`` and ``device[3:0] = b ^ {tc, 1'b0}``.

.. table:: Bus formats

   ============== ======= =========================================================================
   Item           Width   Layout
   ============== ======= =========================================================================
   TM beat        64      event 0 in bits 31:0, event 1 in bits 63:32
   TM event       32      ``{valid[31], voq[30:19], delta[18:0]}``, delta signed bytes
   Update         41      ``upd_voq[11:0]``, ``upd_delta[28:0]`` signed
   Flit           256     slot s in ``fc_data[16*s+15:16*s]``, s = 0..15
   Record         16      ``{valid[15], level[14:12], voq[11:0]}``
   ============== ======= =========================================================================

TM bus and credits
------------------

The TM sends at most one beat per ``port_clk`` cycle, launched from the clock
that ``port_clk`` follows (``core_clk`` or ``tm_clk``) and sampled on its rising
edge. The same holds for ``tm<i>_credit`` in the other direction. A beat with
both valid bits
0 is idle. You may drive an idle beat in any cycle, and the partition ignores
its other bits. A beat with one or two valid events uses one credit, and the TM
may send it only while it holds a credit. Each valid event is taken on its own,
so a beat may carry event 0 alone, event 1 alone, or both.

The partition has 8 beat credits. After the port side leaves reset, it waits 16
``port_clk`` cycles and then returns all 8 credits as ``tm_credit`` pulses, at
most one per cycle. The TM is reset together with its partition (by
``port_rst_n[i]`` or ``core_rst_n``) and starts with no credit. The wait covers
the TM's own reset synchronizer, so no pulse reaches a TM still in reset.

A credit is owed when a beat leaves the input queue. Owed credits are counted
and returned one per cycle. Without a stall and with no clock switch pending,
a beat sampled by the partition at edge 0 has its credit pulse high between
edges 3 and 4 at the latest. A TM that samples the pulse at edge 4 can send a
beat that is sampled at edge 5, so the round trip is 5 cycles and 8 credits
sustain one beat per cycle. No credit is returned while a clock switch is
pending, and the owed credits follow once the new clock runs. A TM that sends a non-idle beat without a credit breaks
the protocol, and the outcome is undefined.

Updates from a partition
------------------------

An update is transferred at a ``core_clk`` edge where ``upd_valid`` and
``upd_ready`` are both 1. Once ``upd_valid`` is 1, it stays 1 with ``upd_voq``
and ``upd_delta`` unchanged until the transfer. ``upd_ready`` is a register of
the top and does not depend on ``upd_valid``. It is 0 during core reset and bank
initialization, and whenever the top's capture buffer for that partition is
full. A partition evicts an entry even when its sum is 0, so an update
can carry a zero delta. The updates of one VOQ leave a partition in the order in
which their deltas were taken from the TM.

Each partition holds ``COALESCE_DEPTH`` (35) entries. A missing VOQ takes the
entry at a ring pointer, which steps once per allocation and once for each entry
that a flush or a timer request walks over, empty or valid. The entries are
therefore replaced in the order in which they were allocated, and a VOQ stays in
the buffer until the pointer has made 35 further steps. Without a flush or the
flush timer, that is 35 further allocations. An event whose VOQ is in the buffer is a hit and leaves
no update of its own.

Register port of a partition
----------------------------

The top sends a request as a one-cycle ``csr_req`` pulse with ``csr_write``,
``csr_addr`` and ``csr_wdata`` valid in that cycle. The partition answers with a
one-cycle ``csr_ack`` pulse, with ``csr_rdata`` and ``csr_err`` valid in that
cycle. ``csr_rdata`` is 0 for an error. On a write it carries no data and the top
ignores it, and a register may answer with its value from before the write.
Core-side registers and
unmapped indexes answer within two ``core_clk`` cycles. Port-side registers
answer through a handshake with ``port_clk``, so their answer depends on that
clock running. A port-side access while the port side is in reset answers with
``csr_err`` = 1 and does nothing. The top never has more than one request
outstanding toward a partition.

Flow-control flits
------------------

A flit is transferred at a ``core_clk`` edge where ``fc_valid`` and ``fc_ready``
are both 1. Once ``fc_valid`` is 1, it stays 1 with ``fc_data`` unchanged until
the transfer. ``fc_ready`` may fall at any time, and the design then holds
records without loss. Back pressure fills a skid register of one flit behind
the pins, then the record FIFOs, then stops the banks, and finally drops
``upd_ready``.

Slot s carries only records of bank s, and a flit holds at most one record per
bank. A load edge is an edge where ``fc_valid`` is 0 or ``fc_ready`` is 1. Two
flits transferred at edges t and t+1 carry no record in the same slot when edges
t-2 and t-1 were load edges too, so with ``fc_ready`` held at 1 each bank sends
at most one record every two cycles. Right after a stall, the
flit that waited at the pins, the flit in the skid register and the next flit
can each carry a record in one slot and be sent at consecutive edges. A flit
with no valid slot is never sent. The records of one VOQ therefore
appear in the slot of its bank, in the order of the bank's operations on that
entry, one per flit at most. Records of different banks keep no order
between them, even when their updates came from one partition.

A record is sent when an operation changes the entry's level, and for every
entry during bank initialization. It carries the new level.

Occupancy and level
-------------------

Each bank operation adds a signed delta to the entry's occupancy and clamps the
result to the range 0 to 2\ :sup:`28` - 1. The delta of one operation is the
32-bit sum of every update to that entry granted in the same cycle. The level is
then the number of k in 1..7 for which the new occupancy is at least
``LEVEL_THRESH_k``. The thresholds need no order, and a threshold of 0 always
counts.

Without clamping, the occupancy is exactly the sum of every delta that reached
the entry, in any grouping. Once a clamp acts, the result depends on how the
partitions coalesced the deltas and how the crossbar merged them, which you
can't predict from the ports. Check saturation with deltas of one sign only
(all positive up to 2\ :sup:`28` - 1, or all negative down to 0), for which
every grouping gives the same result.

A change of a threshold takes effect at the next operation on each entry. An
entry's level is not recomputed until then, and no record is sent for the
change alone. An entry probe reads the entry and writes nothing, so it does not
recompute the level either.

AHB-Lite slave
--------------

The slave serves single 32-bit transfers on ``hclk``. It samples an address
phase when ``ahb_sel``, ``ahb_ready`` and ``ahb_trans[1]`` are all 1, and treats
SEQ as NONSEQ, so a burst is taken as a sequence of singles. IDLE and BUSY
answer OKAY with no wait state. Every access crosses to ``core_clk``, so the
data phase has wait states (``ahb_readyout`` = 0). A write answers OKAY only
after the register has been written in its own domain, so a read that follows
returns the new value. Every access completes within 32 ``hclk`` cycles of its
address phase, the time-out included. ``ahb_rdata`` is valid only in the last
cycle of an OKAY read.

An ERROR is the usual two-cycle response, with ``ahb_resp`` = 1 and
``ahb_readyout`` = 0 in the first cycle and both 1 in the second. An access
that answers ERROR writes nothing, except the timed-out write described below.
The checks are made in this order, and the first that applies decides.

.. table:: AHB answers

   ===================================================================== ===================================
   Access                                                                Answer
   ===================================================================== ===================================
   ``ahb_size`` other than ``3'b010``, or ``ahb_addr[1:0]`` not 0         ERROR
   Any address during core reset or the first ``hclk`` edge after it      ERROR
   Any register of partition i while ``PORT_STALE[i]`` is 1               ERROR at once
   Port-side register of partition i while its port side is in reset      ERROR (``csr_err``)
   Partition i register with no ``csr_ack`` in 64 ``core_clk`` cycles     ERROR, partition i marked stale
   Unmapped address                                                       OKAY, reads 0, write ignored
   Write to a read-only register or field                                 OKAY, ignored
   Any other access                                                       OKAY
   ===================================================================== ===================================

The hclk side sees ``core_rst_n`` as soon as it is asserted, and aborts an
access in flight with ERROR. It serves an address phase sampled at the second
rising ``hclk`` edge after the core reset is released, and at any later edge.
One sampled at the first edge answers ERROR. While ``hresetn`` is
asserted the slave is in reset, with ``ahb_readyout`` = 1 and ``ahb_resp`` = 0,
and the bus master must be in reset too. The slave serves an address phase sampled at the third rising
``hclk`` edge after ``hresetn`` rises, and at any later edge.

Register map
------------

Fields not listed read 0 and ignore writes. Addresses are byte addresses.

.. table:: Top registers

   ============= ================ ====== ============== ===========================================================
   Address       Name             Access Reset          Fields
   ============= ================ ====== ============== ===========================================================
   0x000         ID               RO     0x4353_4101    [31:0] design identifier
   0x004         STATUS           RO                    [0] INIT_DONE, [15:8] PORT_STALE[7:0],
                                                        [23:16] PORT_IN_RESET[7:0]
   0x010..0x028  LEVEL_THRESH_k   RW     k << 22        [27:0] threshold k at 0x010 + 4*(k-1), k = 1..7
   0x030         MEAS_CTRL        RW     0              [0] RUN
   0x034         MEAS_CYCLES      RO     0              [31:0] ``core_clk`` cycles while RUN
   0x038         MEAS_UPDATES     RO     0              [31:0] updates granted by the crossbar while RUN
   0x03C         MEAS_RECORDS     RO     0              [31:0] records transferred in flits while RUN
   0x040         ENTRY_SELECT     RW     0              [11:0] VOQ, a write starts an entry probe
   0x044         ENTRY_DATA       RO     0              [31] DONE, [30:28] level, [27:0] occupancy
   0x800..0xFFC  PARTITION_i      per k                 register k of partition i at 0x800 + 0x100*i + 4*k
   ============= ================ ====== ============== ===========================================================

``PORT_IN_RESET[i]`` rises as soon as partition i's port side enters reset and
falls only after the port side has left it, so an access made after it reads 0
reaches a running port side. ``INIT_DONE`` rises when every bank has cleared its
256 entries.

Writing ``RUN`` = 1 while it is 0 clears the three counters and starts them.
Writing 1 while it is 1 changes nothing, and writing 0 freezes them. The
counters wrap at 2\ :sup:`32`. ``MEAS_UPDATES`` counts each partition update
once when the crossbar grants it, merged updates included and probes excluded.
``MEAS_RECORDS`` counts valid slots of transferred flits, and shows them two
cycles after the transfer, initialization records
included. Each counter is read at its own cycle, so freeze them before you
read a consistent set.

A write to ``ENTRY_SELECT`` clears ``DONE`` and starts a probe, a zero-delta
read of that entry through its bank pipeline. It writes nothing and sends no
record. The probe is granted at T3 in a cycle with no update for that bank. If it
has waited 16 cycles, the bank's next grant is withheld for one cycle, so a
probe completes even under full load of updates. Like any operation it needs a
free slot in its bank's record FIFO, so it waits while ``fc_ready`` holds that
FIFO full. A probe is never a forward source with a level of its own, so an
update right behind it sees the stored level. It is ordered after every update granted
to that bank before it, and before every update granted after it. When it
completes, ``ENTRY_DATA`` holds the entry's occupancy and stored level and
``DONE`` is 1. A write to ``ENTRY_SELECT`` while a probe is still pending is
ignored, so wait for ``DONE`` first. A probe written during bank initialization
waits for ``INIT_DONE``.

.. table:: Partition registers (``csr_addr`` = k)

   ===== ============== ====== ====== ======= =================================================================
   k     Name           Side   Access Reset   Fields
   ===== ============== ====== ====== ======= =================================================================
   0     PORT_CTRL      core   RW     0       [0] CLK_SEL, 0 for ``core_clk`` (fabric-locked), 1 for ``tm_clk``
   1     PORT_STATUS    core   RO             [0] CLK_ACTIVE (source now running), [1] SWITCH_BUSY,
                                              [2] PORT_IN_RESET
   2     FLUSH          port   RW     0x2     write [0] = 1 starts a flush, read [0] FLUSH_BUSY,
                                              [1] BUFFER_EMPTY
   3     FLUSH_PERIOD   port   RW     0       [15:0] ``port_clk`` cycles between timer evictions, 0 is off
   4     EVENT_COUNT    port   RO     0       [31:0] valid events taken since the port reset, wrapping
   8..15 TC_TOTAL_0..7  port   RO     0       [31:0] signed wrapping sum of event deltas of TC k-8
   ===== ============== ====== ====== ======= =================================================================

Unmapped indexes answer from the core side (read 0, OKAY), even while the port
side is in reset. ``BUFFER_EMPTY`` is 1 when the coalescing buffer, the eviction
queue, the crossing FIFO and the egress registers are all empty, that is, when
everything the partition has taken has been sent to the top. The core side
adds the state of the FIFO's read side and of the output register to the port
side's answer, so the bit never reads 1 while an update is still held. A write of
``CLK_SEL`` while ``SWITCH_BUSY`` is 1 is ignored, and a write of the value
already selected starts no switch.

The flush timer evicts the longest-held valid entry every ``FLUSH_PERIOD``
cycles, in a cycle where no miss needs the slot. The request is served at the
ring pointer, which steps over empty entries one per cycle, so an eviction can
follow the timer by up to 35 cycles. The timer raises no request while the
buffer is empty. After a nonzero value is written to ``FLUSH_PERIOD``, the first
request comes within that many cycles of the write, and exactly that many when
the timer was off. A period that ends while an earlier timer request is still
pending may or may not add an eviction. ``FLUSH_BUSY`` reads 1 while a flush or
a timer request is pending or any update is still held in the partition.
Entries that stay in the coalescing buffer do not set ``FLUSH_BUSY``.

Resets
------

Each reset is asserted asynchronously and released through two flops in every
clock that it reaches. Hold each reset for at least 20 ns. Logic leaves reset
at the third rising edge of its clock after the reset input rises, when the rise
is clear of an edge. The Mahaleb-CSA specification derives the length
(Resets).

.. table:: What each reset does at the ports

   ================= =================================================================================
   Reset             Effect
   ================= =================================================================================
   ``core_rst_n``    Resets the top, every partition's core and port sides and the attached TMs.
                     Clock switches return to ``core_clk`` (``CLK_SEL`` = 0), thresholds to k << 22.
                     ``fc_valid`` falls at the first ``core_clk`` edge after ``core_rst_n`` falls,
                     and a flit can still be transferred at that edge. ``upd_ready`` is 0, and AHB
                     accesses answer ERROR. After it, the banks initialize, and each TM gets its 8
                     credits back as described above.
   ``port_rst_n[i]`` Resets partition i's port side and its TM. ``tm<i>_credit`` stays 0, and
                     port-side registers of partition i answer ERROR. Other partitions, the banks
                     and the flits go on. Credits restart 16 cycles after the release.
   ``hresetn``       Resets the AHB slave only. An access in flight is dropped with no answer, and a
                     write in it may or may not take effect. Traffic is not disturbed.
   ================= =================================================================================

Bank initialization starts when the core reset is released. Each bank clears
its 128 words in order, one word at a time, and sends a level-0 record for both
entries of each word (half 0 first), as soon as its record FIFO has room for
both. ``fc_valid`` may therefore be 1 during initialization, for these records
only. You receive exactly 4,096 level-0 records, each VOQ once, and in each
bank's slot in word order. ``upd_ready`` rises and ``INIT_DONE`` reads 1 after
every bank has cleared its last word and its last initialization record has
left its record FIFO, so initialization needs ``fc_ready``. With ``fc_ready`` held 1, initialization
takes about 520 ``core_clk`` cycles, since each bank sends one record every two
cycles.

A port reset alone discards whatever partition i holds, and the banks keep the
sum over all partitions, so its share can't be removed later. Give it alone only
after the TM has stopped and a flush has ended with ``BUFFER_EMPTY`` = 1, and
the state stays exact. In mid-traffic the occupancy of each VOQ v is short by
the deltas that partition i had taken from the TM for v but not yet transferred
to the top. Because a partition sends the updates of one VOQ in order, the part
of partition i's events for v that reached the bank is always a prefix of them,
taken at an event boundary. Entries that partition i never touched, and the
contributions of the other partitions, stay exact. ``EVENT_COUNT`` and
``TC_TOTAL_0..7`` of partition i restart from 0.

Clock switch
------------

You request a switch by writing ``CLK_SEL``. Stop the TM before the write, and
restart it only after ``SWITCH_BUSY`` reads 0. The partition stops returning
credits and holds its flush timer. Updates already in the partition keep flowing
on ``upd_*`` until every stage from the beat register to the egress registers has
been empty, and ``tm_credit`` low, for one cycle. Only then is ``upd_valid``
held low, the running source closed and the other opened, and the egress select
changed. Each ``port_clk`` pulse is a whole pulse of one source. No update is
lost or repeated. A beat that the partition samples before the drain ends is
processed normally and delays the switch. A beat sent later is lost, and since
that moment can't be seen at the ports, the TM must be stopped before the
write.

If the new source is not running, the switch does not complete,
``SWITCH_BUSY`` stays 1 and port-side accesses to that partition time out. ``core_rst_n`` then returns the partition
to ``core_clk`` even when ``tm_clk`` has stopped.

Where requests meet
-------------------

.. table:: Outcomes of requests on one address or resource

   ======================================================== ==========================================================
   Case                                                     Outcome
   ======================================================== ==========================================================
   Two events of one beat on one VOQ                        Summed into one delta before Match. Both count in
                                                            ``EVENT_COUNT`` and ``TC_TOTAL``.
   Two events of one beat that both miss                    Event 0 allocates first. The two victims leave in that
                                                            order.
   An event on the VOQ evicted in the same beat             Added to the evicted update, so nothing is lost.
   The same, where the sum would leave the 29-bit range     The event is sent as an update of its own, after the
                                                            evicted one.
   An event on that VOQ in the next beat                    A miss, since the tag already names the new owner. A
                                                            new entry starts and its update follows the first.
   An add that would leave the 29-bit range                 The entry is sent with its old sum and restarts in place
                                                            with the event. The ring pointer does not move. Input
                                                            stalls while the eviction queue is full. The sum stays
                                                            exact.
   Same-entry updates from several partitions, one cycle    Merged at T4 into one operation with a 32-bit sum and
                                                            one saturating add, so a clamp acts on the sum and not
                                                            on each update. At most one record results.
   Same bank, different entries, one cycle                  Round-robin order. The others wait, nothing is lost.
   Same-entry operations 1, 2 or 3 cycles apart in a bank   The later one uses the earlier result and level by
                                                            forwarding. Three apart, the earlier one writes on the
                                                            edge of the later read, so the value comes from a
                                                            register and never from the SRAM.
   The two entries of one word, 3 cycles apart              The write is masked to its own entry, which the later
                                                            operation does not use. Nothing waits.
   Entry probe and in-flight updates                        The probe sees every update granted to the bank before
                                                            it and none after it.
   Threshold write and in-flight operations                 Order free. An operation near the write uses either
                                                            value of each threshold.
   AHB access to a domain in reset                          ERROR, as in the table of AHB answers.
   Register port time-out and a late ``csr_ack``            ERROR after 64 cycles and ``PORT_STALE[i]`` = 1. Later
                                                            accesses to partition i answer ERROR at once until the
                                                            late ``csr_ack`` arrives and is discarded, or until
                                                            ``core_rst_n``. A timed-out write may still take effect.
   ``hresetn`` during a partition access                    The access is dropped and partition i is stale until
                                                            its ``csr_ack`` arrives, as after a time-out.
   Clock switch with traffic                                Drain first, then mask ``upd_valid``. Owed credits are
                                                            returned after the switch.
   Flush with traffic                                       Every entry valid when the flush starts is evicted.
                                                            Entries allocated during it may stay. New events are
                                                            taken normally and every sum stays exact.
   Flush write while a flush runs                           The walk starts again over every entry, so the flush
                                                            ends later. Every entry valid at either write is evicted.
   Flush started while a switch is pending                  The flush runs, and the switch waits for it and its
                                                            evictions to drain.
   Port-side access during a clock switch                   Waits while ``port_clk`` is stopped and completes well
                                                            inside the 64-cycle time-out.
   Port reset and clock switch, in either order             The switch completes, at the latest after the release,
                                                            since the reset empties every stage. Credits follow the
                                                            16-cycle wait and the switch.
   Bank initialization records                              4,096 level-0 records, each VOQ once, before any
                                                            update is taken.
   Records of one VOQ                                       In operation order, in the slot of its bank.
   Records of different banks                               Order free.
   Updates of one VOQ from different partitions             Order free, except that same-cycle ones merge.
   ======================================================== ==========================================================

Throughput and latency
----------------------

A partition takes two events per ``port_clk`` cycle when half of them hit its
buffer, which gives one update per cycle. It keeps that rate when the misses
come two to a beat in runs of up to two beats, each run followed by as many
beats with two hits. Longer runs make it stall, as the Mahaleb-CSA
specification derives (Throughput and latency). The top grants up to 8 updates per
``core_clk`` cycle, one operation per bank per cycle, when in each cycle the
partitions' updates go to different banks or merge on one entry. With random
banks, head-of-line blocking lowers the figure, as the Mahaleb-CSA
specification derives (Throughput and latency).
The testbench measures both with ``EVENT_COUNT`` and the ``MEAS`` counters in
fabric-locked mode, and the partition's rate also with runs of two beats of two
misses.

Without contention, a record whose update is on ``upd_*`` in cycle 0, with
``upd_ready`` = 1, is on ``fc_data`` with ``fc_valid`` = 1 in cycle 10. The
limit is 12 cycles.

At the ports of ``csa_top``, take a beat that evicts an entry whose update
changes the level, without contention and with ``fc_ready`` at 1. In
fabric-locked mode the victim's record is transferred 18 ``core_clk`` cycles
after the edge at which the partition samples the beat. In line-locked mode it
takes 7 ``tm_clk`` cycles and then 13 to 14 ``core_clk`` cycles, depending on
the phase of the two clocks, which is 20.4 to 21.4 ``core_clk`` cycles with
``tm_clk`` at 1,000 ps.
