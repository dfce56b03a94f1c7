# Mutant comparison

`mutant_compare.py` runs the testbench with csa_top and a mutant of it side by side, and compares the two at every output port. Each mutant is a copy of one RTL file with one change, written to the build folder and never to `rtl/`. The script renames every module of the copy with the prefix `mutant_`, and gives the changed module to the named instance alone, as the sign-off mutants check does, through copies prefixed `mutated_` of the modules on its path. `mutant_shadow.sv` is bound into csa_top, drives the mutant from the same inputs, and samples all outputs of both at every rising edge of `core_clk`, `tm_clk`, `hclk` and `scan_clk`. The testbench sees only the design, so its stimulus is the same with every mutant.

## Running

```
python3 tests/mutant_compare/mutant_compare.py tests/mutant_compare/survivors.txt [--only m90_seed1] [--tests +test=ahb] [--jobs 2]
make mutant-compare
```

A table row is `name | file | line | text | replacement | instance`, where the text must occur exactly once on that line and the instance path starts below csa_top (`*` changes every instance). Each mutant takes about 4 minutes to build with one core and about 45 seconds for the 12 runs of `design.json`. Builds and logs go to `build/mutant_compare/<name>/`.

For each run the script prints the first differing sample of each port, with the testbench's last step before it, and the number of differing samples. A sample of `fc_data` counts as valid when `fc_valid` is 1, a sample of `ahb_rdata` in the last cycle of an OKAY read, and every other output in every cycle. The last lines are one `COMPARE PASS` (no output differs in any run) or `COMPARE FAIL` (an output differs, or a run did not end with `BENCH PASS`) per mutant, and the exit status is nonzero on any failure.

`self_check.txt` holds a copy with no change, which must pass, and a copy whose port side reads 0 for `EVENT_COUNT` in u_port0, which must fail on `ahb_rdata`. Both did. The unchanged copy matched in all 12 runs. The other differed on `ahb_rdata` in the workload, limits and random runs, in the valid read of `EVENT_COUNT` in the workload and random runs, and only in a write's data phase in the limits run, which writes that read-only register of u_port0 and never reads it.

## Survivors

Sign-off draws mutants of csa_top with its default seed and with `--seed 2`. Each survivor of those draws stands in `survivors.txt` under its number and draw. None is observed at the ports in a way that the specification fixes, so none has a testbench check.

| Mutant | Change | Comparison | Verdict |
|---|---|---|---|
| m90_seed1 | `csa_port_regs.sv:114`, `!waiting_q` stuck at 1 in u_port7 | no output differs in 12 runs | not observable |
| m98_seed1 | `csa_port_regs.sv:172`, hold of `port_ack_q` lost in u_port6 | `ahb_rdata` differs in every run, in no valid sample | free by the specification |
| m102_seed2 | `csa_port_regs.sv:172`, `request_port` stuck at 0 in `!request_port` in u_port4 | as m98_seed1 | free by the specification |
| m16_seed2 | `csa_switch_ctrl.sv:51`, `core_empty` stuck at 1 in `drained_core && core_empty` in u_port4 | no output differs in 12 runs | one cycle of latency, free |

m90_seed1 reloads the held register access on every `csr_req`, also while an access waits for the port side. The top never sends a request then, since it has at most one request outstanding toward a partition, and after a time-out it sends that partition nothing until the late `csr_ack`, which the partition raises on the edge that clears its wait (Mahaleb-CSA interface, Register port of a partition and Where requests meet). The comparison finds no differing sample.

m98_seed1 and m102_seed2 are one fault in two partitions: both leave the next `port_ack_q` equal to `request_port && !port_ack_q`, so the port side drops its acknowledge after one cycle and repeats the access every second `port_clk` cycle until the request falls. The core side still completes on the first acknowledge, so the ports see only a read sampled two `port_clk` cycles later inside the same access, a write answered with the register's new value, and a flush started again before the first has ended. The specification fixes none of these, because `ahb_rdata` is valid only in the last cycle of an OKAY read (AHB-Lite slave), a register may answer a write with its value from before the write (Register port of a partition), and entries allocated during a flush may stay (Where requests meet); the comparison shows `ahb_rdata` differing only outside valid read samples.

m16_seed2 ends the drain one core cycle after the egress register empties instead of two, when the drained flag of the port side has come back while the last update still waited there. The exit still needs the egress register and the FIFO empty in its own cycle and the drained flag in two, so no update is lost or repeated, and only the end of the switch, the owed credits and `SWITCH_BUSY` come one cycle earlier, for which the specification gives no cycle count (Mahaleb-CSA interface, Clock switch). The comparison finds no differing sample, since no testbench run holds an update in the egress register of u_port4 until its drained flag returns.

A testbench check of the register port's four-phase handshake (the acknowledge held while the request is up,
and the read data held while the acknowledge is up) failed every run of m98_seed1 and m102_seed2 in RTL
simulation and passed the design. It cannot stand in the bench, since sign-off's design check fails a bench
that reaches inside the design, and sign-off simulates its mutants as one flattened netlist in which the
register port's names are gone. Both stay listed as survivors.
