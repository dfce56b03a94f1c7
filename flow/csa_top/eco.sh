#!/bin/bash
# csa_top ECO stage

set -e
scan_sdc=${FLOW_SDC/fabric_locked/scan_shift}
line_sdc=${FLOW_SDC/fabric_locked/line_locked}

# Run measuring sessions up to seven at a time, each with a log of its own, and fail if any fails
sessions=()
session() {
  local name=$1 script=$2
  mkdir -p $FLOW_OUT/logs/eco
  openroad -exit -no_init $script > $FLOW_OUT/logs/eco/$name.log 2>&1 &
  sessions+=("$!:$name")
  if [ ${#sessions[@]} -ge 7 ]; then
    wait_sessions
  fi
}
wait_sessions() {
  local failed=0 entry
  for entry in "${sessions[@]}"; do
    if ! wait ${entry%%:*}; then
      echo "ECO: session ${entry#*:} failed" >&2
      failed=1
    fi
    echo "== ${entry#*:}"
    tail -n 5 $FLOW_OUT/logs/eco/${entry#*:}.log
  done
  sessions=()
  if [ $failed -ne 0 ]; then
    exit 1
  fi
}

# Extract and repair setup at SS, then hold at FF, each on the wires of the stage before
FLOW_FROM=route openroad -exit -no_init flow/scripts/eco_extract.tcl
FLOW_CORNER=SS FLOW_CHECK=setup FLOW_FROM=route FLOW_TO=eco_setup openroad -exit -no_init flow/scripts/eco.tcl
FLOW_FROM=eco_setup openroad -exit -no_init flow/scripts/eco_extract.tcl
FLOW_CORNER=FF FLOW_CHECK=hold FLOW_FROM=eco_setup FLOW_TO=eco_hold openroad -exit -no_init flow/scripts/eco.tcl

# Repair scan-shift hold at FF by threshold-voltage swaps, which keep the routed wires
# Find the paths under the margin, take their cells' setup slack at SS in both functional modes, swap, and
# time setup again.
export FLOW_SPEF=eco_vt
FLOW_VT_STEP=extract FLOW_FROM=eco_hold openroad -exit -no_init flow/scripts/vt_hold.tcl
FLOW_VT_STEP=find FLOW_SDC=$scan_sdc FLOW_CORNER=FF FLOW_FROM=eco_hold \
  openroad -exit -no_init flow/scripts/vt_hold.tcl
for sdc in $FLOW_SDC $line_sdc; do
  FLOW_VT_STEP=setup FLOW_VT_HOLD_MODE=scan_shift FLOW_SDC=$sdc FLOW_CORNER=SS FLOW_FROM=eco_hold \
    session setup_$(basename $sdc .sdc) flow/scripts/vt_hold.tcl
done
wait_sessions
FLOW_VT_STEP=swap FLOW_VT_SETUP_MODES="fabric_locked line_locked" FLOW_SDC=$scan_sdc FLOW_CORNER=FF \
  FLOW_FROM=eco_hold FLOW_TO=eco_vt openroad -exit -no_init flow/scripts/vt_hold.tcl

# Trim the T1 capture chains to their partitions' means by threshold-voltage swaps
# Measure the offsets and each chain buffer's effect in fabric-locked mode, and the slack of the paths at the
# T1 flops in every mode, then swap.
rm -f $FLOW_OUT/reports/capture_trim/*.tsv $FLOW_OUT/reports/late_trim/*.tsv
# The late trim's limit from the partition's earliest register, beside the capture trim's measurements
FLOW_LATE_STEP=partition FLOW_LATE_PARTITION=$(dirname $FLOW_PORT_GDS) FLOW_SDC=constraints/csa_port/fabric_locked.sdc \
  FLOW_CORNER=SS session late_partition flow/csa_top/late_trim.tcl
for point in "$FLOW_SDC SS" "$FLOW_SDC FF" "$line_sdc SS" "$line_sdc FF" "$scan_sdc SS" "$scan_sdc FF"; do
  set -- $point
  FLOW_TRIM_STEP=measure FLOW_SDC=$1 FLOW_CORNER=$2 FLOW_FROM=eco_vt \
    session capture_$(basename $1 .sdc)_$2 flow/csa_top/capture_trim.tcl
done
wait_sessions
FLOW_TRIM_STEP=apply FLOW_CORNER=SS FLOW_FROM=eco_vt FLOW_TO=eco_capture openroad -exit -no_init flow/csa_top/capture_trim.tcl

# Speed up the delay buffers above the top's latest registers by threshold-voltage swaps
# Take the limit from the partition's earliest register, measure the late registers and their buffers in
# fabric-locked mode at SS, then the slack below those buffers in every mode, and swap.
FLOW_LATE_STEP=measure FLOW_SDC=$FLOW_SDC FLOW_CORNER=SS FLOW_FROM=eco_capture openroad -exit -no_init flow/csa_top/late_trim.tcl
for point in "$FLOW_SDC FF" "$line_sdc SS" "$line_sdc FF" "$scan_sdc SS" "$scan_sdc FF"; do
  set -- $point
  FLOW_LATE_STEP=measure FLOW_SDC=$1 FLOW_CORNER=$2 FLOW_FROM=eco_capture \
    session late_$(basename $1 .sdc)_$2 flow/csa_top/late_trim.tcl
done
wait_sessions
FLOW_LATE_STEP=apply FLOW_CORNER=SS FLOW_FROM=eco_capture FLOW_TO=eco_late openroad -exit -no_init flow/csa_top/late_trim.tcl

# Slow the cells that hang only over the top's earliest register groups by threshold-voltage swaps
# Measure the groups against the latest registers in fabric-locked mode at SS, then each swap's shift and the
# slack below those cells in every mode, and swap.
rm -f $FLOW_OUT/reports/early_trim/*.tsv
FLOW_EARLY_STEP=measure FLOW_SDC=$FLOW_SDC FLOW_CORNER=SS FLOW_FROM=eco_late openroad -exit -no_init flow/csa_top/early_trim.tcl
for point in "$FLOW_SDC FF" "$line_sdc SS" "$line_sdc FF" "$scan_sdc SS" "$scan_sdc FF"; do
  set -- $point
  FLOW_EARLY_STEP=measure FLOW_SDC=$1 FLOW_CORNER=$2 FLOW_FROM=eco_late \
    session early_$(basename $1 .sdc)_$2 flow/csa_top/early_trim.tcl
done
wait_sessions
FLOW_EARLY_STEP=apply FLOW_CORNER=SS FLOW_FROM=eco_late FLOW_TO=eco_early openroad -exit -no_init flow/csa_top/early_trim.tcl

# Mend the setup paths still under the margin by swaps to a faster threshold voltage
# List the late paths' cells in both functional modes at SS, take their hold slack in every mode at SS and
# FF, and swap in each functional mode in turn.
rm -f $FLOW_OUT/reports/vt_hold/late_cells_*.txt $FLOW_OUT/reports/vt_hold/hold_*.txt $FLOW_OUT/reports/vt_hold/speed_swaps_*.txt
for sdc in $FLOW_SDC $line_sdc; do
  FLOW_VT_STEP=late FLOW_SDC=$sdc FLOW_CORNER=SS FLOW_FROM=eco_early \
    session late_cells_$(basename $sdc .sdc) flow/scripts/vt_hold.tcl
done
wait_sessions
if ! cat $FLOW_OUT/reports/vt_hold/late_cells_*.txt | grep -q .; then
  # No setup path under the margin in either functional mode: nothing to speed up
  echo "ECO: no setup path under the margin, no faster swap"
  cp $FLOW_OUT/eco_early.odb $FLOW_OUT/eco.odb
else
for point in "$FLOW_SDC SS" "$FLOW_SDC FF" "$line_sdc SS" "$line_sdc FF" "$scan_sdc SS" "$scan_sdc FF"; do
  set -- $point
  FLOW_VT_STEP=hold FLOW_SDC=$1 FLOW_CORNER=$2 FLOW_FROM=eco_early \
    session hold_$(basename $1 .sdc)_$2 flow/scripts/vt_hold.tcl
done
wait_sessions
FLOW_VT_STEP=speed FLOW_SDC=$FLOW_SDC FLOW_CORNER=SS FLOW_FROM=eco_early FLOW_TO=eco_speed \
  openroad -exit -no_init flow/scripts/vt_hold.tcl
FLOW_VT_STEP=speed FLOW_SDC=$line_sdc FLOW_CORNER=SS FLOW_FROM=eco_speed FLOW_TO=eco \
  openroad -exit -no_init flow/scripts/vt_hold.tcl
fi

# Time setup again in both functional modes
for sdc in $FLOW_SDC $line_sdc; do
  FLOW_VT_STEP=check FLOW_SDC=$sdc FLOW_CORNER=SS FLOW_FROM=eco session check_$(basename $sdc .sdc) flow/scripts/vt_hold.tcl
done
wait_sessions
