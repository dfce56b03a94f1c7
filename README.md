# Mahaleb-CSA

Mahaleb-CSA is the VOQ congestion-state aggregator of a chassis switch fabric interface. It takes signed byte
deltas from the ingress traffic manager on eight 64-bit credit buses, coalesces them per VOQ in each port
partition, keeps a 28-bit occupancy and a 3-bit congestion level for 4,096 VOQs (512 devices by 8 traffic
classes) in 16 SRAM banks, and sends every level change to the fabric interface in 256-bit flits. It is built
in ASAP7 at a core clock of 1.0625 GHz (941 ps) as two levels: eight copies of the hardened port partition
`csa_port` and the top `csa_top`, which holds its own logic and all 16 `fakeregfile_128x64` macros.

![csa_top after routing and its ECO (run top-r10, RTL `68c3e75`, on the views of port-r10): the eight partitions along the south edge, the SRAM row above them, the crossbar and bank logic in the north region, the flit packer and register file at the east end](doc/images/csa_top_route.png)

**Status: not signed off.** Every figure below comes from one `make signoff` of commit `68c3e75` in a fresh
clone on an empty build folder (run record top-r10), which built and signed off both levels on the head's RTL.
The partition `csa_port` (port-r10) ends in **SIGNOFF PASS**. The top `csa_top` (top-r10), built on
port-r10's views, ends in **SIGNOFF OPEN**: every check passes but slack, which is open only on the four
line-locked `tool:` rows of `signoff/pending`, and of the project's own checks only the clock report misses
one budget (T1 flops, below). Both levels' synthesis netlists and final databases equal those of the
previous RTL commit's run, top-r9, since that commit changed assertions only.

**RTL freeze** is declared at commit `7f12586`. Since then the RTL has changed eight times, each with a report
as its reason: T10 became a skid buffer (commit `85b1a86`, sign-off of top-r2: -93.5 ps on `fc_ready`), the
records counter moved beside the flit packer and each partition's T1 flops got a test mux of their own
(commit `9a9a1bb`, sign-off of top-r3: -64.2 ps into the register file's records counter, and review finding
DR-25), the records counter was split at bit 8 with a registered carry (commit `3eef5b7`, placement of
top-p6: -19.9 ps through its 32-bit ripple add), the coalescing buffer's eviction slots swap when event 0
is folded past the range into the victim of event 1 (commit `de3d480`, testbench limits run:
`BENCH FAIL record of VOQ 0xcb2 has level 0, expected 5`; run record rtl-eviction-order), the eviction
queue's pop is credited in Match's stall from a skid register in the egress (commit `c0b5c2d`, workload run:
`BENCH FAIL workload: paired misses, 1.7775 events per port cycle, below the required 2.0`; run record
rtl-paired-misses), `FLUSH`'s two bits cover every update the partition holds, while the bypass data
register holds in line-locked mode (commits `aeb7a18` and `de30d52`, port_reset run: `BENCH FAIL VOQ 0xaaa
has no record of update 5, lost to a port reset after FLUSH read empty`; review finding SR-2; run record
rtl-flush-status), and the partition's three hold assertions compare by case equality (commit `68c3e75`,
bring-up simulation: `SIM FAIL: bringup, 14404 assertion or run-time errors` in Icarus; no netlist change).

## Targets and results

| Target (specification) | Limit | Result | Run |
|---|---|---|---|
| Core clock, partition | 941 ps, every mode | met: setup +10.8 ps at SS, hold +7.1 ps at FF (+7.4 ps in scan shift) | port-r10 sign-off |
| Core clock, top | 941 ps, every mode | setup +3.6 ps at SS, hold +3.5 ps at FF in both functional modes, +4.1 ps in scan shift; line-locked slack open only on the four `tool:` rows; flat timing meets every mode (setup +3.6 ps at SS, hold +5.7 ps at FF, scan shift +4.7 ps at FF) | sign-off and flat timing of top-r10 |
| Events per port cycle (workload) | 2.0 | 2.0 | sign-off bench, test=workload |
| Updates per core cycle (workload) | 8.0 | 8.0 | sign-off bench, test=workload |
| Latency, FIFO output to flit | 12 core cycles | 10 in both modes | tests/latency |
| Clock-switch pulses | none under 470.5 ps, no lost event | shortest high and low phase 470.5 ps at all eight `port_clk`, 288 events in and out of each partition, every bank byte equal | tests/clock_switch |
| Partition size | about 20,000 cells | 20,428 synthesized, 21,655 placed after the tree, repairs and ECO | port-r10 sign-off |
| Top's own size | 50,000 logic cells (the specification's planned size) | 52,095 cells after synthesis (49,965 without buffers and ties, against sign-off's bound of 75,000), 63,228 placed | top-r10 sign-off |
| Outline | csa_port at most 5,700 um2, csa_top at most 113,300 um2 | 5,694.6 and 113,292 um2, fixed in the floorplan scripts | port-r10 and top-r10 sign-off |
| SLVT cells | at most 25% of each level and of the block | csa_port 15.2% (3,300 of 21,655), csa_top's own cells 16.1% (10,176 of 63,228), the block with its eight partitions 15.5% (36,576 of 236,468) | SLVT share check (`make vt-share`) on the final databases of port-r10 and top-r10 |
| Setup / hold uncertainty | 28 / 8 ps | in every SDC | sign-off sdc check |
| Port budgets | TM 380 ps, flow control 420 ps, AHB 2.0 ns | in the top's SDC; the TM ports meet in flat timing from the mean register arrival in both functional modes (worst hold +22.6 ps at FF, worst setup +205.7 ps at SS) | sign-off sdc check, flat timing of top-r10 |
| Partition clock tree | 340 ps pin to register, 50 ps spread | sign-off clock latency 241.1 ps and clock slew 53.9 ps at TT; port registers within 8.4 ps of their clock's mean at SS (sign-off port skew). The spread over all of a partition's registers was not measured on port-r10 (last measured on port-r6: 20.5 ps at SS); the clock report gives 51.5 ps of skew inside a partition at SS, late launch against early capture with the derates | port-r10 sign-off, clock report of top-r10 |
| Top clock pin to partition pins | 200 ps, within 15 ps | at most 188.8 ps, within 3.4 ps (`core_clk`), 2.8 ps (`tm_clk`, `scan_clk`) at SS | clock report of top-r10 |
| Insertion delay | under 600 ps | 452.4 ps from `core_clk` and 456.1 ps from `tm_clk` (line-locked) to the latest register at SS, both levels flat | clock report of top-r10 |
| Skew, hierarchy | 100 ps between output registers and T1 | output registers to capture flops at most 62.2 ps; skew across the hierarchy 94.7 ps at SS; T1 flops up to 22.5 ps from their partition's mean against 15 ps (**over** in 8 of 16 partition and corner pairs: seven partitions at SS, u_port0 at FF with 15.3 ps), output registers 4.4 ps against 10 ps, skew inside a partition 51.5 ps against 80 ps | clock report of top-r10 (`doc/skew_report.rst`) |
| Layers | M1 to M5 partition, M1 to M7 top | routed so | port-r10 and top-r10 sign-off |
| Top channels | at most 12 um | widest 11.998 um | floorplan check |
| Static IR drop | 3% per rail (1.0% partition, 2.0% top) | csa_port 0.29% and 0.35%; csa_top 1.14% and 0.90%; both levels 1.43% and 1.25% | port-r10 and top-r10 sign-off, `make ir-sum` |
| Line and branch coverage | 90% | 100% and 100% at both levels (one exclusion at the top) | sign-off coverage check |
| Mutants | 85% of the draw, 70% of control mutants | top 30 of 30 and 19 of 20, partition 27 of 30 and 19 of 20 (default draws) | sign-off mutants check of port-r10 and top-r10 |
| Sign-off at both levels, every mode | SIGNOFF PASS | csa_port SIGNOFF PASS; csa_top SIGNOFF OPEN on the four line-locked `tool:` rows | port-r10 and top-r10 sign-off |

## What is closed and what is open

Closed: the specification, the interface and the review tables (`doc/`, with the review of the rebuilt clock
structure, CR-1 to CR-8, and of the egress skid register, SR-1 to SR-3), the two Murphi models (`make model`),
the RTL of both levels, the self-checking testbench (12 runs, all passing in sign-off's bench check, 100% line
and branch coverage), the clock-switch, latency, four-state and bring-up simulations (Icarus, failing on any
assertion error of the RTL), the constraints of all three modes at both levels, the flow from synthesis to
GDS at both levels with every stage scripted, an ECO stage on the routed database in the chain, the hand-off
views (`make handoff`, read back by `tests/handoff_check`), and the project's own checks: scan shift
simulation (`make sim-scan`), flat timing across the hierarchy with the TM ports timed from the mean register
arrival (`make flat-timing`), the clock report with the per-partition skew report (`make clock-report`, the
Skew report), the IR sum (`make ir-sum`), the SLVT share (`make vt-share`) and the floorplan checks of both
levels. Each of these checks was seen to fail on a bad input; the bring-up simulation's bad input is the RTL
of commit `cecf670`, whose assertions compared with `==` (14,404 assertion errors).

`make signoff` of commit `68c3e75` (run record top-r10) ran for 3 hours 45 minutes: the partition's
stages 50 minutes, the top's stages 1 hour 47 minutes after them, then the top's sign-off (47 minutes) and
the project's checks. The partition's final database is that of port-r9 and its sign-off
passes every check (setup +10.8 ps at SS, hold +7.1 ps at FF, clock slew 53.9 ps at TT, DRC, LVS,
equivalence, the RTL comparison, crossings, gatesim, IR, mutants and coverage). The top's detailed route ends
with no marker; its ECO stage makes 6 scan-shift hold swaps (the hclk test mux and three of the tree's delay
buffers, -11.2 to +4.1 ps at FF), 5 T1 capture swaps and 6 setup swaps (-20.1 to +3.6 ps at SS). Its
sign-off passes 27 checks (levels, DRC on 231 windows, LVS, routing, electrical, clocks, equivalence, the RTL
comparison, crossings, gatesim, mutants, coverage, IR and power among them), with slack open only on the four
`tool:` rows. The SLVT share, the floorplan checks of both levels, flat timing, the IR sum, the clock-switch,
latency, four-state and bring-up simulations and the scan shift simulation of all 18 chains of the routed top
pass; the clock report fails on the T1 figure alone. `make handoff` wrote the hand-off views of both levels
from these final databases, and `tests/handoff_check` read them back without a failure.

![csa_port after routing and its ECO (run port-r10): wires on M2 and above, the M5 supply straps and the wide clock distribution running north to south](doc/images/csa_port_route.png)

Open, each with its figure in `signoff/pending`:

- Line-locked TM budgets at the top stand as `tool:` rows: sign-off counts them from the ideal `tm_clk` edge,
  since `tm_clk` reaches registers only inside the partitions, and flat timing from the partitions' mean
  register arrival meets every TM port in both functional modes. Retried with signoff 1.6d on every top
  layout from top-r4 to top-r10, the count is unchanged (top-r10: -140.8 ps on `tm_credit` at SS, -311.1,
  -265.7 and -244.3 ps of hold on `tm_data` at SS, TT and FF).
- T1 flops up to 22.5 ps from their partition's mean at SS against 15 ps (8 of 16 partition and corner pairs
  over: seven partitions at SS, u_port0 at FF with 15.3 ps; clock report of top-r10), after three builds of
  the T1 trees and two ECO trims. The 129 T1 flops of one partition spread over 6 to 15 ps among themselves once routed. The T1 chains are cell delay,
  while a partition's clock path carries about 32 ps of wire delay, so routed the T1 flops lie 10 to 13 ps
  later against their partition at SS than at FF beyond what a matched chain would give; wire links between
  strong chain buffers took only 2 to 5 ps of that off at the tree stage (trial in the top-r7-eco record). The
  ECO trims also aim at the views' partition mean, which lies a few ps after the partition timed in place.
- `make signoff` ends with a nonzero exit while the clock report fails on the T1 figure.

## Known weaknesses

- The testbench's model takes an entry that only has bounds (after a port reset in mid-traffic, or after
  clamping when several partitions update it) out of the exact checks until a probe or a core reset makes it
  exact again. It checked such entries against a wrong value before, which failed the port_reset run with
  other seeds than sign-off's (4, 9 and 10 of 12 tried); seeds 1 to 12 now pass. Those entries are checked
  less.
- The port_reset run's held-update case gives its port resets on one partition (6) and one bank, with the
  record path filled by a second partition's records; other partitions and banks are not exercised there.
- A flush written while one runs starts the walk again in the coalescing buffer, so the flush ends later;
  the interface says so. No testbench run writes a flush while one runs.
- Mutants: with the testbench of commit `8a5d3a5`, the default draw of the top's mutants catches 30 of 30
  (2 proved equivalent) and 19 of 20 control mutants (sign-off of top-r10, RTL `68c3e75`), and the second draw
  (`--seed 2`) 29 of 30 and 20 of 20 (RTL `de30d52`, which differs from `68c3e75` only in three assertions). The two survivors were each run beside the design over the 12 bench runs
  with every output port compared at every clock edge (`make mutant-compare`, tests/mutant_compare). Survivor
  90 (default draw) needs a second request toward a partition while one waits, which the top never sends.
  Survivor 15 (second draw) ends a clock switch's drain one core cycle earlier, which the specification leaves
  free. Both stay listed as misses. The register-port fault that survived the earlier testbench (a request
  in the first two cycles after `csr_ack` got the previous access's data) is caught by the stall run, which
  sweeps a read over the cycles around a late `csr_ack` in every partition.
- The partition's mutants on the same testbench (default draw 27 of 30 and 19 of 20 with one set aside in
  port-r10's sign-off, second draw 29 of 30 and 20 of 20 on RTL `de30d52`) leave 5 survivors, all faults that were compared at the
  partition's ports before (`make mutant-compare-port`; arguments in tests/mutant_compare). Earlier survivors
  that gained testbench checks and are caught: port_m108_seed2 (a switch toward a stopped `tm_clk` must keep
  `SWITCH_BUSY` at 1), port_m23_seed2 and port_m24_seed2 (the limits run folds past the 29-bit range in both
  lanes, also while Match stalls), port_m27_seed2 (paired misses at half hits in the workload run, which first
  showed the design at 1.78 events per `port_clk` cycle, run record rtl-paired-misses), and port_m21_seed1 and
  port_m97_seed2 (the register-port fault above). port_m9_seed2 (`upd_valid` falling without a transfer after a
  core reset) shows only at the partition's own ports. The others change no output, or only cycles or values
  that the specification leaves free.
- The top's register trees are balanced with a delay chain per early branch in steps of one BUFx2, and
  routing moves the leaves against the placement estimate; the ECO stage's trims correct only by the steps
  that a threshold-voltage swap gives.
- The hand-off GDS of the top holds the kit cells' shapes twice in most cells that the partition uses, since
  the stream-out merges the kit's layouts and the partition's GDS, which contains them too.
- The ECO stage mends the routed top only by threshold-voltage swaps, which need no new wires: of gates on
  late setup paths, of the hclk test mux and of the tree's delay buffers above scan-shift hold misses, of the
  T1 capture chains, of the delay buffers above the latest registers and of the gates above the earliest
  register groups. A miss on a path whose cells are all RVT (for hold) or all SLVT (for setup or a late T1
  group), or larger than a few swaps can give, has no repair on the routed top.
- An ECO that inserts buffers has routed only a handful of nets in the partition (port-r5: four nets, then
  two). At the top, the router of the ECOs of top-r4 and top-r5 stopped on pins of untouched cells without an
  access point (DRT-1231), and a retry with those cells' nets unrouted left 779 markers (top-r5). The scan
  hold ECO of top-r6 (5 buffers, 10 nets) met no DRT-1231, but left 53 and then 50 markers in passes of
  15 minutes over the whole top. The top's timing is therefore closed before the router, with margins that
  cover the gap between the global route's estimate and extraction.
- Setup of the top closes by 3.6 ps at SS after routing and its ECO (top-r10), on a register-file read path
  that the routed database first missed by 20.1 ps; the global route's repair works on an estimate, and its
  50 ps margin covers the gap to extraction with little to spare.
- The clock report counts skew as late launch against early capture with the 5% derates, less the pessimism
  of the clock path that the two registers share, which it takes from a clock tree traced in the flat
  session (late less early arrival at the last common pin). The derates on the unshared path still count in
  full: about 30 ps on 600 ps of insertion, and inside a partition about 40 ps of its 80 ps budget.
- The east end of the top holds little logic, since the outline comes from the 52% rule with the
  partitions counted as full. A tighter east end is for the next floorplan.
- SRAM timing rests on the kit's typical-only view with a 10% derate, and the top is timed through Liberty
  views of the partition, so every top figure is an estimate; flat timing is the check across the boundary.
- The flow's sessions each load one corner, because OpenSTA here mixes the corners of a session (early delays
  from the fast views, late ones from the slow). Hold is repaired at FF and setup at SS, and the last setup
  pass keeps the hold buffers; the other two modes are not repaired by the flow.
- The partition's chains are unequal (4,138 and 135 flops), since each takes the registers of one clock.
- The balancer reads a register's arrival from OpenSTA's pin property, which differs from the latency that
  `report_clock_latency` prints, so some branches stay early.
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
| `make ci` | The test command: sign-off's lock, design, bench, coverage and mutant checks of both levels, the partition through global placement with its constraint and floorplan checks, sign-off's early runs on both levels, and the top's floorplan check at the floorplan stage, on a floorplan built with the placed partition's views (the top's keep-outs and scan chains are checked on its placed database by `make signoff`) |
| `make` | Both levels through every stage, the partition first, with its views for the top |
| `make STAGE-csa_port`, `make STAGE-csa_top` | One level up to a stage (synth, floorplan, place, cts, grt, route, eco, final); each stage reruns only when its inputs change |
| `make sims` | The clock-switch, latency, four-state and bring-up simulations (Icarus); each fails on an assertion error of the RTL |
| `make model` | The two Murphi models, outside CI |
| `make signoff` | Builds both levels to GDS, runs sign-off on the partition and then the top, and then the project's own checks |
| `make sim-scan`, `make hierarchy-checks` | The scan shift simulation; flat timing, the clock report and the IR sum across the hierarchy |
| `make handoff` | Writes the hand-off views of both levels into `build/handoff` from their final databases; `python3 tests/handoff_check/handoff_check.py` reads each one back |
| `make vt-share` | The SLVT share of each level's final database and of the whole block with its eight partitions, failing above 25% (part of `make signoff`) |
| `tests/floorplan_check/bad_inputs.sh DB` | Runs the top's floorplan-stage check on a copy of floorplan DB with one SRAM moved 3 um and on settings with a start utilization of 55%, and expects both to fail |
| `tests/vt_share/bad_inputs.sh PORT TOP` | Runs the SLVT share check on a copy of the partition's database PORT with 30% of its cells swapped to SLVT and without the top's database, and expects both to fail |
| `tests/vt_hold/bad_inputs.sh DIR` | Runs the ECO stage's threshold-voltage steps on two spoiled copies of a routed top in DIR and expects both to stop |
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
