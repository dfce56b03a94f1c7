Mahaleb-CSA design review
=========================

The architecture was reviewed before design work by working concrete cases
through it. Each finding below has a failing case, and the specification carries
its fix. A test marked planned does not exist yet. The rework of the top after
its first placement, and the coalescing depth chosen from the trial synthesis,
were reviewed the same way from the specification alone (third table).

.. csv-table:: Findings of the first review
   :header: "No.", "Failing case", "Severity", "Fix", "Covered by"
   :widths: 6, 40, 9, 30, 25

   "DR-1","VOQ V is evicted for X in beat n, and V's event in beat n+1 still hits the slot, so its delta goes to X.","serious","Tag and valid bit written at the end of Match.","testbench run test=hazards, credit and coalescing model"
   "DR-2","Two updates on one entry one cycle apart cross a threshold and return, and the second reads a stale level, so no record is sent.","serious","T7 takes the old level of a matching operation ahead.","testbench run test=hazards (1 to 4 cycles apart, both ways), bank pipeline model"
   "DR-3","A switch taken while the last eviction is still in Match or Accumulate loses the update or counts it several times.","serious","Drain every valid bit and ``tm_credit`` for one cycle before switching.","testbench run test=switch (last beat up to 15 cycles before the request), clock switch simulation"
   "DR-4","With bank = ``voq[3:0]``, one traffic class uses two banks and each partition falls to 0.5 events per cycle.","serious","Bank ``device[3:0] ^ {tc, 1'b0}``.","testbench run test=workload (one TC, 2.0 events per port cycle and 8.0 updates per core cycle)"
   "DR-5","A registered SRAM write moves the write to T8, and the operation three behind reads stale data.","minor","Write stays at the end of T7.","testbench run test=hazards (3 cycles apart)"
   "DR-6","Loading the forward register from the adder puts a second mux in the one-cycle loop.","minor","SRAM-or-forward choice made in T5.","sign-off timing of the routed top at SS (top-r3). No T6 loop path misses, and the T7 threshold compares into ``new_record_valid`` miss by up to 60.4 ps."
   "DR-7","A credit pulse held while ``port_clk`` stops is counted four times, and a pulse in the first cycle after reset reaches a TM still in reset.","serious","Owed credits counted, returned 16 cycles after reset, none during a switch.","testbench runs test=switch and test=port_reset (resets a cycle apart, each partition reset alone while its credit pulse is high), credits counted by the TM model"
   "DR-8","``tm_clk`` stops in line-locked mode, the partition never answers and AHB hangs.","serious","Core reset clears both enables, core-side select, 64-cycle time-out.","testbench run test=stall (stopped ``tm_clk``, ERROR, core reset, resume)"
   "DR-9","A port reset in mid-traffic drops buffered deltas, and the shared occupancy never recovers.","serious","Port reset alone only after drain and flush, offset stated.","testbench run test=port_reset (exact after drain, stated offset in mid-traffic, and exact after port resets given on ``BUFFER_EMPTY`` = 1 to a line-locked partition whose updates ``fc_ready`` low holds back, which fails on the RTL before commit ``aeb7a18``)"
   "DR-10","Disabling the unselected source's arcs removes live ``core_clk`` arcs in line-locked mode.","serious","Arcs disabled by pin group per mode.","flat timing across the hierarchy (``make flat-timing``) on the routed netlists of top-r3 and port-r3, in all three modes at SS and FF. It finds -49.1 ps of hold at FF from the partitions' output registers into the top's capture flops, which the hierarchical sign-off does not see (run top-r3)."
   "DR-11","With ``fc_ready`` low, hits of +262,143 wrap an entry's 29-bit sum after 513 beats.","minor","Overflowing add taken as a miss, 32-bit merge.","testbench run test=limits (``fc_ready`` low, maximum deltas)"
   "DR-12","Only ``scan_clk`` was defined in scan shift, so the switch's registers were unconstrained.","minor","``core_clk`` and ``tm_clk`` kept in scan_shift.","sign-off early run, sdc and constrained items in scan_shift. On the routed partition (port-r3) scan shift is timed on every register and misses hold by 4.8 ps at one scan input."
   "DR-13","A 1,000 ps Gray bound lets two 941 ps pointer steps skew into one capture.","minor","941 ps in both directions.","sign-off early run, sdc items"
   "DR-14","After a core reset alone the fabric keeps stale levels, since initialization sent nothing.","minor","Level-0 record for both entries of every cleared word.","testbench run test=core_reset (4,096 level-0 records)"
   "DR-15","A grant from partition 0 to bank 15 and back takes about 1,000 ps against 941 ps.","serious","Central crossbar, every die-crossing path registered.","sign-off timing of the routed top (top-r3). No crossbar grant path misses, but the crossbar merge sums (-46.9 ps) and the records counter of the register file (-64.2 ps) do."
   "DR-16","4,400 scan registers fill 1,600 of the planned 2,200 um2 of a partition.","serious","Outline from registers, 40 x 119 um.","trial synthesis and the partition outline in the specification (run port-p4)"
   "DR-17","A bank slice (548 registers) does not fit its 403 um2 channel, and the top's registers alone are 44% of 17,000 cells.","serious","Slices extend into the north region, top planned at 30,000 cells.","trial synthesis counts (runs top-p1 and top-p3)"
   "DR-18","592 bus wires against 516 free M6 tracks under the SRAM row.","serious","Buses also run over the SRAM row (about 1,090 tracks).","detailed route of the top (top-r3) on M2 to M7, with 64 markers after four passes and no overflow at global route. M6 carries the buses over the SRAM row in the routed picture."
   "DR-19","The band between partitions and SRAMs was a 38 um channel.","serious","SRAM row 6 um above the partitions, logic to the north region and east end.","floorplan check (channel widths)"
   "DR-20","Switch, test mux and ICG take 140 to 195 ps before any tree, over the partition budget.","minor","340 ps in the partition, 150 ps top trunk.","sign-off clocks of the routed partition (port-r4), with 531 ps of latency and 77 ps of skew. The clock report on top-r3 reads 875 ps of insertion delay, 141 ps between partition output registers and top capture flops, and 140 ps inside a partition, all over their limits, since the partition's pin-to-register latency is 470 ps and the top trunk 236 to 300 ps at SS against 340 and 150 planned."
   "DR-21","The SRAM Liberty charges 5.7 mW per macro ungated, on top of the 2.5 mW assumed.","minor","``rclk`` and ``wclk`` gated by their enables.","sign-off power (129.0 mW) and IR (0.98%) of the routed top pass (top-r3). The partition's IR passes at 0.23% (port-r3), which sums to 1.16% per rail."

.. csv-table:: Findings of the second review
   :header: "No.", "Failing case", "Severity", "Fix", "Covered by"
   :widths: 6, 40, 9, 30, 25

   "1","The operation three ahead writes on the edge that samples the next read, so a same-entry operation three cycles behind reads undefined data.","serious","T5 matches the operations 1, 2 and 3 ahead, the third from a register.","testbench run test=hazards (3 cycles apart), bank pipeline model"
   "2","With ``upd_valid`` masked from the request, the egress register never empties and the switch waits forever.","serious","Transfers go on until drained, masked only then.","testbench run test=switch (updates queued at the request), clock switch simulation"
   "3","A core reset alone zeroes the banks while the port sides keep buffered deltas and credits.","serious","``core_rst_n`` also resets every port side and its TM.","testbench run test=core_reset (core reset alone in mid-traffic)"
   "4","With ``fc_ready`` low, initialization overruns the record FIFO and level-0 records are lost.","serious","Clear a word only with room for both records, ``upd_ready`` after all entries.","testbench run test=core_reset (4,096 level-0 records after each core reset)"
   "5","A late ``csr_ack`` after a time-out answers the next access with the wrong data.","serious","Partition marked stale until the late ack or a core reset.","testbench run test=stall (late ``csr_ack`` discarded, timed-out write, and in every partition a read swept over the cycles around the late ``csr_ack`` that must return its own register)"

.. csv-table:: Findings of the review of the reworked top and the chosen depth
   :header: "No.", "Failing case", "Severity", "Fix", "Covered by"
   :widths: 6, 40, 9, 30, 25

   "R3-1","``fc_ready`` enters with 420 ps of input delay and must reach the record FIFO of bank 0, about 575 um away, in the same cycle. The estimate leaves +15 to -95 ps.","serious","Confirmed by run top-p3 (-90 ps). ``fc_ready`` now reaches only the flit packer's registers. Taken flags tell each record register one cycle later, so each bank sends at most one record every two cycles.","placed timing of ``fc_ready`` at SS (run top-p4), testbench runs"
   "R3-2","If a probe's recomputed level were a forward source, an update right behind it would take that level and lose a record after a threshold change.","serious","Holds, since a probe writes nothing and is no forward source, and its result carries the stored level. Stated in the interface.","planned: testbench case with updates 1 to 4 cycles behind a probe after a threshold write"
   "R3-3","The specification called the whole word undefined on a read and write collision, yet needed no forward for the other entry.","minor","The assumption that only the written bits are undefined is stated, and the SRAM model follows it.","smoke and testbench cases on the other entry of a word three cycles apart"
   "R3-4","A probe under ``fc_ready`` held low waits for a record slot, which the interface did not say.","minor","Stated in the interface.","documentation"
   "R3-5","The documents still gave 64 entries after the depth was set to 35.","minor","Depth and derivation stated, the workload built from ``COALESCE_DEPTH``.","documentation, testbench run test=workload"
   "R3-6","The T2 queue, merging by leader and the credit from T8 were worked cycle by cycle for throughput and order.","none","Hold as specified, with one update per cycle and no bubble. Eight credits cover the seven-cycle loop.","smoke runs at 8.000 updates per cycle"

The clock trees were planned again from the measured first pass (DR-22 to
DR-26), and the rebuilt structure, as the specification's Clocks and modes and
Clock trees sections state it, was reviewed from those sections and the
statement of work alone (CR-1 to CR-8).

.. csv-table:: Findings of the review of the measured clock trees
   :header: "No.", "Failing case", "Severity", "Fix", "Covered by"
   :widths: 6, 40, 9, 30, 25

   "DR-22","About 140 leaf buffers under 30 to 50 gate clones put 110 to 160 fF and 100 um of M5 on the partition's root net, 75 to 100 ps in the root buffer and 105 to 155 ps of spread.","serious","A fixed two-level distribution on double-width M5 ahead of gate clones, each driving its registers with no buffer below it. The budget is 340 ps pin to register, split by a trial.","routed partition of port-r5 at SS, with registers 220 to 266 ps after the clock pin and a spread of 46 ps. Sign-off of port-r5 passes (clock latency 240 ps, clock slew 59.5 ps at TT)."
   "DR-23","Line-locked TM budgets counted from the ideal edge need about 325 ps of hold delay on each ``tm_data`` input, which breaks fabric-locked setup on the same pins.","serious","Budgets counted from the mean arrival at the partitions' TM registers, judged by flat timing, no hold repair against the ideal edge.","flat timing of the TM ports in both functional modes (development run on top-r3 with port-r4: worst hold +30.9 ps in line-locked mode at FF, where sign-off reads -329.5 ps from the ideal edge), seen to fail with a 900 ps budget"
   "DR-24","15 + 25 + 30 ps of skew between output registers and T1 becomes 100 to 125 ps with the derates and off-centre output registers.","serious","Output registers within 10 ps and T1 within 15 ps of the partition's mean, skew as late launch against early capture.","per-partition skew report with derates (``make clock-report`` and the Skew report, development run on top-r3 with port-r4, over its limits). In the routed port-r5 the output registers lie 4 ps before to 12 ps after the mean, 2 ps outside the window."
   "DR-25","T1 flops on a raw ``core_clk`` tap keep ``core_clk`` in scan shift and lose every bit of the top's chains through them.","serious","A test mux at each T1 tap (``gen_capture[i].u_capture_test_mux``), fed from the partition's ``scan_clk`` leaf.","scan shift simulation through all 18 chains of the routed top"
   "DR-26","SRAM clock pins hung on their gates after the tree sit 30 ps after the latest register, 94 ps of hold on 2,300 SRAM inputs at FF.","minor","Each SRAM gate one level above the leaves, input hold repaired in the 12 um channels.","clock report of the SRAM pin arrivals, sign-off hold of the top at FF"

.. csv-table:: Findings of the review of the rebuilt clock structure
   :header: "No.", "Failing case", "Severity", "Fix", "Covered by"
   :widths: 6, 40, 9, 30, 25

   "CR-1","Below each T1 test mux and the top's own test muxes the tree builder builds one or two levels, so T1 lands about 155 ps before the partition's output registers and the top's registers 150 to 200 ps early, as in the first pass.","serious","The top's tree cells are SLVT so that its registers lie before the routed partition's mean, and chains delay each early branch and each T1 tree to it. The partition's mean comes with its routed views.","clock-tree stage of top-p8, with top registers at 414 to 540 ps against a mean of 453.6 ps and 361 of 8,772 outside 30 ps. The T1 flops of 5 of 8 partitions lie within 15 ps (open)."
   "CR-2","A minimum clock gate (``ICGx1`` RVT) drives an SRAM clock pin (25 fF) in 203 ps with 399 ps of slew, and a clone of 24 registers in 152 ps, against 43 ps for 3 registers.","serious","Clones are ``ICGx3`` SLVT, clusters at most 24 registers within 20 um. The top's SRAM gates are ``ICGx4`` SLVT, its other gates ``ICGx2`` SLVT.","routed port-r5, with a spread of 46 ps and a clock slew of 59.5 ps at TT in sign-off. At the tree stage of top-p8 the SRAM clock pins lie within 23.4 ps of the partitions' mean."
   "CR-3","Three clocks run side by side on the top's H-tree for about 310 um, and coupling from an asynchronous neighbour can move a stage by 10 to 30 ps, which OpenSTA does not see.","minor","The H-tree is routed at double spacing on M6 and M7. Its width stays at the minimum, since double width breaks the deck's width rules and the first wide width stopped the global router (top-p8).","coupling share of the H-tree nets in the routed SPEF (not yet measured on the routed top of top-r4)"
   "CR-4","The four fixed cells from the clock pin to the ``port_clk`` root take about 100 ps at SS, and the ``tm_clk`` side adds an AND gate.","minor","Figures given for each source from the routed run, and the 340 ps total is kept.","tree stage of port-r5, with the root 83 ps after the pin and 103 ps from the source with the port's driving cell. Routed, the ``tm_clk`` source reaches the registers 14 ps later than ``core_clk``."
   "CR-5","Views of the partition written after its tree hide the 49 ps of FF hold from its output registers into T1 that flat timing found.","minor","The top times and balances on the routed partition's views, each corner written by an OpenSTA run of its own, and flat timing judges the boundary.","flat timing at FF of ``upd_*`` into T1 in both functional modes"
   "CR-6","A core reset that lands during a ``tm_clk`` high phase cuts a ``port_clk`` pulse short, against the rule that no pulse is shorter than half a ``core_clk`` period.","minor","The rule is stated for switches, and the reset case and why it is harmless are stated in the specification.","specification (argued from the reset order, not simulated)"
   "CR-7","A clone wired to another gate's enable would go unseen if the comparison ran before the clock stage.","minor","Clones copy CLK, ENA and SE from their source gate, and only gates on a tree root that drive registers are cloned.","sign-off equiv and rtl on the routed partition of port-r5 (both pass with 206 clones)"
   "CR-8","In line-locked mode the bypass register on ``tm_clk`` drives the deselected input of the ``upd_*`` select into T1 on ``core_clk``, a crossing that the crossings table does not list.","minor","Listed as quasi-static, since the select changes only inside a switch, after the drain and with ``upd_valid`` masked.","sign-off crossings in line_locked, and the egress assertion that the bypass and skid registers hold while the line mode is set (SR-2)"

.. csv-table:: Findings of the review of the egress skid register
   :header: "No.", "Failing case", "Severity", "Fix", "Covered by"
   :widths: 6, 40, 9, 30, 25

   "SR-1","In line-locked mode with ``upd_ready`` low, the last update of a flush waits in the core-side output register while ``FLUSH`` reads ``FLUSH_BUSY`` = 0 and ``BUFFER_EMPTY`` = 1, and a port reset given then loses it.","serious","``BUFFER_EMPTY`` also needs Match, Accumulate, the eviction queue, the egress registers, the crossing FIFO and the output register empty, and ``FLUSH_BUSY`` covers the FIFO's read side and the output register.","testbench run test=port_reset (partition 6 line-locked, ``fc_ready`` low, port reset on each empty ``FLUSH``). On the RTL before the fix it fails with 19 of 24 updates lost."
   "SR-2","In line-locked mode the bypass data register loads the eviction queue's head with every update, so the deselected input of the ``upd_*`` select toggles on ``tm_clk`` and the hold that CR-8 relies on is false.","minor","The bypass data register loads only on a fabric-locked pop or from the skid register, the same function in fabric-locked mode.","assertion in the egress that the bypass and skid registers hold while the line mode is set. With the old load condition it fails seven of the partition's bench runs, among them test=line_locked and test=switch."
   "SR-3","The skid register worked cycle by cycle with ``upd_ready`` low for one and for many cycles with the queue full, misses in pairs at half hits, a clock switch, and a port or core reset while it holds an update.","minor","None needed. Order is kept, nothing is lost or repeated, and the stall sum keeps the queue within its 4 places.","testbench runs test=workload (paired misses, 2.0 events per port cycle), test=limits and test=switch; no run holds a skid update through a reset"
