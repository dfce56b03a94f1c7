# Mahaleb-CSA

Mahaleb-CSA is the VOQ congestion-state aggregator of a chassis switch fabric interface. It takes signed byte
deltas from the ingress traffic manager on eight 64-bit credit buses, coalesces them per VOQ in each port
partition, keeps a 28-bit occupancy and a 3-bit congestion level for 4,096 VOQs (512 devices by 8 traffic
classes) in 16 SRAM banks, and sends every level change to the fabric interface in 256-bit flits. It is built
in ASAP7 at a core clock of 1.0625 GHz (941 ps) as two levels: eight copies of the hardened port partition
`csa_port` and the top `csa_top`, which holds its own logic and all 16 `fakeregfile_128x64` macros.

![csa_top after routing (run top-r2): the eight partitions along the south edge, the SRAM row above them with the buses on M6, the crossbar and bank logic in the north region](doc/images/csa_top_route.png)

**Status: not signed off.** Both levels now reach a GDS and a full sign-off run: the partition in run port-r2
and the top, with eight copies of that partition, in run top-r2. Neither run passes. Their findings stand in
`signoff/pending` and are listed below. The figures of this README come from runs port-r2 and top-r2, made on
the flow of commit `24f6b4b` and the RTL of commit `c9d74d4`, and from their sign-off runs on commit
`7f12586`, whose RTL differs only in simulation checkers. The fixes of commit `4f05e65` (test mux
orientation, scan input buffers, scan-shift hold repair) have not yet been through a full run.

**RTL freeze** is declared at commit `7f12586`. The runs to GDS called for one RTL change, in the assertions
of the simulation checkers (see runs/port-r2), and none in the logic. From here on an RTL change needs a
reason from a report, a review or a failing test.

## Targets and results

| Target (statement of work) | Limit | Result | Run |
|---|---|---|---|
| Core clock | 941 ps | csa_port: -4.6 ps setup at SS and -8.0 ps hold at FF in fabric-locked mode (2 endpoints each); csa_top: -93.5 ps setup at SS on `fc_ready` into the flit clock gates and up to -60.2 ps on four banks' T7 paths, -1.1 ps hold at FF | port-r2, top-r2 sign-off |
| Events per port cycle (workload) | 2.0 | 2.0 | testbench run test=workload |
| Updates per core cycle (workload) | 8.0 | 8.0 | testbench run test=workload |
| Latency, FIFO output to flit | 12 core cycles | 10 in both modes | tests/latency |
| Clock-switch pulses | no pulse under 470.5 ps | shortest 470.5 ps, no lost event | tests/clock_switch |
| Partition size | about 20,000 cells | 22,890 cells after the tree and repairs | port-r2 |
| Top's own size | 17,000 cells (bound 34,000, synthesized at most 51,000) | 49,084 logic cells after synthesis, 65,297 after the tree, global route and repairs | sign-off size check, top-r2 |
| Utilization at start | 60% partition, 52% top | 60.4%, 52.7%; 67.4% and 53.4% after trees and hold repair | port-r2, top-r2 |
| SLVT share | at most 25% of cells | 6.0% partition, 11.4% top | port-r2, top-r2 |
| Setup / hold uncertainty | 28 / 8 ps | in every SDC | sign-off sdc check |
| Port budgets | TM 380 ps, flow control 420 ps, AHB 2.0 ns | in the top's SDC | sign-off sdc check |
| Insertion delay | under 600 ps | csa_port: at most 563 ps at SS (sign-off's clock latency); csa_top: the flow reads its registers at up to 570 ps from `core_clk` at SS on the extracted layout; sign-off's clocks check did not report (run cut off) | port-r2, top-r2 sign-off |
| Skew | 80 ps partition, 100 ps hierarchy | missed inside a partition: 187 ps in sign-off's skew figure, 106 ps among the `port_clk` registers in the flow's report (SS); the top's skew was not judged (run cut off) | port-r2, top-r2 |
| Layers | M1 to M5 partition, M1 to M7 top | routed so | port-r2, top-r2 |
| Top channels | at most 12 um | widest 11.998 um | floorplan check on top-p4 |
| Static IR drop | 3% per rail (1.0% partition, 2.0% top) | partition not measured (its grid is cut at the test mux); the top passed sign-off's ir check in top-r2, whose figures were lost with the cut-off run | sign-off ir |
| Line and branch coverage | 90% | 100% and 100% at both levels (one exclusion at the top) | sign-off coverage check |
| Sign-off at both levels, every mode | SIGNOFF PASS | SIGNOFF FAIL at both levels; see below | port-r2, top-r2 sign-off |

## What is closed and what is open

Closed: the specification, the interface and the review table (`doc/`), the two Murphi models (`make model`), the
RTL of both levels (frozen), the self-checking testbench (12 runs, all passing in sign-off's bench check, 100%
line and branch coverage), the reference model, the clock-switch, latency and four-state simulations, the
constraints of all three modes at both levels, the flow from synthesis to GDS at both levels with every stage
scripted, and the project's own checks: the scan shift simulation (`make sim-scan`), flat timing across the
hierarchy (`make flat-timing`), the clock report with the per-partition skew report (`make clock-report`) and
the IR sum (`make ir-sum`). Each of these checks was seen to fail on a bad input; none has been run on the
routed netlists yet.

In sign-off of port-r2 these checks pass: design, bench, coverage, mutants, size, structure, crossings,
equivalence, RTL, placement, parasitics, power, corners, sdc, constrained and exceptions; gate-level simulation
passes 24 of 24 runs with the checkers of commit `7f12586`. Antenna and macros have nothing to judge (the kit
has no antenna rules, and the partition holds no macro). In sign-off of top-r2 these
pass: design, bench, coverage, mutants, size, equivalence, placement, grid, antenna, parasitics, power, IR
and corners. The machine running that sign-off was restarted before its DRC, routing, clocks, constraint,
levels and goals checks reported, and the build folder was lost with it, so those checks have no verdict on
top-r2 and the top has no row in `runs/signoff.csv`.

Open, each with its figure in `signoff/pending`:

- The partition's port test mux was fixed beside the clock switch without its row's orientation, so its VDD
  and VSS pins sit on the opposite rails. The grid, IR and LVS checks fail on it. The flow now orients it
  (commit `4f05e65`), not yet rerun.
- Detailed routing is time-boxed at six passes in the partition and four at the top, and leaves 74 and 145
  markers. Sign-off finds 11 shorts and 3 DRC markers in the partition.
- Timing of port-r2: -4.6 ps setup and -8.0 ps hold in fabric-locked mode; in line-locked mode `upd_ready`
  misses its 941 ps bound into the bypass register by 382 ps, because the input's reference latency counts
  against the bound; in scan shift -186 ps of hold from `scan_in`, since the flow did not repair that mode
  (now added). Three register clock pins reach 72 ps of slew at TT, against 60 ps.
- The scan inputs had no port buffers, since `buffer_ports` skips inputs under case analysis (now buffered).
- The top of top-r2: setup misses on `fc_ready` into the flit clock gates (-93.5 ps at SS), which sit early
  in the tree, and on four banks' T7 level paths (up to -60.2 ps); in line-locked mode the TM ports miss by
  -515 ps (`tm_credit`) and -642 ps of hold (`tm_data`); scan shift has -523 ps of hold on 739 endpoints.
- The top's `scan_mode` net reaches the test muxes with 1.8 ns of slew, since repair leaves nets under case
  analysis alone, and `scan_clk` drives 95.5 fF against 92.2 fF.
- The top is routed on the partition's tree views, whose LEF differs from the routed partition's in its
  implant-layer obstructions (sign-off's macros check). The top's router leaves 145 markers and sign-off finds
  10 shorts.
- Sign-off's RTL comparison of the top finds 425 RTL registers without a partner in the final netlist, since
  synthesis renames the crossbar's credit array and the flit register; the comparison of the synthesized and
  final netlists passes.
- Gate-level runs of the top from random starting values fail: the synthesized netlists with two of three
  seeds, the final netlists with one (an unexpected level-7 record right after initialization). Runs from
  all ones pass, as do the partition's runs with the top in RTL. Not yet diagnosed; an RTL fix, if it comes
  to that, has this failing test as its reason.
- A hold ECO stage on the routed database (`make eco-csa_port`) is written but kept out of the chain: on the
  routed partition its router pass reported 365,411 markers at 30% of its first pass, though it had unrouted
  only 11 nets.

## Known weaknesses

- Four partition mutants survive the top's bench: the reset value of the register port's read data and a
  re-run of a port-side access show only inside the partition, a stuck overflow-risk term only stalls
  earlier, and a clock-switch interlock fault only merges `port_clk` edges. The clock-switch simulation, which
  measures every `port_clk` pulse, catches that kind of fault; the signoff bench cannot see internal clocks.
  Two control mutants of the top's register port cannot be reached from the top's ports.
- The east end of the top holds little logic in top-p5, since the outline comes from the 52% rule with the
  partitions counted as full. A tighter east end is for the next floorplan.
- SRAM timing rests on the kit's typical-only view with a 10% derate, and the top is timed through views of
  the partition after its clock tree with estimated wires, so every top figure is an estimate.
- The flow's sessions each load one corner, because OpenSTA here mixes the corners of a session (early delays
  from the fast views, late ones from the slow). Hold is repaired at FF and setup at SS, and the last setup
  pass keeps the hold buffers; the other two modes are not repaired by the flow.
- The partition's chains are unequal (4,096 and 135 flops), since each takes the registers of one clock.
- The balancer reads a register's arrival from OpenSTA's pin property, which differs from the latency that
  `report_clock_latency` prints, so some branches stay early. The partition of port-r1 was balanced with an
  earlier, slower form of the same procedure.
- A bank whose every operation makes a record is held to one operation every two cycles once its record FIFO
  is full, because each bank sends one record every two cycles.
- The testbench cannot place an entry probe at an exact cycle next to an update, so the review's case of
  updates one to four cycles behind a probe rests on the design's structure and the interface's rule.

## Using the repository

You need the tools of this machine's image: OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator 5,
Icarus Verilog 13, KLayout, and the sign-off command `signoff`, which judges the design and is not part of the
repository. `make model` also needs Debian's `rumur`, which `model/run_models.sh` installs when it is missing.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's lock, design, bench, coverage and mutant checks, the partition through global placement with its constraint checks, sign-off's early runs on both levels, and the floorplan check |
| `make` | Both levels through every stage, the partition first, with its views for the top |
| `make STAGE-csa_port`, `make STAGE-csa_top` | One level up to a stage (synth, floorplan, place, cts, grt, route, final); each stage reruns only when its inputs change |
| `make sims` | The clock-switch, latency and four-state simulations (Icarus) |
| `make model` | The two Murphi models, outside CI |
| `make signoff` | Builds both levels to GDS, runs sign-off on the partition and then the top, and then the project's own checks |
| `make sim-scan`, `make hierarchy-checks` | The scan shift simulation; flat timing, the clock report and the IR sum across the hierarchy |
| `make images` | Remakes the pictures in `doc/images/` from the placement stages' own pictures (needs ImageMagick) |

`build/` holds every result; it may be a link to a cache folder. Records of the runs are in `runs/`, with the
table `runs/runs.csv`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of both levels, one module per file; kit cells only inside the wrappers |
| `tb/` | Testbench of `csa_tb` and the project's model of `fakeregfile_128x64` |
| `model/` | Reference model and the Murphi models |
| `tests/` | Own simulations and the floorplan check; `tests/cases/` holds own test inputs |
| `constraints/` | SDC of each level and mode |
| `flow/` | Tcl flow library, stage scripts and each block's setup, floorplan, clock and ECO files |
| `signoff/` | Sign-off configuration, the specification's limits and the open items |
| `doc/` | Specification, interface, design review, models and integration notes |
| `runs/` | Table and records of the runs |
