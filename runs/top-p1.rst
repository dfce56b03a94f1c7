top-p1: first placement of csa_top
==================================

The first pass of the top on the partition views of port-p4 (LEF abstract and Liberty model written from the
placed partition). Synthesis gave 64,416 cells, of which 24 are macros (8 partitions and 16 SRAMs) and
10,496 are flops. That is about twice the first cut's 30,000 own cells. The outline came from the same rule as the
partition's (cells, SRAMs and partitions at 52%)::

  Cells, SRAMs and partitions 59083.9 um2 at 52%: core 476.496 x 238.410 um, die 478.656 x 240.570 um
  Partition row 408.2 um wide, leaving 70.4 um at the east end
  SRAM row from y 139.71 to 173.31 um, 67.3 um of north region

Placement took 23 minutes. Setup repair started at -622.8 ps over 3,223 endpoints and stopped at -439.4 ps.
The stage report at the slow corner with ideal clocks::

  clock core_clk   wns -441.1 tns -966163.7 failing 3176
  clock hclk       wns -321.9 tns -8858.1 failing 42
  cells 75552 area 60204.6 um2 utilization 53.0% slvt 11.6% (limit 25%)

The failing paths fall into four groups, worst first.

========================================================  ==========  =========  ===========================
path group (start to end)                                 worst (ps)  endpoints  cause
========================================================  ==========  =========  ===========================
``u_regfile.thresholds`` to ``u_bank*.u_record_fifo``     -441.1      1,650      RTL: the threshold registers
                                                                                 sit in the north-east and
                                                                                 feed all 16 banks, and T7
                                                                                 compares, counts the level,
                                                                                 detects the change and
                                                                                 writes the record FIFO in
                                                                                 one cycle (1,312 ps)
``u_xbar`` skid ``out_data`` to skid ``hold_data``,       -435.1      1,000      RTL: the skid buffer's ready
``out_data``, ``issue_sum``                                                      comes from the arbiter's
                                                                                 grant in the same cycle, so
                                                                                 decode, match, arbitration
                                                                                 and a 42-way enable are one
                                                                                 path
``u_bank*.result_occupancy`` loop (T6)                    -204.8      450        flow: ABC mapped the 28-bit
                                                                                 saturating add as a ripple
                                                                                 of 20 MAJ cells (600 ps)
SI pins across clocks and across the die                  -321.9      about 60   flow: the chains were
                                                                                 stitched by rows over the
                                                                                 whole die, mixing clocks
========================================================  ==========  =========  ===========================

Two fixes follow on the flow side. ABC got the whole 941 ps as its delay target, although it sees neither
the flops (about 150 ps), nor the uncertainty and derates, nor the wires. With that slack it traded the
adders' prefix trees for ripple carries. The target is now 650 ps. The chains are now ordered by clock first
and then over 10 um tiles, which brought the partition's mean hop to 3.2 um.

The other two groups need RTL changes: local copies of the thresholds in each bank slice, or a register
between the level logic and the record FIFO, and a registered ready in the crossbar's skid buffers, as the
specification's Top pipeline section describes (T2).

Not run: clock tree, routing, hold and extraction. The SRAM paths rest on the typical-only view with the
SDC's 10% derate and are estimates.
