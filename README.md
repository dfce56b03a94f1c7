# Mahaleb-CSA

Mahaleb-CSA is the VOQ congestion-state aggregator of a chassis switch fabric interface. It takes signed byte
deltas from the ingress traffic manager on eight 64-bit credit buses, coalesces them per VOQ in each port
partition, keeps a 28-bit occupancy and a 3-bit congestion level for 4,096 VOQs (512 devices by 8 traffic
classes) in 16 SRAM banks, and sends every level change to the fabric interface in 256-bit flits. It is built
in ASAP7 at a core clock of 1.0625 GHz (941 ps) as two levels: eight copies of the hardened port partition
`csa_port` and the top `csa_top`, which holds its own logic and all 16 `fakeregfile_128x64` macros.

![csa_top after routing (run top-r3): the eight partitions along the south edge, the SRAM row above them with the buses on M6, the crossbar and bank logic in the north region, the flit packer and register file at the east end](doc/images/csa_top_route.png)

**Status: not signed off.** Both levels reach a GDS and a full sign-off run, and neither passes. The
partition's latest run, port-r4 (flow of commit `771728a` with the changes committed with its record), routes
clean and passes routing, DRC, LVS and electrical, and leaves setup 15.7 ps short at SS, hold 6.3 ps short in
scan shift and four clock pins at 73.7 ps of slew. The top's run top-r3 (flow of commit `771728a`, RTL of
commit `85b1a86`) was built on eight copies of the previous partition, port-r3; it passes 15 checks, among them
gate-level simulation, the constraint checks, power and IR, and misses setup by 64.2 ps. The README's figures
come from those runs and their sign-off runs; open items stand in `signoff/pending`.

**RTL freeze** is declared at commit `7f12586`. Since then the RTL has changed once, with a report as its
reason: T10 became a skid buffer (commit `85b1a86`), since sign-off of top-r2 read -93.5 ps on `fc_ready` into
the flit clock gate and the clock-tree stage of the next top run -667.7 ps. The testbench has changed twice:
its reset pins start released, so the partitions' asynchronous resets see a falling edge in gate-level runs
from random values (commit `77e002b`), and four mutants of a second draw are now caught (commit `3f27f6c`).

## Targets and results

| Target (statement of work) | Limit | Result | Run |
|---|---|---|---|
| Core clock | 941 ps | csa_port: -15.7 ps setup at SS (five endpoints from `upd_ready`), line-locked mode met, -6.3 ps hold in scan shift (port-r3: -1.3 and -4.8 ps); csa_top: -64.2 ps setup at SS on 169 endpoints (the records counter, T7 thresholds, crossbar merge sums), -0.7 ps hold at FF, -65.1 ps hold in scan shift | port-r4, top-r3 sign-off |
| Events per port cycle (workload) | 2.0 | 2.0 | testbench run test=workload |
| Updates per core cycle (workload) | 8.0 | 8.0 | testbench run test=workload |
| Latency, FIFO output to flit | 12 core cycles | 10 in both modes, with the skid buffer too | tests/latency |
| Clock-switch pulses | no pulse under 470.5 ps | shortest 470.5 ps, no lost event | tests/clock_switch |
| Partition size | about 20,000 cells | 20,136 synthesized, 22,728 placed after the tree and repairs | port-r4 sign-off |
| Top's own size | 17,000 cells (bound 34,000, synthesized at most 51,000) | 49,898 logic cells after synthesis, 69,114 placed after the tree and hold repair | top-r3 sign-off |
| Utilization at start | 60% partition, 52% top | 60.9%, 52.6%; 66.9% and 54.0% after trees and hold repair | port-r4, top-r3 |
| SLVT share | at most 25% of cells | 5.9% partition, 12.5% top | port-r4, top-r3 |
| Setup / hold uncertainty | 28 / 8 ps | in every SDC | sign-off sdc check |
| Port budgets | TM 380 ps, flow control 420 ps, AHB 2.0 ns | in the top's SDC | sign-off sdc check |
| Insertion delay | under 600 ps | csa_port: 531 ps in sign-off's clock latency (the flow's extracted report reads the `port_clk` registers at 463 to 608 ps); csa_top: missed, 778 ps in sign-off's clock latency of the top's own registers, up to 843 ps at an SRAM clock | port-r4, top-r3 sign-off |
| Skew | 80 ps partition, 100 ps hierarchy | csa_port: 77 ps in sign-off's skew figure, 52 ps at the port registers (145 ps among the `port_clk` registers in the flow's report); csa_top: missed, 398 ps in sign-off's skew figure and 364 ps at the port registers | port-r4, top-r3 sign-off |
| Layers | M1 to M5 partition, M1 to M7 top | routed so | port-r4, top-r3 |
| Top channels | at most 12 um | widest 11.998 um | floorplan check on top-p4 |
| Static IR drop | 3% per rail (1.0% partition, 2.0% top) | csa_port 0.23% (VDD) and 0.18% (VSS) in port-r3, 0.28% in port-r4; csa_top 0.93% and 0.98%; summed 1.16% per rail for the levels of top-r3 (`make ir-sum`) | port-r3, port-r4, top-r3 sign-off |
| Line and branch coverage | 90% | 100% and 100% at both levels (one exclusion at the top) | sign-off coverage check |
| Sign-off at both levels, every mode | SIGNOFF PASS | SIGNOFF FAIL at both levels; see below | port-r4, top-r3 sign-off |

## What is closed and what is open

Closed: the specification, the interface and the review table (`doc/`), the two Murphi models (`make model`), the
RTL of both levels (frozen), the self-checking testbench (12 runs, all passing in sign-off's bench check, 100%
line and branch coverage), the reference model, the clock-switch, latency and four-state simulations, the
constraints of all three modes at both levels, the flow from synthesis to GDS at both levels with every stage
scripted, and the project's own checks: the scan shift simulation (`make sim-scan`), flat timing across the
hierarchy (`make flat-timing`), the clock report with the per-partition skew report (`make clock-report`) and
the IR sum (`make ir-sum`). Each of these checks was seen to fail on a bad input.

In sign-off of port-r4 these checks pass: design, bench, coverage, mutants, gatesim (24 of 24), size,
structure, crossings, equivalence, RTL, placement, grid, IR, parasitics, power, corners, sdc, constrained and
exceptions, and routing, DRC, LVS and electrical, whose rows it made obsolete. Antenna and macros have nothing
to judge (the kit has no antenna rules, and the partition holds no macro). In sign-off of top-r3 these pass: lock, design, bench, coverage, mutants, gatesim
(24 of 24, on both netlists from random and all-ones starts), size, structure, crossings, equivalence,
placement, grid, parasitics, power, IR, corners, sdc, constrained, exceptions and goals. The scan shift
simulation passes on the routed netlists of both levels (2 chains in the partition, 18 at the top), and the IR
sum passes (1.16% per rail). Flat timing and the clock report ran on the routed netlists of top-r3 and port-r3
and fail: flat timing finds -49.1 ps of hold at FF from the partitions' output registers into the top's
capture flops, which the hierarchical sign-off does not see, and the clock report reads 875 ps of insertion
delay, 141 ps from partition output registers to top capture flops and 140 ps inside a partition (see
`runs/top-r3.rst`).

Open, each with its figure in `signoff/pending`:

- Partition timing of port-r4: five endpoints from `upd_ready` into the eviction queue's count 15.7 ps short
  at SS, three scan inputs 6.3 ps short of hold in scan shift, and four clock pins of the coalescing sums at
  73.7 ps of slew at TT. Padding around the clock gates and clock buffers cleared the router cluster of
  port-r3 (159 markers, 11 shorts, 6 DRC markers) and cost those picoseconds. The flow's final slack now
  follows sign-off's at both levels, since it reads the parasitics again after the SDC.
- Top timing of top-r3 at SS: the records counter of the register file, which adds `records_sent` across the
  east end in one cycle through a 32-bit ripple carry from flit registers 208 ps later in the tree (-64.2 ps),
  the T7 threshold compares into `new_record_valid` (-60.4 ps), and the crossbar's merge sums (-46.9 ps).
  Scan shift misses hold by up to 65.1 ps between the top's scan inputs and the partitions.
- The top's clock tree is deep: the partition pins sit 236 to 300 ps from `core_clk` and the top's registers
  up to 843 ps, so the insertion-delay and skew targets are missed at the top (778 ps latency, 398 ps skew in
  sign-off), and 8 hclk register pins reach 66 ps of slew at TT.
- In line-locked mode no top register takes `tm_clk`, since the TM buses go straight to the partitions, so
  sign-off counts the TM budgets from the ideal edge, and the partitions' own 270 ps and the 300 ps trunk are
  charged against them (-486 ps on `tm_credit`, -532 ps of hold on `tm_data`). Flat timing, where the
  partitions' registers are the top's own, reads no TM-port path among its worst in that mode; whether its
  sessions apply the top's TM port delays there has not been checked.
- The top's global-route stage stopped with GRT-0228 in the incremental reroute of setup repair (an edge
  usage of 65535, three times), so top-r3 was routed on the repairs of its clock-tree stage alone, with 126
  pins over the slew limit left. Run again on top-r3's clock-tree database with buffer removal off, the stage
  completed (-117.5 ps and -1,390 ps TNS after repair, from -133.5 ps and -5,014 ps), as did port-r4's, so
  the repair is back in the chain without buffer removal; one trial is no proof of the cause.
- The partition's LEF in the top's layout was that of its tree views, whose obstructions on M1 to M5 left the
  1.08 um margins open that the routed partition's pin wires use (sign-off's macros check), and two top wires
  shorted into partitions there. Both abstracts now obstruct the whole outline on M1 to M5 and are identical
  (commit `7bd2d4f`), not yet through a top run. The top's router leaves 64 markers, and sign-off finds 5
  shorts and 4 DRC markers.
- Sign-off's RTL comparison of the top finds 1,193 register next states, 32 outputs and 128 SRAM inputs
  unequal, since synthesis renames the crossbar's arrays and the flit registers; the comparison of the
  synthesized and final netlists passes.
- A hold ECO stage on the routed database (`make eco-csa_port`) is written but kept out of the chain: on the
  routed partition its router pass reported 365,411 markers at 30% of its first pass, though it had unrouted
  only 11 nets.

## Known weaknesses

- Four partition mutants survive the top's bench: the reset value of the register port's read data and a
  re-run of a port-side access show only inside the partition, a stuck overflow-risk term only stalls
  earlier, and a clock-switch interlock fault only merges `port_clk` edges. The clock-switch simulation, which
  measures every `port_clk` pulse, catches that kind of fault; the signoff bench cannot see internal clocks.
  Two control mutants of the top's register port cannot be reached from the top's ports.
- A second draw of the top's mutants (`--seed 2`) catches 28 of 30 and 19 of 20 control mutants. Its three
  survivors change nothing that the specification fixes: the clock switch leaving its drain one cycle earlier
  once the FIFO is drained, the AHB acknowledge cleared by its own path within the minimum reset instead of by
  the reset, and a partition register access performed two or three times.
- The top's clock tree, built by the tree builder below one root at the north edge, reaches its registers
  700 to 1,000 ps from `core_clk` at SS on estimated wires before any balancing; a shorter top trunk needs a
  clock pin nearer the partition row and a trunk of its own.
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
