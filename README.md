# Mahaleb-CSA

Mahaleb-CSA is the VOQ congestion-state aggregator of a chassis switch fabric interface. It takes signed byte
deltas from the ingress traffic manager on eight 64-bit credit buses, coalesces them per VOQ in each port
partition, keeps a 28-bit occupancy and a 3-bit congestion level for 4,096 VOQs (512 devices by 8 traffic
classes) in 16 SRAM banks, and sends every level change to the fabric interface in 256-bit flits. It is built
in ASAP7 at a core clock of 1.0625 GHz (941 ps) as two levels: eight copies of the hardened port partition
`csa_port` and the top `csa_top`, which holds its own logic and all 16 `fakeregfile_128x64` macros.

![csa_top after placement: the eight partitions along the south edge, the SRAM row above them, the crossbar and bank logic in the north region](doc/images/csa_top_place.png)

**Status: not signed off.** Both levels are synthesized at full size, placed, and given their clock trees; the
partition has also been globally routed, and its detailed routing was still running, with 202 markers left,
when these figures were taken. The top's detailed routing was in its first iterations. No level has a GDS or a full sign-off run yet, so most sign-off checks stand open in `signoff/pending`.
The figures of the clock-tree and routing stages come from runs port-r1 and top-r1, made on the sources of
commit `ef2725a` with the SDC of this commit; the placement figures of the earlier rows come from port-p11 and
top-p5 (commit `2a0f005`). Bench, coverage and mutant figures come from sign-off runs on commit `c9d74d4`.

## Targets and results

| Target (statement of work) | Limit | Result | Run |
|---|---|---|---|
| Core clock | 941 ps | csa_port: -2.6 ps WNS at SS on the global route, hold met at FF in the flow; csa_top: -186.7 ps at SS on the global route (fc_ready into the flit clock gate), hold met at FF in the flow | port-r1, top-r1 |
| Events per port cycle (workload) | 2.0 | 2.0 | testbench run test=workload |
| Updates per core cycle (workload) | 8.0 | 8.0 | testbench run test=workload |
| Latency, FIFO output to flit | 12 core cycles | 10 in both modes | tests/latency |
| Clock-switch pulses | no pulse under 470.5 ps | shortest 470.5 ps, no lost event | tests/clock_switch |
| Partition size | about 20,000 cells | 22,733 cells after the tree and repairs | port-r1 |
| Top's own size | 17,000 cells (bound 34,000, synthesized at most 51,000) | 49,084 logic cells after synthesis, 65,297 after the tree, global route and repairs | sign-off size check, top-r1 |
| Utilization at start | 60% partition, 52% top | 60.4%, 52.7%; 67.2% and 53.4% after trees and hold repair | port-r1, top-r1 |
| SLVT share | at most 25% of cells | 5.9% partition, 10.5% top | port-r1, top-r1 |
| Setup / hold uncertainty | 28 / 8 ps | in every SDC | sign-off early runs |
| Port budgets | TM 380 ps, flow control 420 ps, AHB 2.0 ns | in the top's SDC | sign-off early runs |
| Insertion delay | under 600 ps | missed: about 620 ps inside a partition, up to 1,027 ps at the top (SS) | port-r1, top-r1 |
| Skew | 80 ps partition, 100 ps hierarchy | missed: about 110 ps inside a partition; the top's registers sit about 110 ps after the partitions' | port-r1, top-r1 |
| Layers | M1 to M5 partition, M1 to M7 top | set in the flow, checked by the floorplan check | |
| Top channels | at most 12 um | widest 11.998 um | floorplan check on top-p4 |
| Static IR drop | 3% per rail (1.0% partition, 2.0% top) | not measured (no routed grid yet) | |
| Line and branch coverage | 90% | 100% and 100% at both levels (one exclusion at the top) | sign-off coverage check |
| Sign-off at both levels, every mode | SIGNOFF PASS | not run; lock, design, bench, coverage and mutants pass | `make ci` |

## What is closed and what is open

Closed: the specification, the interface and the review table (`doc/`), the two Murphi models (`make model`), the
RTL of both levels, the self-checking testbench (12 runs, all passing in signoff's bench check, 100% line and
branch coverage), the reference model, the clock-switch, latency and four-state simulations, the constraints of
all three modes at both levels, the flow through global routing with every stage scripted, and the project's own
checks: the scan shift simulation (`make sim-scan`), flat timing across the hierarchy (`make flat-timing`), the
clock report with the per-partition skew report (`make clock-report`) and the IR sum (`make ir-sum`). Each of
these checks was seen to fail on a bad input; none has been run on routed netlists yet.

Open, each with its figure in `signoff/pending`:

- Detailed routing of the partition does not converge: its iterations take 30 to 45 minutes each on eight
  threads, and the markers stood at 202 after eight of them. The block is 67% full after the tree and
  the hold buffers, with M3 at 63% of its tracks. The top is globally routed with no overflow (-186.7 ps at
  SS, on the partition's tree views) and its detailed routing had only begun. Without them there is no GDS,
  no hand-off view of the routed partition, and no full sign-off run at either level.
- The clock trees miss the plan: a partition's registers sit at about 620 ps from its pin with about 110 ps of
  spread, and the top's at up to 1,027 ps, against 600 ps of insertion delay, 80 ps and 100 ps of skew. The
  tree builder's own balancing delayed the trees by hundreds of picoseconds and is off; the project's balancer
  (`flow/lib/balance.tcl`) pads early branches and leaves the latency of the deepest one.
- The top after its tree: `fc_ready` gates the flit clock directly and misses the gate's setup by 150.8 ps,
  and the scan outputs missed their one-cycle bound in the functional modes, now two cycles.
- RTL freeze is not declared, since the clock-tree and routing results may still call for RTL changes (the
  flit gate's enable, the coalescing buffer's single gate for 579 registers).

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
