# Mutant comparison

`mutant_compare.py` runs the testbench with csa_top and a mutant of it side by side, and compares the two at every output port. Each mutant is a copy of one RTL file with one change, written to the build folder and never to `rtl/`. The script renames every module of the copy with the prefix `mutant_`, and gives the changed module to the named instance alone, as the sign-off mutants check does, through copies prefixed `mutated_` of the modules on its path. `mutant_shadow.sv` is bound into csa_top, drives the mutant from the same inputs, and samples all outputs of both at every rising edge of `core_clk`, `tm_clk`, `hclk` and `scan_clk`. The testbench sees only the design, so its stimulus is the same with every mutant.

With `--top csa_port` the script compares at the ports of the partition instead, over the runs of `designs/csa_port.json`. `mutant_port_shadow.sv` is bound into every csa_port, so each of the eight partitions drives a mutated copy of itself from its own inputs, as the sign-off mutants check changes every copy of the block. It samples `tm_credit`, `upd_*`, `csr_*` and `scan_out` of both at every rising edge of `core_clk`, `tm_clk` and `scan_clk`, and names each output after its partition (`u_port3.upd_delta`).

## Running

```
python3 tests/mutant_compare/mutant_compare.py tests/mutant_compare/survivors.txt [--only m90_seed1] [--tests +test=ahb] [--jobs 2]
python3 tests/mutant_compare/mutant_compare.py --top csa_port tests/mutant_compare/survivors_port.txt [--only port_m4_seed1]
make mutant-compare mutant-compare-port
```

A table row is `name | file | line | text | replacement | instance`, where the text must occur exactly once on that line and the instance path starts below the compared level (`*` changes every instance). A table can't hold the character `|`, so a change that needs an OR is written with `?:`. Each mutant takes about 4 minutes to build with one core and about 45 seconds for the 12 runs of `design.json`. Builds and logs go to `build/mutant_compare/<name>/`. At the partition level a mutant takes about 2 minutes to build with two cores and about 40 seconds for the 12 runs.

For each run the script prints the first differing sample of each port, with the testbench's last step before it, and the number of differing samples. A sample of `fc_data` counts as valid when `fc_valid` is 1, a sample of `ahb_rdata` in the last cycle of an OKAY read, and every other output in every cycle. At the partition level `upd_voq` and `upd_delta` count as valid when `upd_valid` is 1, and `csr_rdata` with the `csr_ack` of a read. The last lines are one `COMPARE PASS` (no output differs in any run) or `COMPARE FAIL` (an output differs, or a run did not end with `BENCH PASS`) per mutant, and the exit status is nonzero on any failure.

`self_check.txt` holds a copy with no change, which must pass, and a copy whose port side reads 0 for `EVENT_COUNT` in u_port0, which must fail on `ahb_rdata`. Both did. The unchanged copy matched in all 12 runs. The other differed on `ahb_rdata` in the workload, limits and random runs, in the valid read of `EVENT_COUNT` in the workload and random runs, and only in a write's data phase in the limits run, which writes that read-only register of u_port0 and never reads it.

`self_check_port.txt` holds the same two copies for `--top csa_port`, where every partition carries the change. Both did as they must. The unchanged copy matched in all 12 runs. The other differed on `csr_rdata` in the acknowledge of a read of `EVENT_COUNT` in the workload, line_locked, limits, stall and random runs, in each partition that those runs read.

`port_regs_gap_tb.sv` drives csa_port_regs alone, with requests close behind each acknowledge. It builds with either copy of `csa_port_regs.sv` (the design's, or a mutant's from `build/mutant_compare/<name>/rtl/`), and takes the half period and start of `port_clk` in ns:

```
mkdir -p build/port_regs_gap
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --Mdir build/port_regs_gap -o sim rtl/csa_pkg.sv rtl/csa_sync.sv rtl/csa_port_regs.sv tests/mutant_compare/port_regs_gap_tb.sv --top port_regs_gap_tb
build/port_regs_gap/sim +port_half=0.5 +port_start=0.3
```

## Survivors

Sign-off draws mutants of csa_top with its default seed and with `--seed 2`. Each survivor of those draws stands in `survivors.txt` under its number and draw, and keeps that name when a later draw renumbers it. On the RTL of commit de30d52 the default draw catches 30 of 30 (2 proved equivalent) and 18 of 20 control mutants, and its survivors 90 and 98 are m90_seed1 and m98_seed1. The second draw catches 29 of 30 and 19 of 20, and its survivors 15 and 102 are m16_seed2 and m102_seed2. m19_seed1 and m22_seed2 no longer survive. m90_seed1 and m16_seed2 change nothing that the specification fixes. m98_seed1 and m102_seed2 are one fault, which the specification makes observable and the stall run now catches. On the testbench of commit 8a5d3a5, whose stall run ends with the sweep below, sign-off's default draw catches 30 of 30 and 19 of 20, with survivor 90 (m90_seed1) alone, and the second draw 29 of 30 and 20 of 20, with survivor 15 (m16_seed2) alone.

| Mutant | Change | Comparison | Verdict |
|---|---|---|---|
| m90_seed1 | `csa_port_regs.sv:121`, `!waiting_q` stuck at 1 in u_port7 | no output differs in 12 runs | not observable |
| m98_seed1 | `csa_port_regs.sv:180`, kept value of `port_ack_q` stuck at 0 in u_port6 | in the stall run, `ahb_rdata` differs in 1 valid read | caught by the stall run |
| m102_seed2 | `csa_port_regs.sv:179`, `request_port` stuck at 0 in `!request_port` in u_port4 | as m98_seed1 | caught by the stall run |
| m16_seed2 | `csa_switch_ctrl.sv:51`, `core_empty` stuck at 1 in `drained_core && core_empty` in u_port4 | no output differs in 12 runs | one cycle of latency, free |
| m19_seed1 | `csa_port_egress.sv:66`, `skid_valid_q` stuck at 1 in the bypass register's load enable in u_port1 | no output differs in 12 runs | not drawn on de30d52 |
| m22_seed2 | `csa_reset_sync.sv:16`, the asynchronous reset of `stage2_q` lost in u_port1's port-side synchronizer | `tm1_credit` differs in every run, first in the core reset at its start | caught by the port_reset run |

m90_seed1 reloads the held register access on every `csr_req`, also while an access waits for the port side. The top never sends a request then, since it has at most one request outstanding toward a partition, and after a time-out it sends that partition nothing until the late `csr_ack`, which the partition raises on the edge that clears its wait (Mahaleb-CSA interface, Register port of a partition and Where requests meet). The comparison finds no differing sample.

m98_seed1 and m102_seed2 are one fault in two partitions, and the same one as port_m21_seed1 and port_m97_seed2 below. Sign-off reports survivor 98 of the de30d52 draw at line 180, as `port_ack_q` stuck at 0 in `port_ack_q <= 1'b0;`. Its mutated netlist ANDs the value that `port_ack_q` keeps when neither branch applies (the input of the line-180 multiplexer, ahead of the reset) with the mutant's inverted select, so outside reset the next `port_ack_q` is `request_port && !port_ack_q`. The row adds an `else` that clears `port_ack_q` on that line, which gives the same next value, and so did the older row that replaced the line-179 condition with 1. m102_seed2 reaches the same value through `request_port` stuck at 0 in `!request_port`. The port side drops its acknowledge after one `port_clk` cycle and repeats the access every second cycle while the request is up. Inside one access the ports see only a read sampled two `port_clk` cycles later, a write answered with the register's new value, and a flush started again before the first has ended. The specification leaves these free, because `ahb_rdata` is valid only in the last cycle of an OKAY read (AHB-Lite slave), a register may answer a write with its value from before the write (Register port of a partition), and entries allocated during a flush may stay (Where requests meet). On de30d52 the comparison of m98_seed1 finds `ahb_rdata` differing in all 12 runs (194 to 1,355 samples in each), none of them in a valid read cycle.

The fault shows in the next access, however. The acknowledge goes on toggling for about two `port_clk` cycles after the core side has dropped its request, and a request that reaches the core side in that time finds a stale acknowledge. It completes at once with the previous access's read data, and its own access runs only afterwards, so a read returns another register's value and a write is answered before it takes effect. The specification allows that request, since no request is outstanding once `csr_ack` has come (Register port of a partition). `port_regs_gap_tb.sv` shows this on csa_port_regs alone. It follows each acknowledge by the next request 0 to 7 `core_clk` cycles later, checks each read, and ends with `GAP PASS` or `GAP FAIL`. It was run with `port_clk` at the `core_clk` period and at 1.0 ns, each at 10 phases 0.1 ns apart. The design passed all 20 runs. The copy of m98_seed1 failed all 20, on 1 to 4 reads in each, always with the previous access's data. At the `core_clk` period only a request in the first cycle after `csr_ack` failed, and at 1.0 ns, as in line-locked mode, 4 of the 10 phases also failed one request in the second cycle. At the top an access reaches a partition many cycles after the last `csr_ack`, because each access crosses from `hclk` and back, except after a time-out. The late `csr_ack` clears `PORT_STALE[i]` on the next edge, and an access that reaches the register file then sends its `csr_req` in the second cycle after that `csr_ack`. In line-locked mode that is inside the window, and the read would return the value of the register that timed out, where the register map and the time-out row of Where requests meet give the register's own value.

The stall run now ends with that test. It switches every partition to line-locked mode, and each step times out a read of `FLUSH_PERIOD` with `tm_clk` stopped, restarts `tm_clk` with a rising edge at a set time, and reads `EVENT_COUNT` from an `hclk` edge of fixed phase against `core_clk`. Each step restarts `tm_clk` an eighth of a `core_clk` cycle later than the one before. A read that answers OKAY must return `EVENT_COUNT`, and a read that answers ERROR must do so at once. In every partition the sweep ends at the first read that answers ERROR and covers the eight steps before it. A build with probes inside the design, kept out of the testbench, showed that in those eight steps the read reaches the register file in the cycle after the late `csr_ack`, so that its `csr_req` comes in the second cycle after it. The 72 steps add 12,306 `core_clk` cycles (11.6 us) to the run, which now ends at 20,479 cycles, and about 0.7 s of simulation on a loaded machine (1.0 s before, 1.7 s after). The design passes it and the other 11 runs. The testbench was also built with the comparison's `mutant_design.sv` of each row in place of the RTL, its `mutant_csa_top` renamed to `csa_top`, so that only the named partition carries the change. It fails the stall run with `BENCH FAIL late csr_ack step 85: partition 6 EVENT_COUNT: read 0xa5a6, expected 0x172` for m98_seed1 and `BENCH FAIL late csr_ack step 85: partition 4 EVENT_COUNT: read 0xa5a4, expected 0x17a` for m102_seed2, which is the value of `FLUSH_PERIOD` that timed out. Only one of the eight steps fails, as only some phases failed in the unit bench at 1.0 ns. The comparison over the stall run alone (`--only m98_seed1,m102_seed2 --tests +test=stall`) gives `COMPARE FAIL` for both, with `ahb_rdata` differing in that one valid read and `ahb_readyout` in 20 and 21 samples. The other 11 runs were not compared again. Sign-off's mutants check on this testbench catches both, as given above.

m16_seed2 ends the drain one core cycle after the egress register empties instead of two, when the drained flag of the port side has come back while the last update still waited there. The exit still needs the egress register and the FIFO empty in its own cycle and the drained flag in two, so no update is lost or repeated, and only the end of the switch, the owed credits and `SWITCH_BUSY` come one cycle earlier, for which the specification gives no cycle count (Mahaleb-CSA interface, Clock switch). The comparison finds no differing sample, since no testbench run holds an update in the egress register of u_port4 until its drained flag returns.

m19_seed1 and m22_seed2 appeared when the egress gained its skid register, which added mutants to the draw and renumbered the others, so m16_seed2 now stands as survivor 15 of the second draw. Both rows were corrected before their comparison. The row of m19_seed1 held `||`, which the table can't hold, so it now changes `(skid_valid_q` to `(1'b1` on the same line. The row of m22_seed2 held `stage2_q` at its old value through the reset. Sign-off's mutated netlist cuts only the asynchronous reset of `stage2_q` and keeps its D input, so the row now loads `stage1_q` in the reset branch, and `stage2_q` follows `stage1_q` at the next clock edge as it does there. Neither survives on de30d52.

m19_seed1 lets the bypass register load when neither the skid register nor the eviction queue holds an update. It changes `upd_voq` and `upd_delta` of u_port1 only while `upd_valid` is 0, which the specification leaves free (Mahaleb-CSA interface, Updates from a partition), and the T1 capture register passes such data on with its valid bit low. The comparison finds no differing sample in the 12 runs. Commit de30d52 changed that load enable to `skid_valid_q || bypass_pop`, so that the register holds in line-locked mode, and the default draw on that RTL holds no mutant of it. The row was not compared again on de30d52.

m22_seed2 lets u_port1's port side enter reset only at the first `port_clk` edge after its reset input falls. Until that edge `tm1_credit` shows the credit register, which the design masks at once. A core reset stops `port_clk`, so a credit that was high when `core_rst_n` fell stays high until the clock returns after the release. The comparison finds `tm1_credit` differing in all 12 runs (81 to 581 samples in each), first in the core reset at the start of each run, where the random start leaves the credit register at 1. A port reset must keep `tm<i>_credit` at 0 for its whole length (Mahaleb-CSA interface, Resets). The port_reset run now resets each partition alone in a cycle where its credit pulse is high, with beats still flowing, and fails when `tm<i>_credit` reads 1 50 ps after `port_rst_n[i]` falls. The beats carry zero deltas, so the banks stay exact whatever the reset discards. The design passes that run. Sign-off's second draw now catches the mutant in it, first with `BENCH FAIL tm1_credit still high 50 ps after port_rst_n[1] fell`, and gives 29 of 30 and 19 of 20. On de30d52 the same draw catches it as mutant 22 in the port_reset run. For a core reset the interface says only that no credit pulse reaches a TM still in reset (TM bus and credits), and the testbench does not check `tm<i>_credit` there.

A testbench check of the register port's four-phase handshake (the acknowledge held while the request is up,
and the read data held while the acknowledge is up) failed every run of m98_seed1 and m102_seed2 in RTL
simulation and passed the design. It cannot stand in the bench, since sign-off's design check fails a bench
that reaches inside the design, and sign-off simulates its mutants as one flattened netlist in which the
register port's names are gone. The stall run's sweep catches both at the ports instead, and both rows stay
in `survivors.txt` as a record of the fault.

## Survivors of csa_port

Sign-off draws mutants of csa_port with its default seed and with `--seed 2`. The partition is tested where it stands in the top's testbench, so each mutant changes all eight copies, and `survivors_port.txt` lists each survivor under its number and draw. Its rows name the line that holds the changed text, which for port_m9_seed2, port_m23_seed2 and port_m108_seed2 is near, not at, the line in sign-off's report. Where sign-off changes a single bit of a generate loop, the row limits the change to that entry or lane with `?:`. The comparison ran over the 12 runs of `designs/csa_port.json` before the testbench changes below. On the RTL of commit de30d52 the default draw catches 26 of 30 and 19 of 20 control mutants and sets one aside (a clock gate's test pin). Its survivors are 5 (port_m21_seed1), 10 (port_m9_seed1), 18 (port_m18_seed1), 22 (port_m4_seed1, which sign-off reports at the reset branch on line 74) and 102 (port_m102_seed1, entry 22 as in the row). The second draw catches 29 of 30 and 19 of 20, and its survivors are 10 (port_m9_seed2) and 97 (port_m97_seed2). No survivor of either draw is a new fault. On the testbench of commit 8a5d3a5 the stall run's sweep also catches port_m21_seed1 and port_m97_seed2: the default draw catches 27 of 30 and 19 of 20 (survivors 10, 18, 22 and 102), and the second draw 29 of 30 and 20 of 20 (survivor 10).

| Mutant | Change | Comparison | Verdict |
|---|---|---|---|
| port_m4_seed1 | `csa_port_regs.sv:78`, bit 27 of the reset value of `rdata_q` inverted | `csr_rdata` differs in every run, in no valid sample | free by the specification |
| port_m9_seed1 | `csa_clk_switch.sv:29`, `tm_enable_q` stuck at 0 in `!select && !tm_enable_q` | no output differs in 12 runs | not observable |
| port_m18_seed1 | `csa_coalesce.sv:398`, `risk[1]` stuck at 1 in `add_fold_q[0] && risk[1]` | credits and updates move in 9 runs, none in the workload | timing only, free |
| port_m21_seed1 | `csa_port_regs.sv:179`, `!request_port` stuck at 1 | `csr_rdata` differs in every run, in no valid sample | caught by the stall run, as m98_seed1 |
| port_m102_seed1 | `csa_coalesce.sv:417`, `advance` stuck at 1 in the write enable of entry 22 | no output differs in 12 runs | not observable |
| port_m9_seed2 | `csa_sync.sv:12`, `u_port_alive_sync.stage2_q` stuck at 1 | `upd_valid` pulses after every core reset, in 12 runs | observable at the partition only |
| port_m23_seed2 | `csa_coalesce.sv:437`, `add_fold_q[k] && overflow[1-k]` stuck at 0 for k = 0 | no output differs in 12 runs | observable, testbench extended |
| port_m24_seed2 | `csa_coalesce.sv:370`, hold value of `add_fold_q[1]` inverted while Match stalls | no output differs in 12 runs | observable, testbench extended |
| port_m27_seed2 | `csa_coalesce.sv:134`, bit 0 of `queue_count` stuck at 1 in the stall sum | credits and updates move in 11 runs, none in the workload | observable, testbench extended |
| port_m97_seed2 | `csa_port_regs.sv:179`, `request_port` stuck at 0 in `!request_port` | as port_m21_seed1 | caught by the stall run, as m98_seed1 |
| port_m108_seed2 | `csa_switch_ctrl.sv:67`, the end condition of the switch stuck at 1 for `pending_q` | credits and updates move after switches in the switch and random runs | observable, testbench extended |

The mutant shadow takes its inputs from the design, so once a mutant returns a credit at another cycle the testbench's beats no longer follow its credits. Counts of updates after that point show where the outputs part, not a fault of their own.

port_m4_seed1 puts 1 in bit 27 of `csr_rdata` while the core side is in reset. `csr_ack` is 0 in those cycles, and `csr_rdata` is valid only with `csr_ack` (Mahaleb-CSA interface, Register port of a partition), which is why the comparison finds no differing valid sample.

port_m9_seed1 opens the core side of the clock switch two `core_clk` edges after the select falls, without waiting for the tm side to close. With the specification's clocks the tm gate's last pulse ends at most 2.5 ns after that edge and the core gate's first pulse starts 2.82 ns after it, so `port_clk` still carries whole pulses, and the switch still ends on the tm side's closed enable and the select's echo, as before. No output differs in the 12 runs, which switch in both directions.

port_m18_seed1 counts every event folded into a victim in lane 0 as a possible update, not only one on a sum at risk of overflow, so Match stalls a cycle more often while the eviction queue is nearly full. The change feeds only the stall, so it moves the cycles of credits and updates, and with the flush timer or a flush running, which entries those take. The specification gives no cycle for a stall and lets the timer and a flush take entries in any cycle (Mahaleb-CSA interface, Register map and Where requests meet), and the workload run, which measures the throughput, is unchanged.

port_m21_seed1 and port_m97_seed2 are one fault, and the same one as m98_seed1 of csa_top above. In the testbench's runs only `csr_rdata` differs at the partition's ports, in the acknowledge of writes, which carries no data (Mahaleb-CSA interface, Register port of a partition). A request in the first cycle after `csr_ack` would get the previous access's answer, as worked out for m98_seed1, and no run of the top's testbench sends one.

port_m102_seed1 writes entry 22 of the buffer also while Match stalls. The write-stage registers hold still during a stall, so the extra writes store the value that the entry takes at the next advance, and a read in between takes that value from the write stage by forwarding. No output differs in the 12 runs.

port_m9_seed2 lets the core side treat the port side as out of reset when its own copy of the reset is released. After a core reset `port_clk` starts two cycles after the core side, so for one cycle `upd_valid` shows the port side's egress state from before the reset, which no `port_clk` edge has cleared yet, and it falls again without a transfer, against the rule that `upd_valid` stays 1 until the transfer (Mahaleb-CSA interface, Updates from a partition). The top holds `upd_ready` at 0 through bank initialization, so nothing is captured and the top's ports can't show it. A check that `upd_valid`, once 1, holds until `upd_valid` and `upd_ready` meet would catch it, but only in a testbench of csa_port itself, since the top's testbench may not reach inside the design.

port_m23_seed2 drops event 0 when it is folded into the victim that event 1 evicts and the sum would leave the 29-bit range, so that delta is lost (Mahaleb-CSA interface, Where requests meet, the event is sent as an update of its own). The testbench folded past the range only in event 1. Its limits run (saturation of every bank) now folds in event 0 on the odd partitions. That case also showed a fault of the design: it sent the folded event before the evicted update, since the folded event sat in slot 0 of the eviction queue and the victim in slot 1, where the specification sends it after. The coalescing buffer now swaps the two slots in that case, and the limits run passes. Built with the mutant in every partition, the testbench finds the four victims of the odd partitions at level 5 against the model's 7 after the saturation and after the step below it, since their folded events are lost.

port_m24_seed2 inverts `add_fold_q[1]` in every cycle of a stall. After a stall of an odd number of cycles a fold in lane 1 is lost, which drops the event of a fold past the 29-bit range, or a fold appears, which makes lane 1 send its event in place of the victim's old sum. In lane 1 the inverted bit also leaves the stall sum, so that stall ends while the bit reads 0 and the fold is lost after a stall of either length. The testbench never folded past the range while the eviction queue was full. The limits run now does, after a core reset with `fc_ready` low. Each partition fills its egress register and eviction queue with five evictions and then folds past the range into a victim just below the limit, in event 1 on even partitions and in event 0 on odd ones. Each pair of partitions sends its fold one cycle after the pair before, so the fold beats wait 571, 570, 569 and 568 cycles in Accumulate in each lane. The design passes that run. Built with the mutant in every partition, the testbench fails it at the drain after the folds, first with `BENCH FAIL folds with a full eviction queue: VOQ 0x0c8 still waits for 1 records (next level 7)`. The probes then read the victims of partitions 0, 2 and 4 at 268,174,289 (the fold lost) and those of partitions 1 and 5 at 262,144 (the miss's event sent for the victim), where the model holds 268,435,455. The comparison over the limits run shows one update fewer from partitions 0, 2, 4 and 6 and a changed delta from partitions 1 and 5. Partitions 3 and 7, whose event-0 folds wait an even number of cycles, are not affected. Sign-off's second draw now catches it in the limits run, with 28 of 30 and 19 of 20.

port_m27_seed2 counts an eviction queue that holds an even number of updates as one fuller, so Match stalls one update earlier. With one miss in every beat the design never comes near the limit, so only the cycles of credits and updates move, and the workload's throughput is unchanged. The workload run now goes on with misses in pairs at half hits (two beats with two misses each, then two beats that hit) and fails below the two events per cycle of the specification (Mahaleb-CSA interface, Throughput and latency). Measured on the design first, that pattern gave 1.7775 events per `port_clk` cycle in every partition (16 events in 9 cycles), with `upd_ready` high and the eviction queue never above 3 updates: the stall sum credited none of the updates that the egress takes while a beat's updates move to the queue. The stall now credits the queue's pop of the same cycle, which the egress decides from its own registers through a skid register, and the design gives 2.0000. With the mutant the workload fails with `BENCH FAIL workload: paired misses, 1.7775 events per port cycle, below the required 2.0`, and sign-off's second draw catches it in the workload run, with 29 of 30 and 19 of 20. Compared on the new RTL, its outputs differ in all 12 runs, and in the workload first at core cycle 3429, where every partition returns a `tm_credit` pulse late soon after the paired pattern starts.

The skid register's mutants also renumbered the partition's draws: port_m9_seed1 and port_m9_seed2 now stand as survivor 10 of their draws, and the rows keep their old names.

port_m108_seed2 clears `SWITCH_BUSY` one cycle after the select changes instead of when the new source runs. The owed credits then follow on the new clock's first pulses, a few cycles early, which is all that moves in the switch and random runs. If the new source does not run, `SWITCH_BUSY` still falls, where the specification keeps it at 1 (Mahaleb-CSA interface, Clock switch). The stall run now switches partition 0 toward the stopped `tm_clk`, expects `SWITCH_BUSY` 1 and `CLK_ACTIVE` 0 in `PORT_STATUS` 200 cycles later, and then restarts `tm_clk` and lets the switch end. The design passes that run. Built with the mutant in every partition, the testbench fails it at that read, with `SWITCH_BUSY` read as 0.
