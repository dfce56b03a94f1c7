# Mahaleb-CSA

Mahaleb-CSA is the VOQ congestion-state aggregator of a chassis switch fabric interface. It takes signed byte
deltas from the ingress traffic manager on eight 64-bit credit buses, coalesces them per VOQ in each port
partition, keeps a 28-bit occupancy and a 3-bit congestion level for 4,096 VOQs (512 devices by 8 traffic
classes) in 16 SRAM banks, and sends every level change to the fabric interface in 256-bit flits. It is built
in ASAP7 at a core clock of 1.0625 GHz (941 ps) as two levels: eight copies of the hardened port partition
`csa_port` and the top `csa_top`, which holds its own logic and all 16 `fakeregfile_128x64` macros.

![csa_top after placement: the eight partitions along the south edge, the SRAM row above them, the crossbar and bank logic in the north region](doc/images/csa_top_place.png)

**Status: not signed off.** Both levels are synthesized at full size and placed on their designed floorplans.
Clock trees, routing, GDS and the full sign-off runs are not built yet, so most sign-off checks stand open in
`signoff/pending`. The placement figures below come from runs port-p11 and top-p5, made on the sources of commit
`2a0f005`; the one later change to the sources removes a module that nothing instantiated. The testbench, mutation
and size figures come from sign-off runs on commit `8e8d48d`.

## Targets and results

| Target (statement of work) | Limit | Result | Run |
|---|---|---|---|
| Core clock | 941 ps | csa_port: +17.8 ps WNS at SS after placement; csa_top: +0.5 ps WNS, 0 TNS (goal at this stage: no worse than -47 ps) | port-p11, top-p5 |
| Events per port cycle (workload) | 2.0 | 2.0 | testbench run test=workload |
| Updates per core cycle (workload) | 8.0 | 8.0 | testbench run test=workload |
| Latency, FIFO output to flit | 12 core cycles | 10 in both modes | tests/latency |
| Clock-switch pulses | no pulse under 470.5 ps | shortest 470.5 ps, no lost event | tests/clock_switch |
| Partition size | about 20,000 cells | 19,152 logic cells after synthesis, 20,200 placed (depth 35) | sign-off size check, port-p11 |
| Top's own size | 17,000 cells (bound 34,000, synthesized at most 51,000) | 49,084 logic cells after synthesis (9,687 registers), 57,570 placed | sign-off size check, top-p5 |
| Utilization at start | 60% partition, 52% top | 60.4%, 52.5% | port-p11, top-p5 |
| SLVT share | at most 25% of cells | 6.0% partition, 10.2% top | port-p11, top-p5 |
| Setup / hold uncertainty | 28 / 8 ps | in every SDC | sign-off early runs |
| Port budgets | TM 380 ps, flow control 420 ps, AHB 2.0 ns | in the top's SDC | sign-off early runs |
| Insertion delay, skew | under 600 ps; 80 ps partition, 100 ps hierarchy | not measured (no clock tree yet) | |
| Layers | M1 to M5 partition, M1 to M7 top | set in the flow, checked by the floorplan check | |
| Top channels | at most 12 um | widest 11.998 um | floorplan check on top-p4 |
| Static IR drop | 3% per rail (1.0% partition, 2.0% top) | not measured (no routed grid yet) | |
| Sign-off at both levels, every mode | SIGNOFF PASS | not run; `signoff run --only lock,design,bench` passes at both levels, mutants at the top | `make ci` (1,131 s) |

## What is closed and what is open

Closed: the specification, the interface and the review table (`doc/`), the two Murphi models (`make model`), the
RTL of both levels, the self-checking testbench (12 runs, all passing in signoff's bench check), the reference
model, the clock-switch, latency and four-state simulations, the constraints of all three modes at both levels,
and the flow through placement.

Open, each with its figure in `signoff/pending`:

- Clock tree, routing, GDS, hand-off views (LEF, Liberty, netlist, SPEF) and every sign-off check that needs them.
- Timing is judged so far at placement, at the slow corner with ideal clocks. Setup repair left the top's
  worst groups within a few picoseconds of zero (runs top-p4 and top-p5), so the clock tree and real wires will reopen
  some of them. Hold, the fast corner and both other modes have not been timed on a layout.
- Mutants: the top's check catches 30 of 30 drawn mutants over all modules and 18 of 20 in control logic, and
  the partition's 26 of 30 and 19 of 20. The survivors are listed below.
- Coverage is not measured yet; it joins CI at RTL freeze, which has not been declared.
- The project's own scripts for flat timing across the hierarchy, the per-partition skew report, insertion delay
  and the IR sum of the two levels are not written yet, since they need routed databases.
- A scan shift simulation through every chain is not written yet.

## Known weaknesses

- Four partition mutants survive the top's bench: the reset value of the register port's read data and a
  re-run of a port-side access show only inside the partition, a stuck overflow-risk term only stalls
  earlier, and a clock-switch interlock fault only merges `port_clk` edges. The clock-switch simulation, which
  measures every `port_clk` pulse, catches that kind of fault; the signoff bench cannot see internal clocks.
  Two control mutants of the top's register port cannot be reached from the top's ports.
- The east end of the top holds little logic in top-p5, since the outline comes from the 52% rule with the
  partitions counted as full. A tighter east end is for the next floorplan.
- SRAM timing rests on the kit's typical-only view with a 10% derate, and the top is timed through views of
  the placed partition with ideal clocks, so every top figure is an estimate.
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
| `make ci` | The test command: sign-off's lock, design, bench and mutant checks, the partition through global placement with its constraint checks, sign-off's early runs on both levels, and the floorplan check |
| `make` | Synthesis, floorplan and placement of both levels, with the partition's views for the top |
| `make place-csa_port`, `make place-csa_top` | One level up to placement; each stage reruns only when its inputs change |
| `make sims` | The clock-switch, latency and four-state simulations (Icarus) |
| `make model` | The two Murphi models, outside CI |
| `make signoff` | The full sign-off run of each level; it fails today for want of routed databases |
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
