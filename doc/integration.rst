Mahaleb-CSA integration notes
=============================

Mahaleb-CSA is delivered as one hardened block, ``csa_top``, which you place
eight times in the switch ASIC, once for each group of eight 800G ports. Each
copy contains eight copies of the hardened partition ``csa_port``
(``u_port0`` to ``u_port7``) and 16 ``fakeregfile_128x64`` SRAMs. The behaviour
at the ports is given in the Mahaleb-CSA interface, and the design and its
budgets in the Mahaleb-CSA specification.

The partition is signed off as run port-r5, which passes sign-off in all three
modes. The top is routed as run top-r6, which holds eight copies of port-r5, but
it is not signed off. Every measured figure in these notes is therefore interim
and names its run, which is top-r6 or port-r5 wherever those runs measured it.
The top's figures will move when these items are closed:

.. table:: Open items of the top's sign-off (top-r6)

   ============================ =================================================================
   Item                         Figure
   ============================ =================================================================
   Hold in scan shift at FF     -0.8 ps on one endpoint, a T1 flop into a crossbar queue's body
                                register
   Line-locked TM ports         counted by sign-off from the ideal ``tm_clk`` edge, which the
                                Clocks and balancing section explains
   ============================ =================================================================

In the top's sign-off of top-r6, setup at SS, hold in both functional modes and
the electrical limits pass, and in line-locked mode only the TM ports miss.

Hand-off views
--------------

``make handoff`` writes every view into ``build/handoff`` from the routed
databases of the final stages of both levels. It takes the final stages as the
build holds them and never reroutes a block. ``stamps.txt`` in the folder names
the two final stages and says when their stamps come from older flow files, and
``files.txt`` lists every file with its SHA-256. For top-r6 and port-r5 the
target wrote 25 files in about eight minutes.

.. table:: Views in ``build/handoff``

   =========== ================================== ==============================================================
   View        Files                              How ``make handoff`` produces it
   =========== ================================== ==============================================================
   GDS         ``csa_top.gds``                    Copied from the top's final stage, whose stream-out merges the
                                                  routed partition's GDS into ``csa_port`` and the kit's cells
   LEF         ``csa_port.lef``, ``csa_top.lef``  ``write_abstract_lef`` on the routed database, with one
                                                  obstruction over the whole outline on every routing layer of
                                                  the level (``flow/scripts/abstract.tcl``)
   Liberty     ``csa_port_SS.lib``, ``_TT``,      ``write_timing_model``, one OpenROAD session for each corner, on
               ``_FF``, and the same for          that corner's SPEF, from ``flow/csa_port/views.sdc`` or
               ``csa_top``                        ``flow/csa_top/views.sdc``. The top's rest on the partition
                                                  views made just before
   Netlist     ``csa_port.v``, ``csa_top.v``      Copied from the final stage. ``csa_top.v`` instantiates
                                                  ``csa_port`` and the SRAMs as cells, and both keep the
                                                  taps, fillers and decaps, which have no Liberty
   SPEF        ``csa_port_SS.spef``, ``_TT``,     SS copied from the final stage, TT and FF extracted again from
               ``_FF``, and the same for          the final database, each in a session of its own
               ``csa_top``                        (``flow/scripts/handoff.tcl``)
   SDC         ``constraints/csa_port/*.sdc``,    Copies of ``constraints/``, three modes for each level, and
               ``constraints/csa_top/*.sdc``,     ``sdc.tcl``, the sign-off installation's file that every one
               ``constraints/sdc.tcl``            of them sources for ``at_mean_arrival``
   =========== ================================== ==============================================================

The view SDCs define ``core_clk``, ``tm_clk``, ``scan_clk`` (and ``hclk`` at
the top) on their ports and leave both sources of every clock switch live.
They set no port delay, derate or uncertainty, and give the clock ports no
driving cell, because ``write_timing_model`` would add its delay to every arc
and your timing would count it again. ``scan_mode`` and ``scan_en`` are left
free, so the views keep the arcs of every mode. Disable the unused ones in each
mode of the chip, by pin group, as the top's own SDC does for its partitions:

.. table:: Arcs to disable on each ``csa_top`` view

   ================= ====================================================================================
   Chip mode         Arcs to disable
   ================= ====================================================================================
   ``fabric_locked`` every arc from ``tm_clk``
   ``line_locked``   the arcs from ``core_clk`` to ``tm<i>_data`` and ``tm<i>_credit``
   ``scan_shift``    every arc from ``core_clk``, ``tm_clk`` and ``hclk``
   ================= ====================================================================================

In both functional modes, hold ``scan_mode``, ``scan_en``, ``scan_clk`` and
``scan_in`` low. In scan shift, hold ``scan_mode`` and ``scan_en`` high.

``python3 tests/handoff_check/handoff_check.py`` reads every view back with the
tool that consumes it (LEF in OpenROAD, GDS in KLayout, Liberty, netlist, SPEF
and each mode's SDC in OpenSTA) and takes about two minutes. It judges no
timing or layout.

Outline and pins
----------------

Both outlines are fixed, and the final layouts of top-r5 and port-r5 match the
table. The block has no halo of its own, and its core starts 1.08 um inside the
die edge.

.. table:: Outlines

   ============ ==================== ==================== ============== ===================================
   Level        Die (um)             Core (um)            Routing        Supply pins
   ============ ==================== ==================== ============== ===================================
   ``csa_port`` 44.496 x 127.980     42.336 x 125.820     M1 to M5       M5 straps
   ``csa_top``  475.200 x 238.410    473.040 x 236.250    M1 to M7       M7 straps
   ============ ==================== ==================== ============== ===================================

Signal pins are 0.018 x 0.144 um on M3 on the north and south edges, and
0.144 x 0.024 um on M4 on the west edge. Buses run from bit 0 upward, west to
east along the north and south edges and south to north along the west edge.
Positions are pin centres, from the final layout of top-r5.

.. table:: Pins of ``csa_top``

   ================================================ ======= ===================== ==================================
   Pins, in order                                   Edge    Position (um)         Note
   ================================================ ======= ===================== ==================================
   ``tm0_data[63:0]``, ``tm0_credit``               south   x 8.397 to 48.105     under ``u_port0``
   ``tm<i>_data[63:0]``, ``tm<i>_credit``           south   about 50.5 i further  under ``u_port<i>``, i = 1 to 7
                                                            east                  (``tm7_credit`` at x 401.589)
   ``fc_data[255:0]``, ``fc_valid``, ``fc_ready``   south   x 412.101 to 473.013  east end
   ``core_clk``, ``tm_clk``, ``scan_clk``           north   x 237.213 to 238.005  middle of the edge
   ``core_rst_n``, ``port_rst_n[7:0]``              north   x 238.833 to 242.361  beside the clocks
   ``hclk``, ``hresetn``, ``ahb_sel``,              north   x 412.317 to 472.761  east end
   ``ahb_write``, ``ahb_ready``, ``ahb_addr``,
   ``ahb_trans``, ``ahb_size``, ``ahb_wdata``,
   ``ahb_rdata``, ``ahb_readyout``, ``ahb_resp``
   ``scan_mode``, ``scan_en``, ``scan_in[17:0]``,   west    y 175.404 to 235.500  above the SRAM row
   ``scan_out[17:0]``
   ================================================ ======= ===================== ==================================

The partitions stand in a row from the west at y = 5.94 um, ``u_port0`` at
x = 6.012 um and each next one 50.5 um further east, each above its own TM pins.
Inside the top, a partition's pins face the top's logic as follows (final
layout of port-r5).

.. table:: Pins of ``csa_port``

   ===================================================================== ======= =================== ===============
   Pins, in order                                                        Edge    Position (um)       Layer
   ===================================================================== ======= =================== ===============
   ``tm_data[63:0]``, ``tm_credit``                                      south   x 2.385 to 42.093   M3
   ``upd_valid``, ``upd_voq``, ``upd_delta``, ``upd_ready``,             north   x 2.277 to 21.069   M3
   ``port_rst_n``, ``core_rst_n``, ``scan_mode``, ``scan_en``,
   ``scan_in``, ``scan_out``
   ``core_clk``, ``tm_clk``, ``scan_clk``                                north   x 21.861 to 22.653  M3
   ``csr_req``, ``csr_write``, ``csr_addr``, ``csr_wdata``, ``csr_ack``, north   x 23.373 to 42.273  M3
   ``csr_err``, ``csr_rdata``
   ===================================================================== ======= =================== ===============

Supplies and keep-outs
----------------------

The supply pins below are those of the final layouts of top-r5 and port-r5.
The top's supply pins are 44 ``VDD`` and 44 ``VSS`` straps on M7, 0.544 um
wide, running north to south from y 1.071 to 237.339 um at a pitch of 10.8 um
(``VDD`` from x 3.480 to 468.424 um, each ``VSS`` 0.672 um west of its
``VDD``). Connect them from M8. A partition's supply pins are 8 ``VDD`` and 8
``VSS`` straps on M5, 0.12 um wide at a pitch of 5.4 um, which the top joins
from M6.

The top's LEF obstructs M1 to M7 over the whole outline, so your routing
crosses the block on M8 and M9 only. The routed top-r5 has no wire above M7.
The partition's LEF obstructs M1 to M5 over its outline, and the top crosses
the partitions on M6 and M7.

The GDS holds no layout for the SRAMs. The kit's ``fakeregfile_128x64`` has an
empty cell, so the 16 instances are empty, and you must place the real memory's
layout there. The top's stream-out merges the kit cells from the kit and again
from the partition's GDS, so the kit cells used in both levels hold every shape
twice. In the hand-off GDS of top-r3 the copies coincide exactly. The GDS of
top-r5 has not been checked for this.

Clocks and balancing
--------------------

.. table:: Clocks at the ``csa_top`` pins

   ============ ========== ====================================================================
   Clock        Period     Reaches
   ============ ========== ====================================================================
   ``core_clk`` 941 ps     the top's logic and SRAMs, every partition's core side, and the
                           partitions' port sides in fabric-locked mode
   ``tm_clk``   1,000 ps   the partitions' port sides in line-locked mode, through their switches
   ``hclk``     4 ns       the AHB slave and the hclk side of its bridge
   ``scan_clk`` 10 ns      every register in scan shift
   ============ ========== ====================================================================

For your clock tree, treat each clock pin of ``csa_top`` as a sink whose
insertion delay is the mean arrival at the registers behind it. That mean is
also the edge that the block's port budgets count from. A register's arrival is
taken midway between its early and late arrival, with the 5% derates, on the
routed layout with extracted parasitics. The figures of ``core_clk``, ``hclk``
and ``scan_clk`` are sign-off's own measure over the top's own registers, since
a partition's registers lie inside its view.

.. table:: Mean register arrival behind each ``csa_top`` clock pin (ps, interim)

   ============ ==================================== ====== ============ ====== ==================================
   Clock        Modes                                SS     TT           FF     Run
   ============ ==================================== ====== ============ ====== ==================================
   ``core_clk`` ``fabric_locked``, ``line_locked``   397.7  306.1        255.5  top-r6 sign-off
   ``hclk``     ``fabric_locked``, ``line_locked``   177.9  132.8        108.8  top-r6 sign-off
   ``scan_clk`` ``scan_shift``                       409.2  315.0        263.1  top-r6 sign-off
   ``tm_clk``   ``line_locked``                      405.8  not measured 278.3  flat timing of top-r6 with port-r5
   ============ ==================================== ====== ============ ====== ==================================

``tm_clk`` reaches registers only inside the partitions, so sign-off finds no
register of the top to measure it by. Its row is measured by flat timing of
both routed netlists, each with its own parasitics, as the mean over the 32,784
``port_clk`` registers of the eight partitions in line-locked mode. Flat timing
runs at SS and FF only, so TT is not measured.

The TM budgets count from the mean of each partition's own TM registers, the 64
that capture ``tm<i>_data`` and the 2 that drive ``tm<i>_credit``. In
line-locked mode that mean lies at 396.0 to 398.7 ps at SS and 274.8 to
276.9 ps at FF, depending on the partition. In fabric-locked mode, on
``core_clk``, it lies at 384.0 to 386.8 ps at SS and 266.9 to 269.4 ps at FF.
The partitions' registers as a whole lie at a mean of 392.3 to 395.1 ps at SS
and 268.6 to 271.1 ps at FF in fabric-locked mode (the Skew report), close to
the top's own. All of these come from flat timing of top-r6 with port-r5.

The top's sign-off cannot see the partitions' TM registers, so it counts the
line-locked TM budgets from the ideal ``tm_clk`` edge, and they miss there by
about the latency. Flat timing counts them from the mean and meets them. The
Port budgets section gives both figures.

.. table:: Other clock figures (SS unless stated, with the 5% derates, interim)

   ======================================================= ============================ ====================================
   Figure                                                  Value                        Run
   ======================================================= ============================ ====================================
   ``core_clk`` pin to the eight partition clock pins      182.9 to 185.7 ps,           clock report of top-r6 with port-r5
                                                           129.2 to 131.8 ps at FF
   ``tm_clk`` pin to the eight partition clock pins        181.8 to 184.4 ps,           clock report of top-r6 with port-r5
                                                           129.0 to 131.1 ps at FF
   ``scan_clk`` pin to the eight partition clock pins      209.4 to 214.3 ps,           clock report of top-r6 with port-r5
                                                           142.5 to 145.9 ps at FF
   ``core_clk`` pin to the 16 SRAM ``rclk`` pins           405.2 to 438.3 ps,           clock report of top-r6 with port-r5
                                                           261.8 to 277.5 ps at FF
   ``hclk`` pin to its 141 registers                       176.9 to 203.6 ps            flat timing of top-r6 with port-r5
   Insertion from ``core_clk``, flat, every register       202.2 to 462.6 ps in both    clock report of top-r6 with port-r5
                                                           functional modes
   Insertion from ``tm_clk``, flat, 32,800 registers       198.2 to 459.1 ps            clock report of top-r6 with port-r5,
                                                                                        line-locked
   Partition output registers to the top's capture flops   at most 95.9 ps of skew      clock report of top-r6 with port-r5
   Skew over every ``core_clk`` register of the hierarchy  122.6 ps                     clock report of top-r6 with port-r5
   Partition clock pin to its registers                    220 to 266 ps, and 240 ps    port-r5 run record, and port-r5
                                                           as sign-off's clock latency  sign-off
   ======================================================= ============================ ====================================

The latency and insertion figures are late arrivals, the pin figures at the
first cell behind each partition clock pin. The specification limits insertion
to 600 ps from the ``core_clk`` or ``tm_clk`` pin in both functional modes, and
skew across the hierarchy to 100 ps. top-r6 meets the insertion limit, and the
skew limit between each partition's output registers and its capture flops.
Over every ``core_clk`` register of the hierarchy its skew is 122.6 ps, so that
limit is still missed. The Skew report lists the clock-tree budgets that are
still over, among them 103.9 ps of skew inside a partition against 80 ps and
214.3 ps from the ``scan_clk`` pin to the partition pins against 200 ps.

Port budgets
------------

Each budget is the external delay in the block's SDC, counted from the mean
register arrival of its clock in that mode. Every input has a minimum delay of
0 ps. Setup uncertainty is 28 ps and hold uncertainty 8 ps on every clock, the
derates are 5% early and late (10% on the SRAMs), every input is driven by
``BUFx2_ASAP7_75t_R`` and every output sees 4 fF.

.. table:: Budgets at the ``csa_top`` pins

   ============================================= ================ ======================= ================
   Ports                                         Direction        Clock (mode)            Budget
   ============================================= ================ ======================= ================
   ``tm<i>_data``                                in               ``core_clk`` (fabric),  380 ps
                                                                  ``tm_clk`` (line)
   ``tm<i>_credit``                              out              ``core_clk`` (fabric),  380 ps
                                                                  ``tm_clk`` (line)
   ``fc_ready``                                  in               ``core_clk``            420 ps
   ``fc_data``, ``fc_valid``                     out              ``core_clk``            420 ps
   AHB inputs                                    in               ``hclk``                2.0 ns
   ``ahb_rdata``, ``ahb_readyout``, ``ahb_resp`` out              ``hclk``                2.0 ns
   every data port                               in and out       ``scan_clk`` (shift)    4.0 ns
   ``scan_out``                                  out              functional modes        1,882 ps max
                                                                                          delay, no hold
   ``core_rst_n``, ``port_rst_n``, ``hresetn``   in, asynchronous every mode              941 ps max
                                                                                          delay, no hold
   ============================================= ================ ======================= ================

The partition's own SDC gives the TM pins 420 ps against ``port_clk``, and the
``upd_*`` and ``csr_*`` pins 470 ps against ``port_clk`` or ``core_clk``. Those
budgets lie inside the top and need nothing from you.

The TM ports are judged by flat timing, which counts their budgets from the mean
arrival at each partition's TM registers. The top's sign-off counts the
line-locked ones from the ideal ``tm_clk`` edge and lists them as a limit of the
tool. No hold repair is made against that figure, because the delay that it
asks for on every ``tm<i>_data`` input would break fabric-locked setup on the
same pins (the Mahaleb-CSA design review, DR-23).

.. table:: Worst port slack of top-r6 (interim)

   ================================== ============================ ============ ============ ==================================
   Ports, mode                        Counted from                 Setup at SS  Hold at FF   Run
   ================================== ============================ ============ ============ ==================================
   TM ports, ``fabric_locked``        mean TM register arrival     +166.0 ps    +33.0 ps     flat timing of top-r6 with port-r5
   TM ports, ``line_locked``          mean TM register arrival     +224.3 ps    +32.7 ps     flat timing of top-r6 with port-r5
   TM ports, ``line_locked``          ideal ``tm_clk`` edge        -171.1 ps    -228.9 ps    top-r6 sign-off
   every output, ``fabric_locked``    mean register arrival        +176.6 ps    +57.3 ps     top-r6 sign-off
   ================================== ============================ ============ ============ ==================================

In sign-off the ideal-edge setup miss lies on the eight ``tm<i>_credit``
outputs, and the hold miss on all 512 ``tm<i>_data`` inputs, which reads
-280.1 ps at SS and -246.9 ps at TT.

Clock switch and resets
-----------------------

In normal operation every partition runs fabric-locked on ``core_clk``, which
is the state after a core reset. To move partition i to ``tm_clk`` or back:

1. Stop TM i.
2. Write ``CLK_SEL`` (bit 0 of ``PORT_CTRL``, AHB address 0x800 + 0x100 i), 1 for
   ``tm_clk`` and 0 for ``core_clk``.
3. Poll ``PORT_STATUS`` (0x804 + 0x100 i) until ``SWITCH_BUSY`` (bit 1) reads 0.
4. Start TM i again.

The partition drains itself before the clocks change, and no update is lost.
A beat sent after the write can be lost, which is why the TM must be stopped
first. If the new source is not running, ``SWITCH_BUSY`` stays 1 and accesses
to that partition's port side time out, and a core reset then returns it to
``core_clk``. The Mahaleb-CSA interface (Clock switch) gives the full rules.

Every reset is active low, asynchronous, and held for at least 20 ns.

.. table:: Resets

   ================= ====================================================================================
   Reset             Rule
   ================= ====================================================================================
   ``core_rst_n``    Clears the top and every partition. Reset every TM with it. After the release the
                     banks initialize, about 520 ``core_clk`` cycles with ``fc_ready`` held 1, and send
                     4,096 level-0 records. ``INIT_DONE`` then reads 1 and ``upd_ready`` rises.
   ``port_rst_n[i]`` Clears partition i's port side. Reset TM i with it. Give it alone only after TM i
                     has stopped and a flush has ended with ``BUFFER_EMPTY`` = 1, or the occupancies lose
                     that partition's held deltas. Credits return 16 cycles after the release.
   ``hresetn``       Clears the AHB slave. An access in flight is dropped without an answer.
   ================= ====================================================================================

Scan
----

The block has 18 chains, all shifted by ``scan_clk`` at 10 ns with
``scan_mode`` and ``scan_en`` high. Each partition has two, and the top has two
of its own. The clock switches' control registers and the reset synchronizers
(12 in each partition, 24 at the top) are outside the chains. The lengths and
polarities are those that the scan shift simulation traced in the routed
netlists of top-r6 and port-r5, and it passed on all 18 chains. That simulation
holds ``core_clk``, ``tm_clk`` and ``hclk`` low and every reset asserted, which
keeps the registers outside the chains cleared, and shift has been simulated
only in that state.

.. table:: Scan chains

   ================================ ============================= ======== ==========
   Chain (``scan_in`` to            Registers                     Length   Polarity
   ``scan_out``)
   ================================ ============================= ======== ==========
   2i, i = 0 to 7                   partition i, ``port_clk``     4,138    true
   2i + 1, i = 0 to 7               partition i, core side        135      inverted
   16                               top, ``core_clk``             9,752    true
   17                               top, ``hclk``                 137      inverted
   ================================ ============================= ======== ==========

Chain 16 sets the shift time, 9,752 cycles or 97.5 us per load at 100 MHz. The
chains are not balanced.

Power and IR drop
-----------------

The static IR-drop limit of 3% per rail is shared as 1.0% inside a partition
and 2.0% at the top, since the drops of the two levels add. Both levels were
analysed with ideal supplies at their pins, so the drop of your grid down to
the M7 straps comes on top.

.. table:: Static IR drop (interim)

   ================== ======== ======================== ===================================
   Level              Budget   Drop, VDD and VSS        Run
   ================== ======== ======================== ===================================
   ``csa_port``       1.0%     0.31% and 0.31%          port-r5 sign-off
   ``csa_top``        2.0%     0.77% and 0.82%          top-r6 sign-off
   both levels        3.0%     1.08% and 1.13%          top-r6 with port-r5 (``make ir-sum``)
   ================== ======== ======================== ===================================

One ``csa_top`` draws 106.9 mW on the workload run (TT, fabric-locked, top-r6
sign-off), 0.94 W/mm\ :sup:`2` over its die. This includes 4.39 mW for each
partition (port-r5 sign-off) and 2.5 mW for each SRAM on top of what its
Liberty gives. The eight copies draw about 0.86 W.

Estimates
---------

These figures rest on views that are known to be approximate:

* Every path through an SRAM. The kit has a typical Liberty only, derated by
  10% at every corner. The same typical view is in the top's SS, TT and FF
  Liberty views. The worst setup path of top-r6 (+2.5 ps at SS) ends on SRAM
  write-data pins, so it rests on that view too.
* SRAM power and IR drop, which take the specification's 2.5 mW per SRAM on top
  of the Liberty's power.
* Power as a whole, whose activity comes from a simulation without cell delays,
  so glitch power is left out.
* The Liberty views, which are timing models of the boundary arcs with the
  clock latency folded in. The top's sign-off times the partitions by these
  views. Flat timing of top-r6 with port-r5 reads both routed netlists with
  their parasitics. It meets every mode, with +2.5 ps of setup at SS, +6.6 ps
  of hold at FF and +1.8 ps of hold in scan shift at FF, and its worst paths
  across a partition edge meet with +104.8 ps of setup at SS and +24.5 ps of
  hold at FF. Sign-off reads -0.8 ps of scan-shift hold at FF on one endpoint
  inside the top. Check hold at the ``csa_top`` boundary with margin.
* The SPEF of TT and FF, which equal SS's, since the kit has one set of
  extraction rules (one set of wire capacitances at every corner).
* The line-locked TM budgets at the top, which sign-off counts from the ideal
  ``tm_clk`` edge, and flat timing from the measured mean.
