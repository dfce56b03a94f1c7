top-r6-eco: scan-shift hold of top-r6 mended by a threshold-voltage swap
=========================================================================

This run takes the routed top of top-r6 (flow of commit ``458f6fa``, eight copies of port-r5) through the ECO
stage of commit ``8fba99c``, whose last step slows cells of failing hold paths to a slower threshold voltage
instead of adding buffers, and then through the final stage and a whole sign-off. top-r6 had ended in
SIGNOFF OPEN with one slack item that was not a ``tool:`` row: hold in scan shift at FF, -0.8 ps on one
endpoint.

Cause
-----

The endpoint is a crossbar queue's body register, fed from a T1 flop of partition 2 through an inverter and
an AO21 (sign-off's report of top-r6):

.. code-block:: text

   Startpoint: gen_capture[2].u_capture.capture_data[14]$_DFF_P_ (clocked by scan_clk)
   Endpoint:   u_xbar.gen_queue[2].u_queue.gen_body[0].body_q[18]$_DFF_P_ (clocked by scan_clk)
        0.2304 ^ gen_capture[2].u_capture.capture_data[14]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
        0.2798 v _75099_/Y (INVx1_ASAP7_75t_L)
        0.3076 v _75104_/Y (AO21x1_ASAP7_75t_R)
        0.3096   data arrival time
        0.3104   data required time
       -0.0008   slack (VIOLATED)

The T1 flops' clock arrives up to 30 ps off its target once routed (run top-r6), which leaves such short paths
from the T1 flops with little hold. A buffer ECO on the routed top did not converge in top-r6 (53, then 50
router markers in passes of 15 minutes). Two differences also kept the flow's own ECO sessions blind to this
endpoint, and both were found while building the fix:

* The kit's ICG cells give their clock arcs the condition ``(ENA) + (!ENA * SE)``. With SE tied to 1 by the
  scan-shift mode's case analysis, OpenSTA passes no clock edge through them, so every register behind a clock
  gate was untimed in that mode. With the conditions left out of run-time copies of the sequential Liberty, as
  sign-off does, the session found the endpoint at -0.80 ps, where it had read +1.75 ps on another endpoint.
* The technology LEF gives the cut layers no resistance. The new step extracts with the platform's via
  resistances, which gives the same -0.80 ps as sign-off's own parasitics.

Fix
---

The top's ECO stage (``flow/csa_top/eco.sh``) ends in ``flow/scripts/vt_hold.tcl``, one mode and corner a
session: it extracts the routed top, lists the cells of every scan-shift hold path at FF under 2 ps, takes
each cell's setup slack at SS in both functional modes, and slows the cell with the most setup slack (at least
25 ps) to the next threshold voltage, path by path, until each endpoint meets the margin. A swap keeps every pin
shape, so the routed wires stand; the step fails when a swapped cell's net has lost its wires, and the check
that follows fails when the worst setup slack of either functional mode fell. Both were seen to stop on a
spoiled copy (``tests/vt_hold/bad_inputs.sh``: a cell on the worst setup path slowed, setup from +2.52 to
-2.70 ps; the swapped cell's nets unrouted).

.. code-block:: text

   VT hold: scan_shift FF, 4 hold paths to 3 endpoints under 2.0 ps, worst -0.80 ps, 1 cells on them
   VT hold: fabric_locked SS, worst setup 2.52 ps, slack of 1 cells written
   VT hold: _75099_ INVx1_ASAP7_75t_L -> INVx1_ASAP7_75t_R for u_xbar.gen_queue[2].u_queue.gen_body[0].body_q[18]$_DFF_P_/D, slack -0.80 ps before
   VT hold: scan_shift FF, 1 swaps, worst hold -0.80 ps before and 1.54 ps after, 2 endpoints left under the margin
   VT hold: fabric_locked SS, worst setup 2.52 ps before the swaps and 2.52 ps after
   VT hold: line_locked SS, worst setup -171.14 ps before the swaps and -171.14 ps after

The two endpoints left under the margin hold +1.54 and +1.75 ps; the second has only RVT cells on its path.
The steps took 7 minutes in all; the final stage then wrote the GDS again.

Sign-off
--------

Sign-off of the result (signoff 1.6d, 102 minutes beside other runs) passed 29 checks and failed slack on one
item: the pending row of scan-shift hold, which now finds nothing to fail (``nothing fails under the pending
row csa_top:slack:hold/scan_shift/FF: remove the row``). The row is removed, which leaves only the four
line-locked ``tool:`` rows open, with the same figures as in top-r6. DRC, LVS, routing, RTL comparison,
equivalence, gatesim, mutants and the record check pass on the swapped netlist and GDS.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 6141 s
   PASS  lvs          7 of 7 items passed, 791 s
   FAIL  slack        59 of 64 items passed, 940 s
           fail pending/hold/scan_shift/FF: nothing fails under the pending row csa_top:slack:hold/scan_shift/FF: remove the row
   SIGNOFF FAIL csa_top (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults

A slack-only sign-off run with the row removed (8 minutes) leaves slack open on the four ``tool:`` rows alone:

.. code-block:: text

   OPEN  slack        59 of 63 items passed, 487 s
           fail output_setup/line_locked/SS: -0.17114 ns (at least 0), u_port4/tm_credit to tm4_credit; 8 of 301 endpoints miss [open: tool: ...]
           fail hold/line_locked/SS: -0.28008 ns (at least 0), tm0_data[36] to u_port0/tm_data[36]; 512 of 23054 endpoints miss [open: tool: ...]
           fail hold/line_locked/TT: -0.24693 ns (at least 0), tm0_data[36] to u_port0/tm_data[36]; 512 of 23054 endpoints miss [open: tool: ...]
           fail hold/line_locked/FF: -0.22887 ns (at least 0), tm0_data[36] to u_port0/tm_data[36]; 512 of 23054 endpoints miss [open: tool: ...]

.. table:: Sign-off, top-r6 against top-r6-eco

   ===================================== ======================== ========================
   Figure                                top-r6                   top-r6-eco
   ===================================== ======================== ========================
   hold, scan shift at FF                -0.8 ps (1 endpoint)     +1.5 ps
   hold, scan shift at SS and TT         +39.0 and +20.8 ps       +39.0 and +20.8 ps
   hold, functional modes at FF          +7.4 ps                  +7.4 ps
   setup at SS                           +2.5 ps                  +2.5 ps
   cells swapped                         none                     1 (INVx1, LVT to RVT)
   ===================================== ======================== ========================

Not run on top-r6-eco: flat timing, the clock report and the scan shift simulation, whose inputs differ from
top-r6's only by the one swapped inverter.
