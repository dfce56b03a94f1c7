top-p5: csa_top on the final RTL of the trial netlist
=====================================================

This run repeats top-p4 on the RTL that adds the crossing assertions and the flush-timer fix, with the
partition views of port-p11 (17.8 ps of port_clk slack, 20,200 cells). The assertions leave no cells, and the
top's synthesis gave the same 51,143 cells, macros included. The outline moved by a fraction of a micron::

  Cells, SRAMs and partitions 57940.3 um2 at 52%: core 472.176 x 235.980 um, die 474.336 x 238.140 um
  Partition row 410.0 um wide, leaving 64.4 um at the east end
  SRAM row from y 139.98 to 173.58 um, 64.6 um of north region

Setup repair started from 367 violating endpoints, led by the T7 level compare into ``new_record_valid``,
and closed them all::

     Iter | Removed | Resized | Inserted | Cloned | ... |    WNS   |   EnTNS    |  Viol
       0* |       0 |       0 |        0 |      0 | ... | -112.024 |    -9630.4 |    367
    final |      10 |     370 |      121 |      2 | ... |    0.097 |        0.0 |      0

The stage report::

  clock core_clk   wns 0.5 tns 0.0 failing 0
  clock hclk       wns 1616.7 tns 0.0 failing 0
  max delay        wns 39.2 tns 0.0 failing 0
  cells 57570 area 58538.1 um2 utilization 52.5% slvt 10.2% (limit 25%)

The closest paths are the same groups as in top-p4: the east threshold copy into the SRAM write data of
banks 13 and 14 (0.5 ps), the T6 result into ``new_record_valid`` (1.1 ps), and a crossbar queue head into
its credit register (1.3 ps). As in top-p4 every group ends within a few picoseconds of zero.

=====================================  ===========  ===========
figure                                 top-p4       top-p5
=====================================  ===========  ===========
core_clk WNS (ps)                      -0.1         0.5
core_clk TNS (ps)                      -0.1         0.0
``set_max_delay`` paths, WNS (ps)      45.3         39.2
cells                                  57,703       57,570
utilization                            52.6%        52.5%
SLVT share                             10.3%        10.2%
=====================================  ===========  ===========

Not run: clock tree, routing, hold and extraction. SRAM timing rests on the typical-only view with the SDC's
10% derate, and the partitions are timed through their placed views, so all top figures are estimates. The
floorplan check and the early sign-off run were not repeated on this database.
