top-p3: csa_top after the crossbar, T2 queue and flit stage rework
===================================================================

The third placement of the top, on the RTL that reworked the crossbar merge, the T2 queue and the flit stage,
and on the views of port-p7. Synthesis gave 50,015 cells, macros included. The outline::

  Cells, SRAMs and partitions 57836.4 um2 at 52%: core 471.960 x 235.710 um, die 474.120 x 237.870 um
  Partition row 410.0 um wide, leaving 64.2 um at the east end
  SRAM row from y 139.98 to 173.58 um, 64.3 um of north region

Setup repair started from 955 violating endpoints and stopped over 728. Its worst endpoint was a scan input
through the whole repair, so the other groups got less of its effort::

     Iter | Removed | Resized | Inserted | ... |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
       0* |       0 |       0 |        0 | ... | -319.836 |   -39752.2 |   -91994.8 |    955 | u_ahb_bridge.held_addr\[9\]$_DFFE_PP_/SI
    final |      29 |    2646 |      371 | ... | -282.868 |   -19594.4 |   -22456.5 |    728 | u_ahb_bridge.held_addr\[9\]$_DFFE_PP_/SI

The stage report::

  clock core_clk   wns -190.1 tns -20416.2 failing 690
  clock hclk       wns -282.8 tns -282.8 failing 1
  cells 57861 area 58591.2 um2 utilization 52.7% slvt 13.0% (limit 25%)

The stage report counted clock groups alone, and so left out the crossings' ``set_max_delay`` bounds, which
OpenSTA keeps in a group of their own. The path report of the same database shows that group failing too,
from the AHB bridge's held address to the register file's read data (``u_ahb_bridge.held_addr[8]`` to
``u_regfile.response_rdata[7]``, -23.8 ps against the 941 ps bound). The stage report now prints that group
as ``max delay`` and counts it in the design's WNS.

Failing endpoints by group, with bus indices folded:

=================================================================  ==========  =========
start to end                                                       worst (ps)  endpoints
=================================================================  ==========  =========
``u_xbar.gen_queue[N].u_queue.read_select`` to its ``count``       -190.1      16
``u_xbar.gen_queue[N].u_queue.read_select`` to itself              -146.0      24
``fc_ready`` to ``u_bankN.u_record_fifo.count``                    -89.5       53
``fc_ready`` to the record FIFOs' clock-gate enables               -67.6       105
``u_xbar`` queue ``read_select`` to ``merge_leader``               -58.8       7
``bank_thresholds_q`` to ``u_bankN.new_record_valid``              -55.8       11
``bank_thresholds_q`` to the SRAM write data                       -51.2       52
``u_bankN.operand_match`` to ``result_occupancy`` (T6 loop)        -28.5       87
``u_bankN.issue_delta`` to ``u_ahb_bridge.held_addr/SI`` (hclk)    -282.8      1
=================================================================  ==========  =========

The crossbar queues set the clock. From ``read_select`` to the queue's ``count`` the path runs through 24
cells, among them three OR5 and an OR4 in a row and six buffers, and arrives at 1,072 ps against 882. The
record FIFOs take ``fc_ready`` 420 ps into the cycle and fan it out to all 16 banks. The thresholds reach
all 16 banks from one copy in the north-east. All three are RTL structures, and the RTL has since given each
half of the bank row its own copy of the thresholds.

The hclk endpoint is a scan join: chain 1 held the last 4,600 core_clk flops and then the 137 hclk flops,
so a core_clk flop drove an hclk flop's SI, and that path is timed in the functional modes although
``scan_en`` is held low there. The flow now gives every clock its own chains (one for core_clk, one for hclk).

Two checks ran on this database. ``ci-place`` found 24 unconstrained endpoints: the eight ``tm<i>_credit``
outputs and ``core_rst_n`` and ``port_rst_n`` of every partition. The views of port-p7 had no arc for them
(see port-p7). The floorplan check found one channel over the limit::

  FAIL channels: widest channel 12.05 um between 24 macros, limit 12 um {u_bank7.u_sram.u_mem 12.05 um}

The SRAMs were placed at the nearest site to an unrounded running position, so a channel could gain up to a
site. Each SRAM is now rounded down from the placed east edge of the one before, which gives channels of
11.988 um and 11.998 um.

Not run: clock tree, routing, hold and extraction. SRAM timing rests on the typical-only view with the SDC's
10% derate, and the partitions are timed through their placed views, so all top figures are estimates.
