top-r2: csa_top to GDS and its first sign-off run
==================================================

This run routes the top of run top-r1 and finishes it on the routed partition of run port-r2. Its floorplan,
placement, clock tree and global route are those of top-r1, which were made on the partition's tree views of
port-r1; the partition's outline and pins have not changed since, and the stamps of those stages were carried
over to the names of this commit, so a clean build makes them again. The top is routed on the tree views and
timed, extracted and streamed out in its final stage with the routed partition's views and GDS.

Detailed route
--------------

Global routing (top-r1) had no overflow, M6 at 13% and M2 to M4 at 14 to 17% of their tracks, with the rows
filled after routing as in port-r2. The router ran four passes on six threads beside the partition's route.

.. table:: Detailed routing of the top, six threads

   ========== ======= ======= ======= =======
   Iteration  0       1       2       3
   ========== ======= ======= ======= =======
   Markers    23,660  4,092   3,178   145
   Minutes    50      74      43      33
   ========== ======= ======= ======= =======

Of the 145 markers left, 44 are M1 spacing markers that the router does not work on (M1 carries no signal
wires here) and 51 are end-of-line keep-outs on M2.

Extraction
----------

The flow's final stage read +86.5 ps of setup at SS and -1.1 ps of hold at FF (three endpoints, two of them
into the write address of one SRAM), against -186.7 ps of setup at global route. The extracted clock tree puts
the top's registers at 415 to 570 ps from the ``core_clk`` pin at SS, against up to 1,027 ps that the tree
stage estimated with the platform's wire figures. Cells 65,297, utilization 53.4%, SLVT 11.4%.

Sign-off
--------

The sign-off run of the top (``signoff run signoff/csa_top.toml --record``, four jobs) was cut off when its
machine was restarted, and the build folder went with it. Before then these checks had reported a pass:
lock, design, bench, coverage, mutants, size, equivalence, placement, grid, antenna, parasitics, power, IR and
corners (where ``signoff/pending`` still held an older row for one of them, the check failed only on that
row, and the row is now removed). The findings below are those of the checks that had reported. DRC,
routing, clocks, the constraint checks, levels and goals had not reported, so they have no verdict on this
run, and the run has no row in ``runs/signoff.csv``.

.. table:: Sign-off findings of top-r2

   ============= ========================================================================================
   Check         Finding
   ============= ========================================================================================
   slack         fabric_locked: -93.5 ps setup at SS on ``fc_ready`` into the flit clock gates, up to
                 -60.2 ps on four banks' T7 paths into ``new_record_valid`` (28 endpoints in all), and
                 -1.1 ps hold at FF; line_locked: -515 ps on the ``tm_credit`` outputs and
                 -642 ps of hold on the ``tm_data`` inputs at SS, so the TM ports of line-locked mode are
                 timed against a latency that the partitions' switch path does not have; scan_shift: -523 ps
                 of hold at SS on 739 endpoints, a mode that the flow did not repair
   electrical    the ``scan_mode`` net reaches the test muxes' select inverters with 1.8 ns of slew, since
                 repair leaves nets under case analysis alone; ``scan_clk`` drives 95.5 fF against 92.2 fF
   macros        the partition's LEF of the layout (tree views) differs from the routed partition's LEF in
                 its obstructions on the implant layers, which the fillers of the routed block add
   gatesim       runs from random starting values fail: the synthesized netlists with seeds 1 and 2 (a
                 ninth credit on ``tm7``, unexpected records), the final netlists with seed 2 (a level-7
                 record right after initialization); runs from all ones pass
   structure     16 constant record bits and ``HTRANS[0]`` unread, now listed with their reasons
   crossings     an entry named the partitions' register outputs, which no longer cross; it now names the
                 update outputs alone
   ============= ========================================================================================

Open
----

- The top's final stage and sign-off differ by 180 ps on the ``fc_ready`` path; the flit gates sit early in
  the tree, and their enable needs the latest clock of the flit registers.
- Line-locked port timing at the top, scan-shift hold, the scan mode net's slew, and the abstract's implant
  obstructions are for the next top run, together with the fixes of commit ``4f05e65``.
- The hold ECO stage is not in the chain (see port-r2), so the last picoseconds of hold stay open.
