#!/bin/bash
# Floorplan check on bad inputs

# Runs the top's floorplan-stage check on two spoiled inputs and expects each to fail: a floorplan whose
# second SRAM has moved 3 um east, which widens its west channel past 12 um, and settings whose start
# utilization is 55%. Give it the top's floorplan database (make ci-floorplan-top writes one):
#   tests/floorplan_check/bad_inputs.sh build/ci/csa_top/floorplan.odb
set -u
floorplan=$1
scratch=$(mktemp -d)
status=0

# Move one SRAM
cat > "$scratch/move.tcl" <<'TCL'
read_db $::env(FLOORPLAN)
set sram [[ord::get_db_block] findInst u_bank1.u_sram.u_mem]
lassign [$sram getLocation] x y
$sram setPlacementStatus PLACED
$sram setLocation [expr {$x + 3 * [[ord::get_db_tech] getDbUnitsPerMicron]}] $y
$sram setPlacementStatus LOCKED
puts "spoil: u_bank1.u_sram.u_mem moved 3 um east"
write_db $::env(SPOILED)
TCL
if ! FLOORPLAN=$floorplan SPOILED=$scratch/moved.odb openroad -exit -no_init "$scratch/move.tcl" > "$scratch/move.log" 2>&1 \
    || [ ! -f "$scratch/moved.odb" ]; then
  tail -n 5 "$scratch/move.log"
  echo "bad inputs: the SRAM could not be moved"
  exit 1
fi

# Raise the start utilization in a copy of the settings
sed 's/^set utilization .*/set utilization 0.55/' flow/csa_top/setup.tcl > "$scratch/setup.tcl"

# Expect each to fail on the item that it spoils
expect_fail() {
  local label=$1 item=$2
  shift 2
  env CHECK_BLOCK=csa_top CHECK_STAGE=floorplan "$@" openroad -exit -no_init tests/floorplan_check/check_floorplan.tcl \
    > "$scratch/$label.log" 2>&1
  if grep -q "^FAIL $item:" "$scratch/$label.log" && grep -q '^floorplan_check: FAIL' "$scratch/$label.log"; then
    echo "bad input $label: the check failed as expected"
    grep '^FAIL' "$scratch/$label.log"
  else
    tail -n 5 "$scratch/$label.log"
    echo "bad input $label: no FAIL on $item, expected one"
    status=1
  fi
}
expect_fail moved_sram channels CHECK_ODB=$scratch/moved.odb CHECK_START_ODB=$scratch/moved.odb
expect_fail utilization settings/utilization CHECK_SETUP=$scratch/setup.tcl CHECK_ODB=$floorplan CHECK_START_ODB=$floorplan
rm -rf "$scratch"
exit $status
