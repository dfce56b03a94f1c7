# Scan shift simulation

Every plain flop of csa_port and csa_top is replaced by SDFHx1 at placement and stitched into chains by location. The ASAP7 scan flop has only a QN output, so each stage inverts the bit that it passes on. `scan_shift.py` traces each chain in a gate-level netlist and then shifts a random sequence through all chains at once in Icarus, with the kit's cell models read in place.

## Running

Give the netlist under test first and the netlists of the blocks that it instantiates after it:

```
python3 tests/scan_shift/scan_shift.py build/flow/csa_port/final.v
python3 tests/scan_shift/scan_shift.py build/flow/csa_top/final.v build/flow/csa_port/final.v
make sim-scan
```

`make sim-scan` runs both on the routed netlists. Set `SCAN_PORT_NETLIST` and `SCAN_TOP_NETLIST` to run it on other netlists, and `SCAN_ARGS` to pass options. The partition takes about 3 minutes and the top, with all eight partitions, about 47 minutes. Scratch files go to `build/scan/<module>/`.

| option | default | use |
|---|---|---|
| `--margin N` | 256 | random bits compared on each chain beyond its length |
| `--run N` | 8 | longest run of one level in the random sequence |
| `--seed N` | 1 | seed of the sequence |
| `--trace-only` | | trace the chains and stop, which ends in FAIL since nothing was shifted |
| `--fault si` | | run on a copy in which one SI pin is moved to another net |
| `--fault se` | | run on a copy in which one SE pin is tied low |
| `--work DIR` | `build/scan` | scratch folder |

The last line is `SCAN PASS` or `SCAN FAIL`, and the exit status is nonzero on any failure, a missing file or a netlist that can't be parsed.

## Chain tracing

Each chain runs from `scan_in[i]` to `scan_out[i]`. From the scan input, the tracer follows the net through buffers and inverters to the next SI pin, then on from that flop's QN, and it enters a partition instance at its `scan_in` pin. A net that reaches no SI pin, or more than one, fails the chain, and so does a chain that ends on another output. Once every chain is traced, every scan flop in the netlist must lie on one of them. The count of flops and inverters on the path gives the polarity at the output.

## Shifting

The testbench holds `scan_mode` and `scan_en` high and toggles `scan_clk` at 100 MHz. The functional clocks stay low and every reset stays asserted, so the clock switch and the reset synchronizers, which are left out of the chains, stay cleared. Nothing else needs to be held, because every register on a chain takes SI while `scan_en` is high.

Each chain gets a random sequence of its own length plus the margin, and scan_in is held low before it, so that all sequences end on the same cycle. The level changes after random runs of 1 to 8 cycles, so fewer flops toggle in each cycle than with independent bits, and the functional logic behind the short chains stays quiet until their turn. From the cycle equal to its length, every bit at a chain's output is compared with the bit sent that many cycles before, inverted when the polarity is odd. A mismatch or an unknown value fails the chain.

## Results on the placed netlists

These runs used netlists written from `place.odb` of both levels, before the routed netlists existed. The top's 43,511 scan flops all lie on its 18 chains.

| chains | length | polarity | bits compared | result |
|---|---|---|---|---|
| csa_port `scan_in[0]` (port_clk) | 4,096 | true | 256 | PASS |
| csa_port `scan_in[1]` (core_clk) | 135 | inverted | 4,217 | PASS |
| csa_top `scan_in[2i]` through `u_port<i>`, each | 4,096 | true | 5,686 | PASS |
| csa_top `scan_in[2i+1]` through `u_port<i>`, each | 135 | inverted | 9,647 | PASS |
| csa_top `scan_in[16]` (core_clk) | 9,526 | true | 256 | PASS |
| csa_top `scan_in[17]` (hclk) | 137 | inverted | 9,645 | PASS |

With `--fault si`, the partition fails in the tracer, where the moved pin shows as a fork two flops before it. With `--fault se`, the chains trace but the simulation fails, since the flop with SE low captures its unknown D input and every bit after it at `scan_out[0]` is unknown.
