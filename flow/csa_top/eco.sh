#!/bin/bash
# csa_top ECO stage

set -e
scan_sdc=${FLOW_SDC/fabric_locked/scan_shift}
line_sdc=${FLOW_SDC/fabric_locked/line_locked}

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
    openroad -exit -no_init flow/scripts/vt_hold.tcl
done
FLOW_VT_STEP=swap FLOW_VT_SETUP_MODES="fabric_locked line_locked" FLOW_SDC=$scan_sdc FLOW_CORNER=FF \
  FLOW_FROM=eco_hold FLOW_TO=eco openroad -exit -no_init flow/scripts/vt_hold.tcl
for sdc in $FLOW_SDC $line_sdc; do
  FLOW_VT_STEP=check FLOW_SDC=$sdc FLOW_CORNER=SS FLOW_FROM=eco openroad -exit -no_init flow/scripts/vt_hold.tcl
done
