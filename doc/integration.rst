Mahaleb-CSA integration notes
=============================

Mahaleb-CSA is delivered as one hardened block, ``csa_top``, which contains eight
copies of the hardened partition ``csa_port`` and all 16 SRAM macros. You place it
once for each group of eight 800G ports of the switch. These notes give what you
need around the block. The behaviour at its ports is in the interface
description, and the design and its budgets are in the specification.

Hand-off views
--------------

.. table:: Views of each level

   =============== ===================================================== ================================
   View            Produced by                                           State
   =============== ===================================================== ================================
   SDC, per mode   ``constraints/csa_top``, ``constraints/csa_port``     written for all three modes
   Netlist         ``make final-csa_port``, ``make final-csa_top``      not built yet
   LEF abstract    ``make tree-views-csa_port``, ``make views-csa_port`` from the partition's clock tree
   Liberty         one corner per session                                from the partition's clock tree
   GDS, SPEF       ``make final-csa_port``, ``make final-csa_top``      not built yet
   =============== ===================================================== ================================

The partition's views from its clock-tree stage carry propagated clocks on
estimated wires. The top is floorplanned, placed and given its tree on them,
and reads the routed partition's views from global routing on, where its hold
is repaired against them. Both abstracts block M1 to M5 over the whole
partition and have the same pins. Each corner's Liberty view is written in a
session of its own, since a session with several corners loaded gives every
view the slow corner's clock-to-output.

Pins and floorplan
------------------

The block is a 2:1 rectangle. Every TM bus and the flow-control bus sit on the
south edge, in the order of the TM's and the fabric interface's ports. TM bus i
lies under partition i, from the west, and the ``fc_*`` pins lie at the east end.
The AHB-Lite pins sit on the north edge at the east end, the clocks and resets at
the middle of the north edge, and the scan pins on the west edge. Signal routing
uses M1 to M7, and the supply pins are the M7 straps.

Clocks and modes
----------------

.. table:: Clocks at the block's pins

   ============ ========== =============================================================
   Clock        Period     Use
   ============ ========== =============================================================
   ``core_clk`` 941 ps     top logic, SRAMs, flow-control egress, partition core sides
   ``tm_clk``   1,000 ps   line-locked partitions; asynchronous to ``core_clk``
   ``hclk``     4 ns       AHB-Lite; asynchronous
   ``scan_clk`` 10 ns      scan shift only
   ============ ========== =============================================================

Each partition makes its own ``port_clk`` from ``core_clk`` or ``tm_clk`` through a
glitch-free switch. Use the SDC of the mode that the chip runs in:
``fabric_locked`` (every partition on ``core_clk``), ``line_locked`` (partitions on
``tm_clk``) or ``scan_shift``. A chip that mixes modes across partitions must be
timed in both functional modes.

System rules
------------

The block relies on these rules of the system around it.

* The TM of port i is reset whenever ``port_rst_n[i]`` or ``core_rst_n`` is
  asserted, and starts with no credits.
* Software stops a TM before it writes that partition's ``CLK_SEL`` and starts it
  again after ``SWITCH_BUSY`` reads 0.
* A port reset alone is given only after that TM has drained and the partition has
  been flushed. Otherwise the partition's buffered deltas are lost, with the offset
  that the interface description states.
* Each reset is held for at least 20 ns.

Power
-----

The top's supply pins are its M7 straps. The IR-drop budget of 3% per rail is
shared as 1.0% inside a partition and 2.0% at the top. The sign-off power of each
SRAM adds the statement of work's 2.5 mW to its Liberty power. Neither figure has
been measured yet.
