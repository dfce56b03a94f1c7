port-r7: csa_port rebuilt on the eviction-order fix
===================================================

This run rebuilds the partition from synthesis on RTL commit ``de3d480`` (the coalescing buffer's eviction
slots swap when event 0 is folded past the range into the victim of event 1), in a fresh clone on an empty
build folder, with ``make signoff``. The stages up to routing repeated the figures of the rebuild begun in
the run before: setup +13.8 ps after the clock tree and +9.4 ps at global route (port-r6: +20.8 and
+10.3 ps). The partition was routed three times from the same global route, each with a changed ECO stage,
and none of the three is signed off.

First route: slew and setup after extraction
--------------------------------------------

Sign-off with the ECO stage of commit ``b1d3fcf``::

   FAIL  electrical   10 of 19 items passed
         fail slew/fabric_locked/SS: 23 pins over; worst u_coalesce.g_sum[20].u_gate.u_cell_clone3/SE 0.358 ns (at most 0.32)
         fail slew/fabric_locked/FF: 27 pins over; worst u_coalesce.g_sum[20].u_gate.u_cell_clone3/SE 0.3659 ns (at most 0.32)
   FAIL  slack        53 of 54 items passed
         fail setup/fabric_locked/SS: -0.000952 ns (at least 0), u_coalesce.match_voq_q[16]$_DFF_P_/QN to u_coalesce.g_tag[11].u_gate.u_cell/ENA

The global route's reports showed no slew violation. The failing pins are the SE inputs of the coalescing
buffer's cloned clock gates, on three scan_en nets of 90 to 120 loads each. One of them (net2905, BUFx24,
111 fF) leaves its driver at 88 ps and reaches the gate clones 60 um north of it at 357 ps, so 270 ps of the
slew is along the routed wire. The ECO's setup repair reached +3.5 ps, and the reroute of its 12 nets and the
hold buffers took that to -1.0 ps.

Second route: repair_design in the ECO
--------------------------------------

Commit ``d2ce3e5`` runs ``repair_design`` on the extracted wires ahead of the ECO's setup repair and keeps
8 ps of setup. Setup came out at +8.8 ps, but ``repair_design`` warned ``EST-0027 no estimated parasitics.
Using wire load models``, buffered two other nets and left the 23 SE pins as they were. Sign-off failed
electrical again, and routing as well (below).

Third route: split of the far loads
-----------------------------------

Commit ``e3aff2d`` reads each load's slew from the extracted parasitics and hangs the loads over 70% of the
limit on a BUFx6f of their own, where a net's worst load is within 10% of the limit::

   ECO: net2906 reads 290.6 ps, 49 loads move to eco_slew_1
   ECO: net2905 reads 357.0 ps, 27 loads move to eco_slew_2
   ECO: net2897 reads 327.9 ps, 44 loads move to eco_slew_3

Electrical and slack then passed, and routing failed::

   PASS  electrical   19 of 19 items passed
   PASS  slack        54 of 54 items passed
   FAIL  routing      5 of 6 items passed
         fail rules/Metal_Spacing/M5: 12 in build/signoff/csa_port/routing/violations.txt
   FAIL  record       17 of 18 items passed
         fail wire_length_um: 1.4678e+05, recorded as 1.4363e+05 (within 2.87e+03)
   SIGNOFF FAIL csa_port (not signed off): 25 passed; failed: routing, record

All 12 errors lie between a ``port_clk`` distribution net on M5 and a signal net that the ECO had routed
again, 33 to 36 um from the west edge, for example::

   Metal Spacing/M5: clknet_2_3_0_port_clk and eco_slew_net_23672 at 33.252 106.092 um
   Metal Spacing/M5: clknet_2_3_0_port_clk and net2182 at 35.700 73.452 um

The router ended its ECO passes with no marker. The distribution nets are 0.12 um wide under a non-default
rule that gives 0.048 um of spacing, while M5's spacing table asks 0.072 um beside any wire of 0.025 um and
wider. Commit ``e5c8729`` sets the rule's spacing to 0.072 um. It changes the clock tree stage, so the
partition is built again from there, which was started and stopped unfinished at the end of this run. The
record check fails because the wire length moved with the new RTL and ECO, and ``runs/signoff.csv`` still
holds port-r6's figure; a sign-off with ``--record`` on the next build writes the new one.

Figures
-------

.. table:: Sign-off figures of port-r6 and of port-r7's third route

   ======================== ============== ==============
   Figure                   port-r6        port-r7, third
   ======================== ============== ==============
   setup slack, SS (ps)     +8.8           +7.7
   hold slack (ps)          +8.9           +3.4
   slew pins over           0              0 (23 before)
   M5 spacing errors        0              12
   synthesized cells        20,136         20,334
   cell area (um2)          3,383.3        3,399.9
   wire length (um)         143,633        146,780
   power (mW)               4.24           4.16
   ======================== ============== ==============

Hold inside the partition is 3.4 ps against the 4 to 6 ps that flat timing takes from it at the top, which
the ECO's 6 ps hold margin was meant to keep; it is not yet understood and is checked again on the next
build. The top's clock tree was built on the views of the third route (1,587 s, setup +6.9 ps at the tree
stage) and taken no further, since those views are replaced.
