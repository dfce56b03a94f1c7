port-r8: csa_port on the FLUSH fix, with the corrected clock rule
=================================================================

This run builds the partition from synthesis on RTL commit ``de30d52`` (FLUSH's bits cover every held
update, the bypass data register holds in line-locked mode), with the wide clock distribution's M5 spacing of
commit ``e5c8729``, by ``make signoff`` in a fresh clone. Synthesis gave 20,428 cells. Setup was +23.6 ps after
the clock tree, the router ended with no marker, and the ECO split one scan_en net (370 ps before) and added
one hold buffer.

Sign-off::

   FAIL  clocks       18 of 21 items passed
         fail slew/fabric_locked/TT: 66.968 ps (at most 60), u_coalesce.g_sum[33].entry_sum_q[1]$_DFF_P_/CLK; 7 of 4285 pins over
   OPEN  routing      5 of 6 items passed
         fail rules/Metal_Spacing/M5: 3 in build/signoff/csa_port/routing/violations.txt: _09931_ and clknet_2_0_0_port_clk at 16.308 47.268 um, ...
   SIGNOFF FAIL csa_port (not signed off): 24 passed; failed: clocks, record; open: routing

Clock slew
----------

The seven pins are all the registers of one cloned gate, ``u_coalesce.g_sum[33].u_gate.u_cell``, an ICGx1
that drives 7 registers spread over 14 by 7 um (67 ps at TT, 98 ps at SS). The tree's leaf sizing picks for
each gate the size that brings its registers nearest the mean arrival, and took the weakest gate for this
late cluster without looking at its slew. Leaf sizing now skips sizes whose registers read over 70 ps at SS
on placement wires (SS reads about 1.47 times TT, so 60 ps at TT is 88 ps at SS) and reports the worst leaf
slew (commit ``0fefed1``).

M5 spacing
----------

The e5c8729 rule left 3 of the 12 errors of port-r7. The signal nets ``_09931_`` and ``net2499`` were routed
again by the ECO and run 0.012 um beside a 0.12 um wide M5 wire of ``clknet_2_0_0_port_clk``, where M5's width
table asks 0.072 um. The router's own check (``drt::check_drc``) on the final database finds no marker in that
window, so the router reads the existing wide wires of a net with a non-default rule at the default width
when it routes other nets beside them. The ECO now routes every net with a non-default rule again together with
the touched nets (``eco_reroute_ndr_nets``, commit ``0fefed1``), so the wide wires are laid in the same session.

Results
-------

Setup +35.0 ps at SS, hold +5.7 ps at FF (fabric-locked), +7.1 ps in scan shift; clock latency 240.4 ps;
electrical, DRC (36 windows), LVS, equivalence, RTL, crossings (16 entries, the changed ``upd_ready`` entry
among them), mutants (26 of 30 and 19 of 20), gatesim and IR pass. The top was built on this partition's views
(top-r8). The fixes were built as port-r9.
