top-r7-eco: early-group trim and per-corner T1 trim room on the routed top-r7
=============================================================================

This run takes the routed database of top-r7 (eight copies of port-r6; the route stage's inputs are the same
in the flow of commit ``75ab7f9``) through the ECO stage of commit ``75ab7f9`` and the final stage, then flat
timing, the clock report, the scan shift simulation and a whole sign-off. The same commit was also built by
``make signoff`` from a clean checkout (run record signoff-clean-1).

Cause
-----

top-r7's clock report missed the skew across the hierarchy by 4.8 ps at SS. The flow's own ECO session, which
times the routed top on the partitions' views, finds the same pairs as flat timing:

.. code-block:: text

   Early trim: latest register 459.1 ps, 1297 late registers, 20 early groups over 97.0 ps
   Early trim: u_flit_packer.gen_slot\[5\].slot_q\[7\]$_DFF_P_ 104.8 ps against gen_capture\[2\].u_capture.gen_entry\[1\].entry_q\[31\]$_DFF_P_, 7.8 ps to gain over u_flit_packer.gen_slot\[5\].u_gate.u_cell
   Early trim: u_flit_packer.gen_flit_slot\[5\].skid_inverted\[14\]$_DFF_P_ 103.5 ps against gen_capture\[2\].u_capture.gen_entry\[1\].entry_q\[31\]$_DFF_P_, 6.5 ps to gain over u_flit_packer.gen_flit_slot\[5\].u_skid_gate.u_cell

Five flit packer gate groups came 46 to 50 ps before the top's mean once routed, and the late end is a T1
flop of u_port2, which no swap can make earlier since its chain is all SLVT. Inside the partitions the
earliest groups (``u_coalesce.g_tag[29]``) lie 99.0 ps from the latest top register, within the budget.

The T1 capture trim of top-r7 made only two swaps. Its room for a chain's shift was the least slack of the
paths at the T1 flops over both corners, so the FF hold room (5 to 11 ps) also capped the SS shift, which is
about three times as large for a threshold-voltage swap (``BUFx2`` SLVT to RVT: +8.5 ps at SS, +2.7 ps at FF).

Fix
---

* ``flow/csa_top/early_trim.tcl``, a new step of the ECO stage after the late trim: it lists every top
  register group (by its leaf gate or buffer) whose earliest register lies more than 97 ps before a late
  register, less the pessimism of their shared clock path, and slows the leaf or a single-load buffer above
  it by a threshold-voltage swap. Each swap's shift is measured in every mode and corner, and it must keep
  the setup of the paths out of the registers below (10 ps floor at SS), the hold of the paths into them
  (4 ps floor) and the gate's own enable check.
* ``flow/csa_top/late_trim.tcl``: its partition session also writes the partition's latest register, which
  the early trim counts as a late register behind each partition pin.
* ``flow/csa_top/capture_trim.tcl``: each corner's shift is held to that corner's room.

ECO stage
---------

The stage took 28 minutes. Scan-shift hold and the late trim did as in top-r7 (two swaps of the ``hclk`` test
mux, one late-trim swap). The early trim made 20 swaps, 17 flit packer gates SLVT to LVT (+4.9 to +5.4 ps at
SS), two to RVT (+11.4 and +12.1 ps) and one leaf buffer of the record FIFO of u_bank7 to LVT (+2.5 ps), and
left no group over 97 ps. The capture trim made 10 swaps (four on u_port0's chain, three on u_port1's, one on
u_port6's and two on u_port7's) and expected the farthest T1 flop of u_port0 at 18.5 ps (top-r7: 24.8 ps),
u_port1 14.9 ps, u_port6 12.9 ps and u_port7 17.1 ps. No setup path lay under 2 ps, and setup stayed at
+2.14 ps at SS.

Checks across the hierarchy
---------------------------

Flat timing (``make flat-timing``) meets every mode: setup +2.14 ps at SS, hold +4.66 ps at FF in both
functional modes, scan shift +342.8 ps setup at SS and +4.16 ps hold at FF (top-r7: +4.66 ps; the slowed
flit packer gates take hold from the shift paths into their registers). Every TM port meets its 380 ps budget
from the mean register arrival (line-locked ``tm_data`` hold +75.6 ps at SS and +25.9 ps at FF, ``tm_credit``
setup +213.7 ps at SS).

.. table:: Clock report, top-r7 and top-r7-eco (ps, with the shared-path credit)

   =========================================== ============ ============
   Figure (limit)                              top-r7       top-r7-eco
   =========================================== ============ ============
   skew across the hierarchy, SS (100)         104.8        99.0
   skew across the hierarchy, FF (100)         75.8         75.0
   T1 flops from the mean (15), worst          31.2         31.2
   T1 pairs over, of 16                        6            10
   u_port0 T1, SS / FF                         13.9 / 22.8  23.5 / 16.0
   u_port1 T1, SS / FF                         14.0 / 14.2  19.9 / 12.4
   u_port6 T1, SS / FF                         6.1 / 14.1   15.2 / 10.9
   u_port7 T1, SS / FF                         9.1 / 19.1   15.2 / 15.2
   u_port2 to u_port5 T1, SS                   31.2 to 18.3 unchanged
   every other figure                          met          unchanged
   =========================================== ============ ============

The skew across the hierarchy now meets its budget at both corners; its worst pair at SS is a crossbar queue
register late against a u_port1 tag register early (105.4 ps with no credit). The T1 figure got worse on
u_port0, u_port1, u_port6 and u_port7 at SS: the trim aims at the partition's mean register latency from the
views' latency file (227.1 ps behind the pin at SS, 149.3 ps at FF), while flat timing puts the partitions'
mean 5.1 ps earlier at SS and 2.2 ps earlier at FF (221.95 and 147.1 ps behind the same pin, whose arrival
both sessions read alike, 172.8 ps at SS). The trim therefore moved those chains to about 18 ps on its own
scale, which is 23.5 ps on the report's. The standalone figure does not move with the clock port's drive
(``flow/csa_top/trials/partition_mean.tcl``: 227.07 ps at SS and 149.29 ps at FF, with 20 ps of input
transition and with ideal drive alike), so the gap comes from how the partition is timed in place, and its
cause was not found in this run.

Trials on the tree stage
------------------------

The T1 chains move with the corner differently from their partitions: routed, each partition's T1 flops lie
13 to 21 ps later against the partition's mean at SS than at FF. Traced in flat timing, the partition's clock
path from the shared H-tree tap carries about 32 ps of wire delay at SS (34 ps at FF), whose delay hardly
changes with the corner, against about 7 ps on a T1 chain, which is cell delay that grows by about two thirds
from FF to SS. ``flow/csa_top/trials/t1_links.tcl`` rebuilt each T1 chain on top-r7's tree database from
buffers that alternate between the test mux and a point a link away, and measured the T1 flops at SS and FF on
the placement estimate. The figure below is the SS-FF gap less the part that a chain with the partition's own
FF/SS ratio (0.657) would show at the same SS offset:

.. table:: T1 chains with wire links, tree-stage estimate (ps)

   ============================ ============================ =========================
   Chain                        excess SS-FF gap, 8 chains   buffers a chain
   ============================ ============================ =========================
   BUFx4, no link               5.3 to 6.4                   5 or 6
   BUFx4, 100 um links          5.4 to 11.0                  1 or 2
   BUFx12, 100 um links         3.0 to 4.9                   1 or 2
   BUFx12, 60 um links          0.5 to 4.1                   3
   ============================ ============================ =========================

A BUFx4 charging a long link is slew-bound and widens the gap. Strong buffers with long links take 2 to 5 ps
off it on the estimate. Routed, the same figure read 9.9 to 12.7 ps on top-r7 (from its capture trim's
measurements), twice the estimate of the chains as built, so links alone do not make a next run. The chain counts came from a linear fit and left the SS offsets between -7.5 and +33.9 ps, which the
figure above corrects for.

Sign-off
--------

``signoff run -j 4 signoff/csa_top.toml --record`` on the final database, with port-r6, ended in **SIGNOFF
OPEN csa_top: 28 passed; open: slack** after 148 minutes (02:43 to 05:11 UTC, beside the top's detailed
route of signoff-clean-1). The slack check is open on the four line-locked ``tool:`` rows alone (59 of 63
items pass), with the same figures as top-r7: ``tm_data`` hold from the ideal ``tm_clk`` edge -305.8 ps at
SS, -261.5 ps at TT and -237.4 ps at FF, and ``tm_credit`` output setup -187.9 ps at SS. Every other check
passes, DRC (231 sampled windows), LVS, routing, equivalence, the RTL comparison, gatesim and mutants among
them.

.. table:: Sign-off of top-r7 and top-r7-eco

   ============================== ====================== ======================
   Item                           top-r7                 top-r7-eco
   ============================== ====================== ======================
   setup at SS, fabric-locked     +2.1 ps                +2.1 ps
   hold at FF, fabric-locked      +4.7 ps                +4.7 ps
   hold in scan shift at FF       +4.7 ps                +4.2 ps
   clock slew at TT               44.0 ps                44.0 ps
   IR drop, VDD and VSS           1.05% and 0.95%        1.05% and 0.95%
   power on the workload run      105.8 mW               105.8 mW
   placed cells                   63,019                 63,019
   ============================== ====================== ======================

``make ir-sum`` adds the two levels: 1.36% on VDD and 1.25% on VSS against 3%. The scan shift simulation of
the routed netlists passed (``SCAN PASS: csa_top, 18 chains``).

Open
----

* T1 flops up to 31.2 ps from their partition's mean (10 of 16 pairs over). Three attempts changed the T1
  trees (top-p8, top-r6, top-r7) and two the ECO trims (top-r7, this run); the causes in this record stand: the
  T1 trees' own spread (6 to 15 ps), their corner tracking, and the 5.1 ps gap between the views' mean and the
  partition timed in place.
* The four line-locked ``tool:`` rows.
* Setup closes by 2.1 ps at SS.
