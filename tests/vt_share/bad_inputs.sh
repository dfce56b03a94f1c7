#!/bin/bash
# SLVT share check on bad inputs

# Runs the SLVT share check on a copy of the partition with cells swapped to SLVT until 30% are, and with the
# top's database missing, and expects each run to fail:
#   tests/vt_share/bad_inputs.sh build/flow/csa_port/final.odb build/flow/csa_top/final.odb
set -u
port=$1
top=$2
scratch=$(mktemp -d)
status=0

# Swap cells of the partition to SLVT
VT_SPOIL_IN=$port VT_SPOIL_OUT=$scratch/port_slvt.odb VT_SPOIL_PCT=30 \
  openroad -exit -no_init tests/vt_share/spoil.tcl > "$scratch/spoil.log" 2>&1
grep -E 'cells|SLVT' "$scratch/spoil.log"
if [ ! -f "$scratch/port_slvt.odb" ]; then
  tail -n 5 "$scratch/spoil.log"
  echo "bad inputs: no spoiled copy"
  exit 1
fi

# Expect each run to fail with the line given
expect_fail() {
  local label=$1 line=$2
  shift 2
  if env "$@" openroad -exit -no_init tests/vt_share/vt_share.tcl > "$scratch/$label.log" 2>&1; then
    echo "bad input $label: the check passed, expected FAIL"
    status=1
  elif grep -q "$line" "$scratch/$label.log" && grep -q '^vt-share: FAIL' "$scratch/$label.log"; then
    echo "bad input $label: the check failed as expected"
    grep '^FAIL' "$scratch/$label.log"
  else
    tail -n 5 "$scratch/$label.log"
    echo "bad input $label: failed without the line '$line'"
    status=1
  fi
}
expect_fail slvt_30 '^FAIL csa_port ' VT_PORT_ODB=$scratch/port_slvt.odb VT_TOP_ODB=$top
expect_fail no_top '^FAIL no database' VT_PORT_ODB=$port VT_TOP_ODB=$scratch/missing.odb
rm -rf "$scratch"
exit $status
