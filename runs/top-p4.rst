top-p4: csa_top with registered T3 and flit-stage ready, chains by clock
========================================================================

This placement carries three RTL changes that answer top-p3: each crossbar queue keeps its head in a
register of its own and one arbiter serves all banks, the flit packer keeps ``fc_ready`` at the east end,
and each half of the bank row has its own copy of the thresholds. On the flow side it is the first top run
with the partition views from their own SDC (port-p10), with one scan chain for each clock, and with the SRAMs
rounded down to the site grid. The partition was placed again first, because the coalescing buffer's RTL had
changed, and port-p10 read 38.7 ps of port_clk slack at 20,302 cells. The top's synthesis gave 51,143 cells,
macros included. The outline::

  Cells, SRAMs and partitions 58036.4 um2 at 52%: core 472.392 x 236.250 um, die 474.552 x 238.410 um
  Partition row 410.0 um wide, leaving 64.6 um at the east end
  SRAM row from y 140.25 to 173.85 um, 64.6 um of north region

The chains::

  Chain scan_in[16] to scan_out[16] on core_clk: 9526 flops, ending at u_xbar.merge_sum\[0\]\[55\]$_DFF_P_
  Chain scan_in[17] to scan_out[17] on hclk: 137 flops, ending at u_ahb_bridge.held_wdata\[5\]$_DFFE_PP_

Setup repair started from 417 violating endpoints and closed them all::

     Iter | Removed | Resized | Inserted | ... |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
       0* |       0 |       0 |        0 | ... | -134.023 |   -13034.5 |   -14191.0 |    417 | u_xbar.gen_queue\[0\].u_queue.body_count\[1\]$_SDFFE_PN0P_/D
    final |      14 |     487 |      177 | ... |    0.068 |    -2000.0 |        0.0 |      0 | u_bank2.result_occupancy\[3\]$_SDFF_PP0_/D

The second legalization cost one endpoint 0.2 ps. The stage report::

  clock core_clk   wns -0.1 tns -0.1 failing 1
  clock tm_clk     wns none tns 0.0 failing 0
  clock hclk       wns 1594.9 tns 0.0 failing 0
  max delay        wns 45.3 tns 0.0 failing 0
  cells 57703 area 58659.8 um2 utilization 52.6% slvt 10.3% (limit 25%)

The paths within 40 ps of failing, by group:

=====================================================================  ==========  =========
start to end                                                           worst (ps)  endpoints
=====================================================================  ==========  =========
``u_xbar`` queue ``out_data`` to ``u_xbar.credit``                     -0.1        53
``u_xbar`` queue ``out_data`` to ``u_xbar.merge_sum``                  0.8         100
``east_thresholds_inverted_q`` to ``u_bankN.new_record_valid``         0.8         4
``u_bankN.result_occupancy`` to the SRAM write data                    0.9         22
``u_flit_packer.flit_inverted`` to ``fc_data``                         1.2         12
``west_thresholds_q`` to the SRAM write data                           1.5         44
``u_bankN.operand_match`` to ``result_occupancy`` (T6 loop)            1.8         383
``u_xbar.merge_carry`` to ``u_xbar.group_sum``                         3.4         14
``u_regfile.wait_port`` to ``u_regfile.response_rdata``                13.9        28
``fc_ready`` to ``u_flit_packer.taken``                                39.1        7
``u_ahb_bridge.held_addr`` to ``u_regfile.response_rdata`` (bound)     45.3        6
=====================================================================  ==========  =========

The worst path runs from a queue's head register through 28 cells to a credit register, with two BUFx6f on
the head's fanout and a BUFx24 near the end, and arrives at 868.4 ps against 868.4. Repair left every group
within a few picoseconds of zero rather than with margin, so the clock tree and real wires will open most of
them again. The T6 loop is at 1.8 ps over 383 endpoints.

=====================================  ===========  ===========
figure                                 top-p3       top-p4
=====================================  ===========  ===========
core_clk WNS (ps)                      -190.1       -0.1
core_clk TNS (ps)                      -20,416      -0.1
failing core_clk endpoints             690          1
hclk WNS (ps)                          -282.8       1,594.9
``set_max_delay`` paths, WNS (ps)      -23.8        45.3
cells                                  57,861       57,703
utilization                            52.7%        52.6%
SLVT share                             13.0%        10.3%
placement time (s)                     1,250        790
=====================================  ===========  ===========

Checks on this database: the floorplan check passed all 38 items (widest channel 11.998 um, each chain below
one clock root, no chain ending on a synchronizer's first stage). The top's early sign-off run on it ended
SIGNOFF PARTIAL with ``constrained`` at 26 of 26 items, so no endpoint is unconstrained in any mode::

  PASS  constrained  26 of 26 items passed, 285 s
  PASS  sdc          32 of 32 items passed, 285 s

OpenSTA's own listing still names 728 partition inputs, because their views also carry checks against
``tm_clk`` and ``scan_clk``, which the fabric-locked mode disables or holds at zero. Each of them is timed
against ``core_clk`` (``u_port0/upd_ready`` has 423 ps of slack), so the flow's constraint check now counts
only pins without a timed path and unclocked pins that are not held constant. It reads 0 here and 8 on
top-p3 with the views of port-p7 (the eight ``tm<i>_credit``). The picture is ``build/flow/csa_top/place.png``.

Not run: clock tree, routing, hold and extraction. SRAM timing rests on the typical-only view with the SDC's
10% derate, and the partitions are timed through their placed views, so all top figures are estimates.
