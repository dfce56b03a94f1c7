#!/bin/sh
# Eviction order with event 0 folded past the range

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=$root/build/sims/eviction_order
mkdir -p "$build"

# Build the testbench with Verilator and the kit cells that the RTL instantiates
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
echo "eviction_order: building the testbench"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module csa_tb -Itb \
    --Mdir "$build/obj" tests/mutant_compare/cells.sv tb/models/fakeregfile_128x64.v $rtl $bench > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "EVICTION ORDER FAIL: the testbench does not build"
  exit 1
fi

# Run the limits test with the event-0 fold and read the verdict
echo "eviction_order: running +test=limits +fold_event0"
timeout 600 "$build/obj/Vcsa_tb" +test=limits +fold_event0 +period_ns=0.941 > "$build/run.log" 2>&1
grep "BENCH FAIL" "$build/run.log" | head -5
if [ "$(tail -n 1 "$build/run.log")" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$build/run.log"; then
  echo "EVICTION ORDER PASS"
  exit 0
fi
echo "EVICTION ORDER FAIL: see $build/run.log"
exit 1
