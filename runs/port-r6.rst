port-r6: csa_port with the core-side tree turned at the port_clk root
======================================================================

This run rebuilds the partition from synthesis with the clock tree of commit ``04f59fa``. Its inputs are
those of port-r5 but for ``flow/csa_port/clock.tcl``.

Cause and fix
-------------

- **Core side against the port_clk registers across corners.** In port-r5 the core-side chain was four RVT
  BUFx2 at the trunk, with its delay all in cells, while the ``port_clk`` tree carries most of its delay in
  the long trunk wire. Wire delay stays the same from SS to FF and cell delay does not, so a chain that met the
  ``port_clk`` mean at SS left the core side 19 ps early at FF, and the top's flat timing saw the partitions'
  output registers move against the top's capture flops from corner to corner.
- **Fix.** The core-side trunk now runs out to the ``port_clk`` root and back, so that it carries about as much
  wire as the ``port_clk`` trunk, and its chain is SLVT. After the chain every buffer that drives leaves, and
  then every leaf (clock gate clone or leaf buffer, all SLVT), is sized so that its registers land nearest the
  mean of all registers, in two rounds; a leaf more than 7 ps early at its slowest size gets one more SLVT
  buffer ahead of it.

Results
-------

.. table:: Partition registers, midway between early and late arrival with the derates (fabric-locked, SS)

   ========================================= ===================== ==============
   Figure                                    clock tree stage      routed
   ========================================= ===================== ==============
   registers, mean (ps)                      234.6                 227.1
   registers, earliest to latest (ps)        227.1 to 242.9        217.2 to 237.7
   output registers from the mean (ps)       -1.5 to +2.3          -5.5 to +2.6
   latest late against earliest early (ps)   56.0                  61.6
   ========================================= ===================== ==============

At FF on the routed block the registers sit at 137.9 to 159.3 ps, the output registers -7.3 to +5.5 ps from
the mean, and the latest late arrival lies 45.9 ps after the earliest early one. The earliest early register
arrival at SS moved from 185.3 ps (port-r5) to 197.5 ps. Detailed routing took 795 s and the ECO stage 57 s
at eight threads.

Sign-off
--------

``signoff run signoff/csa_port.toml -j 4 --record`` on this build ended in **SIGNOFF PASS csa_port: 27
passed**, and the record check wrote its figures to ``runs/signoff.csv``.

.. table:: Sign-off figures of port-r5 and port-r6

   ======================== ============== ==============
   Figure                   port-r5        port-r6
   ======================== ============== ==============
   setup slack, SS (ps)     +5.0           +8.8
   hold slack (ps)          +6.2           +8.9
   power (mW)               4.39           4.24
   clock latency (ps)       240            240
   clock slew, TT (ps)      59.5           59.5
   skew at the ports (ps)   24.0           11.1
   IR drop                  0.31%          0.31%
   wire length (um)                        143,633
   ======================== ============== ==============

The session that first made this run was cut off before its logs were kept. The partition was then built
again from synthesis on an empty build folder, with the same inputs and thread counts (the views stage now
also writes the register means at FF), and reproduced the run: setup +8.8 ps and hold +8.9 ps after the ECO
stage, cell area 3,383.3 um2, the same register means (227.1 ps at SS and 149.3 ps at FF, midway), and a
second ``--record`` sign-off that passed the same 27 checks and left every figure of ``runs/signoff.csv``
unchanged. The clock latency, slew, port skew and IR figures above are from that sign-off's report. Its
detailed route took 1,858 s beside the top's placement.
