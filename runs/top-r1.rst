top-r1: csa_top through its clock tree, first full pass
========================================================

This run builds the top on the current RTL (the busy-write fixes included) with the partition's views written
after the partition's clock tree (port-r1), since the routed partition was not ready. Both abstracts block M1 to
M5 over the whole partition and have the same pins, so only the Liberty views change when the routed views
arrive at global route.

Floorplan and placement
-----------------------

The outline moved by a fraction of a micron with the new partition size::

  Cells, SRAMs and partitions 58084.8 um2 at 52%: core 472.824 x 236.250 um, die 474.984 x 238.410 um
  Partition row 410.0 um wide, leaving 65.0 um at the east end
  SRAM row from y 140.25 to 173.85 um, 64.6 um of north region

Placement with setup repair ended at +2.6 ps (core_clk), 0 TNS, 58,119 cells, 52.7% utilization, 9.4% SLVT.
Repair in place now also buffers the scan enable, which the mode's case analysis had left as one net.

Clock tree trials
-----------------

With the builder's own latency balancing, which reads each partition's clock tree path from its view, it
inserted 196 delay buffers and put the top's registers at up to 1,857 ps, against partition registers at about
800 ps. The flat timing script, run on that database, read top registers at 1,972 to 2,042 ps and partition
output registers at 869 to 989 ps (fabric-locked, SS). The builder's balancing is therefore off at the top too.

The project's balancer built its chains with ``insert_buffer``, which took over 20 minutes a round at this size.
Built in the database directly they take seconds, but a second round then read stale arrivals and put a 950 ps
chain at the root; the balancer now updates the timer after each round, and the top runs one round.

Clock tree stage
----------------

Before balancing the top's sinks lay at 684 to 938 ps, the SRAM clock pins last, and the partition pins at 282
to 330 ps (mean 301.8 ps). With the partition's clock tree path of 501.9 ps (the middle of the view's earliest
and latest), the target was 803.7 ps, and the latest register set it to 916.4 ps. The balancer inserted 2,054
delay buffers. Hold repair at FF found 1,912 endpoints and inserted 2,559 buffers. Latency at SS after the
stage runs from 305.9 ps (partition pins) to 1,027.1 ps (a flit register).

=====================================  ===========  ===========  ===========
figure                                 place        cts_tree     cts
=====================================  ===========  ===========  ===========
core_clk WNS at SS (ps)                2.6          -377.1       -150.8
``set_max_delay`` WNS (ps)             101.3        -267.4       -232.1
failing endpoints                      0            635          26
worst hold at FF (ps)                  not timed    not timed    9.3
cells                                  58,119       61,782       64,876
utilization                            52.7%        53.1%        53.4%
=====================================  ===========  ===========  ===========

The remaining paths::

  path delay  -232.1   8  u_portN/scan_out[N] -> scan_out[N]
  core_clk    -150.8   1  fc_ready -> clone_N_u_flit_packer.u_flit_gate.u_cell/ENA
  core_clk     -51.7  15  fc_ready -> u_flit_packer.taken[N]
  core_clk     -23.3   1  u_bankN.result_occupancy[N]/QN -> u_bankN.new_record_valid

The scan outputs leave a partition about 780 ps after its clock pin and cross the die to the west edge, 1,170 ps
in all, against a bound of one core cycle that only keeps them constrained in the functional modes; the bound is
now two core cycles, with the reason in the SDC. ``fc_ready`` gates the flit clock directly, and the flit gate
sits early in the tree with its 420 ps input budget spent; it needs the gate's clock later or ``fc_ready``
registered first, and is open.

Global route
------------

The stage ran on the partition's tree views, ahead of the routed views that the Makefile names for it, so that
the top's detailed routing could start while the partition's was still running. Global routing needed three
extra iterations and then had no overflow (M2 16%, M3 17%, M4 14%, M5 6%, M6 13%, M7 0.3% of the tracks).

=====================================  ===========  ===========  ===========  ===========
figure                                 routed       setup at SS  hold at FF   setup at SS
=====================================  ===========  ===========  ===========  ===========
core_clk WNS (ps)                      -205.8       -186.6       33.5         -186.7
core_clk TNS (ps)                      -3,446.1     -1,153.7     0.0          -1,007.6
failing endpoints                      272          31           0            21
cells                                  64,876       65,174       65,269       65,297
=====================================  ===========  ===========  ===========  ===========

Hold repair added 95 buffers for 110 endpoints. The worst paths are still ``fc_ready`` into the flit clock
gate (-186.7 ps) and into ``taken`` (-66.4 ps), then the record-valid decision of two banks (-37.1 ps).

Open
----

- Detailed routing of the top, started on this database, had 23,614 markers after its first iteration and 4,086
  after its second (about two hours, at a lower priority than the partition's route) when the runs were stopped. Extraction, GDS and
  sign-off of the top are not run.
- Top registers sit about 110 ps after the partitions' clock tree path, and the top's latency (up to
  1,027 ps at SS) is far over the 600 ps limit.
- 2,559 hold buffers and 2,054 delay buffers come from the deep, unbalanced tree.
