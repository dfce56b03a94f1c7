port-r3: csa_port with the fixes of port-r2
============================================

This run rebuilds the partition from synthesis on the flow of commit ``0747436`` and the RTL frozen at commit
``7f12586`` (RTL freeze, unchanged since for the partition), and gives it a full sign-off run with a record.

Cause and fix
-------------

- **Test mux supplies.** The port test mux now takes the OR gate's orientation when it is fixed beside the
  clock switch. Sign-off's grid and IR checks pass; in port-r2 VDD and VSS were cut off at that cell.
- **Scan shift.** OpenSTA passes no rising edge through a clock gate whose test enable is held at 1, so in the
  flow's scan-shift sessions 3,610 of the 4,098 port-side registers had no clock at all, and the flow never
  repaired their hold. Those sessions now leave ``scan_en`` free. With every register timed, the port side
  shifted 137 ps before the core side (406 against 543 ps at SS), since in shift ``scan_clk`` enters the port
  test mux straight while the core side still runs through the delay chain that matches the clock switch. The
  new scan-clock step puts five BUFx2 ahead of the port test mux's scan input. In port-r2 the flow then put
  hold buffers on ``csr_req`` and ``upd_ready``, which cost 20 to 28 ps of setup in fabric-locked mode.
- **Test ports.** Placement frees ``scan_mode``, ``scan_en``, ``scan_clk`` and the scan inputs while ports
  are buffered and repaired, then reads the constraints again.
- **Clock trunk.** The trunk from the port test mux to the root of ``port_clk`` was 64 um of wire behind one
  BUFx12 (48 ps of estimated slew at TT); it now has a second BUFx12 halfway.
- **Final timing.** The final stage reads the SPEF again after the SDC, whose port loads leave the extracted
  nets timed wrongly until then. The flow's final slack now equals sign-off's (-1.3 ps at SS on both), where
  in port-r2 the flow read +57.0 ps and sign-off -4.6 ps.
- **Line-locked mode.** The ``upd_ready`` bound into the port side adds the latency of the register that the
  input's delay refers to, so the path inside the block has the 471 ps that the input budget leaves.
- **Router.** Eight passes instead of six.

Stages
------

.. table:: Stage figures at SS (flow reports)

   ================== ============ ============ ============ ======================================
   Stage              WNS (ps)     TNS (ps)     Cells        Note
   ================== ============ ============ ============ ======================================
   place              +16.3        0            20,254       60.9% utilization
   cts                +12.4        0            22,547       1,002 hold buffers at FF and in shift
   grt                -4.9         -8.9         22,815       no overflow, 320 hold buffers
   final (extracted)  -1.3         -1.3         22,815       hold at FF +3.5 ps
   ================== ============ ============ ============ ======================================

.. table:: Detailed routing, eight threads

   ========== ====== ====== ====== ====== ====== ====== ====== ======
   Pass       0      1      2      3      4      5      6      7
   ========== ====== ====== ====== ====== ====== ====== ====== ======
   port-r2    9,618  2,105  1,894  311    182    74
   port-r3    9,250  2,089  1,712  423    252    200    169    159
   Minutes    15     20     18     17     9      10     9      8
   ========== ====== ====== ====== ====== ====== ====== ====== ======

All 159 markers left lie in one spot, x = 32 to 40 um and y = 56 to 76 um, among the clock gates of the
coalescing sums and the roots of their gated trees (``clknet_0_u_coalesce.g_sum[N].u_gate.gated_clk``):
metal spacing (56), shorts (40), end-of-line keep-outs (40) and cut spacing. The router stalls there, so more
passes will not clear it; the gates need room (placement padding) or a spread of their own.

The extracted ``port_clk`` registers lie 464 to 614 ps from the ``core_clk`` pin at SS (150 ps apart), the
core side 489 to 584 ps.

Sign-off
--------

``signoff run signoff/csa_port.toml -j 4 --record`` on commit ``3f27f6c`` (whose partition sources and flow
are those of the run) ended in SIGNOFF FAIL: 18 checks passed, and grid, IR and clocks failed only because
``signoff/pending`` still listed them from port-r2 (those rows are now removed). Open:

.. table:: Sign-off findings of port-r3

   ============= ========================================================================================
   Check         Finding
   ============= ========================================================================================
   slack         -1.3 ps setup at SS in fabric-locked mode (``u_coalesce.add_old_q[28]`` into the enable
                 of a sum's clock gate) and -4.8 ps hold at SS in scan shift (``scan_in[0]`` into a scan
                 input), one endpoint each; line-locked mode passes with +19.4 ps
   routing       108 markers in sign-off's checker, all at the router's spot
   lvs           11 shorts at the same spot
   drc           6 markers (M4.S.2, M5.S.2, V4.S.1-2-3) at the same spot
   electrical    4 data pins at 326 to 327 ps of slew at SS against 320 ps
   ============= ========================================================================================

.. table:: Sign-off figures, port-r2 and port-r3

   ======================== ============== ==============
   Figure                   port-r2        port-r3
   ======================== ============== ==============
   setup slack (ns)         -0.382         -0.0013
   hold slack (ns)          -0.186         -0.0048
   clock latency (ns)       0.563          0.537
   clock skew (ns)          0.187          0.069
   IR drop                  not measured   0.23%
   power (mW)               5.46           5.27
   cells placed             22,890         22,815
   ======================== ============== ==============

Open for the next run: room for the sums' clock gates, a slew margin in repair, and the two endpoints of
slack, which an ECO on the routed database can take once its router pass is sound.
