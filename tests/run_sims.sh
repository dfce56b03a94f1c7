#!/bin/sh
# Icarus simulations of csa_top

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
build=$root/build/sims

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
if [ -z "$rtl" ]; then
  echo "SIM FAIL: no RTL files in design.json"
  exit 1
fi

run_test() {
  name=$1
  shift
  bench=tests/$name/${name}_tb.sv
  out=$build/$name
  mkdir -p "$out"
  if [ ! -f "$bench" ]; then
    echo "SIM FAIL: $bench not found"
    return 1
  fi

  # Compile with the kit's cell models read in place
  echo "sim: compiling $name"
  if ! iverilog -g2012 -o "$out/$name.vvp" -s ${name}_tb -I tests/common \
      $rtl tb/models/fakeregfile_128x64.v \
      tests/common/csa_test_tm.sv tests/common/csa_test_pulse.sv "$bench" \
      "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" \
      "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
      > "$out/compile.log" 2>&1; then
    grep -i error "$out/compile.log" | head -20
    echo "SIM FAIL: $name does not compile"
    return 1
  fi

  # Run and look for the verdict
  echo "sim: running $name $*"
  start=$(date +%s)
  timeout 1200 vvp -n "$out/$name.vvp" "$@" 2>&1 | grep --line-buffered -v 'VCD info' | tee "$out/$name.log"
  seconds=$(( $(date +%s) - start ))
  # Icarus reports a failed assertion of the RTL as an ERROR line and runs on, so count those as failures
  if grep -q '^ERROR:' "$out/$name.log"; then
    grep '^ERROR:' "$out/$name.log" | head -5
    echo "SIM FAIL: $name, $(grep -c '^ERROR:' "$out/$name.log") assertion or run-time errors"
    return 1
  fi
  if grep -q "^$name PASS" "$out/$name.log" && ! grep -q "^$name FAIL" "$out/$name.log"; then
    echo "SIM PASS: $name in $seconds s"
    return 0
  fi
  echo "SIM FAIL: $name after $seconds s"
  return 1
}

# Run one test with its plusargs. Each of these bad inputs must end in FAIL:
#   clock_switch +fault=interlock (one switch with both gates open)
#   clock_switch +fault=glitch (a 200 ps pulse at one port_clk monitor)
#   clock_switch +fault=lost_event (one beat dropped at the TM but counted)
#   latency +late_flit=20 (fc_ready low for 20 cycles)
#   four_state +fault=x (one upd_valid forced unknown)
#   bringup has no fault switch; on the RTL of commit cecf670, whose hold assertions compared with ==, it
#   ended in 14,404 assertion errors (14,308 from csa_port_egress and 96 from csa_port_regs)
if [ $# -gt 0 ]; then
  run_test "$@"
  exit $?
fi

# Run every test
failed=0
for name in clock_switch latency four_state bringup; do
  run_test $name || failed=1
done
if [ $failed -ne 0 ]; then
  echo "SIM FAIL"
  exit 1
fi
echo "SIM PASS"
