port-p1: first placement of csa_port
====================================

The first full pass of the partition (synthesis, floorplan, placement) on the RTL as first committed, at
``COALESCE_DEPTH`` 64, with the partition's own fabric-locked SDC. The flow then had no setup repair after
legalization: global placement was timing driven and ``repair_design`` fixed slew and capacitance only.

Synthesis gave 27,562 cells, 5,408 of them plain flops that the placement swaps for SDFHx1. At 60% the core
came out at 49.0 x 145.8 um. At the slow corner with ideal clocks, 5% derates and the SDC's 28 ps of setup
uncertainty, the report read::

  clock core_clk   wns 69.7 tns 0.0 failing 0
  clock tm_clk     wns 799.3 tns 0.0 failing 0
  clock port_clk   wns -55.0 tns -9069.1 failing 552
  cells 28227 area 4382.1 um2 utilization 61.3% slvt 11.7% (limit 25%)

Every failing endpoint lies in ``u_coalesce``. Of the 552, 438 run from ``match_voq_q`` to the tag registers
(``g_tag[*].entry_tag_q``), 29 to ``read_entry_q`` and 28 to the valid bits, the ring pointer, the flush
count, three clock-gate enables and other Read-stage registers. One runs from the receiver's read pointer to
``match_delta_q``. The other 56 run from ``add_old_q`` to the entry sums (``g_sum[*].entry_sum_q``), the Accumulate
stage's 29-bit add and write-back. The worst path (-55 ps, to ``read_entry_q[38]``) is one cycle
of: the event's VOQ fanned out to 128 comparators (two buffers, 107 ps), a 12-bit compare (3 gates), the
64-wide OR that gives ``miss[0]`` (3 gates), and ``miss[0]`` fanned out again to every entry's allocation and
write enable (three buffers, 172 ps). The structure is set by the RTL, since the tag and valid bit are written
at the end of Match. The flow's share is the buffering of the two large fanouts.

The fix on the flow side was a ``repair_timing -setup`` pass after legalization, followed by a second
legalization. See port-p2.

``make ci-place`` failed on this database, as it should: the SDC of that moment named the crossing FIFO's
words by a name that the RTL no longer had, and the scan ports that stitching connects had no delay::

  ci-place: FAIL constraint: [WARNING STA-0349] instance 'u_egress.u_fifo.entry_q*' not found.
  ci-place: FAIL constraint: [WARNING STA-0471] no valid objects specified for -from.
  ci-place: FAIL check_setup: Warning: There are 4 unconstrained endpoints.
  ci-place: FAIL check_setup:   scan_out[0]
  ci-place: FAIL check_setup:   u_rx.beat_q[10]$_SDFF_PN0_/SI
  ci-place: FAIL (9 findings)

Both were fixed in the SDC before port-p2, which passed.

Not run: clock tree, routing, hold and parasitics extraction. Slack is from placement estimates.
