top-p2: csa_top with the tighter ABC target and chains grouped by clock
=======================================================================

This run carries both flow fixes of top-p1: ABC maps for 650 ps instead of the whole period, and the scan
chains are ordered by clock and then over 10 um tiles. The RTL of the crossbar, the bank slices and the flit
packer also changed between the two runs, so the figures below mix both effects. Synthesis gave 53,330
cells (24 of them macros). The outline::

  Cells, SRAMs and partitions 57858.1 um2 at 52%: core 471.528 x 235.980 um, die 473.688 x 238.140 um
  Partition row 408.2 um wide, leaving 65.4 um at the east end
  SRAM row from y 139.98 to 173.58 um, 64.6 um of north region

Setup repair started from 537 violating endpoints at -398.5 ps and ended at -294.3 ps over 236. The stage
report::

  clock core_clk   wns -170.7 tns -5924.3 failing 215
  clock hclk       wns -293.9 tns -293.9 failing 1
  cells 61785 area 58715.4 um2 utilization 52.8% slvt 13.3% (limit 25%)

=====================================  =========  =========
figure                                 top-p1     top-p2
=====================================  =========  =========
core_clk WNS (ps)                      -441.1     -170.7
core_clk TNS (ps)                      -966,164   -5,924
failing core_clk endpoints             3,176      215
T6 loop, worst (ps)                    -204.8     -39.8
hclk WNS (ps)                          -321.9     -293.9
placement time (s)                     1,397      1,631
=====================================  =========  =========

The worst core_clk paths:

- ``u_xbar.gen_skid[*].u_skid.read_pointer`` to ``in_ready`` (-170.7 ps). The skid buffer's ready is computed
  from the bank decode, the same-entry match and the arbitration of the same cycle. About 430 ps of the
  1,022 ps arrival are buffers on nets that run from the skid buffers to the arbiters. RTL structure.
- ``u_regfile.gen_threshold[*].threshold_q`` to ``u_bank*.credit_return``, ``new_record`` and the SRAM write
  data (-118.1 ps). The thresholds still reach every bank slice within the level and record cycle. RTL
  structure.
- The T6 loop (``operand_match`` to ``result_occupancy``, -39.8 ps, and the loop itself, -6.2 ps). The
  saturating add is no longer a ripple of MAJ cells.

The one hclk endpoint is a chain join: ``u_xbar.route_carry_clear[1][32]`` (core_clk) feeds
``u_ahb_slave.access_addr[3]/SI`` (hclk). With two chains and several clocks, each chain keeps at most one
such join, which is timed in the functional modes although ``scan_en`` is held at 0 there. The SDC needs an
exception for it with its reason, or the shift mode a lockup latch at the join.

Not run: clock tree, routing, hold and extraction. SRAM timing rests on the typical-only view with the SDC's
10% derate, and the partitions are timed through their placed views, so all top figures are estimates.
