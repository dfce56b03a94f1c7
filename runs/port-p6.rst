port-p6: csa_port ahead of the crossbar rework
==============================================

This run rebuilt the partition and its views while the crossbar was being reworked. Its first attempt ran the
whole chain from the partition's floorplan on, and stopped in the top's synthesis, since the crossbar now
instantiated a queue module that the file list of the top's design JSON did not name yet::

  rtl/csa_xbar.sv:54:5: error: unknown module 'csa_xbar_queue'
  == csa_top synth: FAILED after 3 s

The file list got the new module with the rework, and top-p3 synthesized it. The partition's floorplan was
then built again alone, and the placement and views followed (floorplan 23 s, placement 90 s, views 46 s).

Later runs overwrote the logs and the stage report, so only the table row remains. What called for the
second floorplan is not recorded there. The worst port_clk slack stayed within 1 ps of port-p5's.

=====================  ==========  ==========
figure                 port-p5     port-p6
=====================  ==========  ==========
port_clk WNS (ps)      21.7        22.7
cells                  20,113      20,098
area (um2)             3,211.7     3,211.0
=====================  ==========  ==========

Not run: clock tree, routing, hold and extraction, and no top placement used these views.
