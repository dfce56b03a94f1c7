#!/bin/bash
# Clock tree stage: the tree and setup at SS, hold at FF, scan shift hold at SS and FF, then setup again at SS

set -e
openroad -exit -no_init flow/scripts/cts.tcl
FLOW_CORNER=FF FLOW_CHECK=hold FLOW_MARGIN=cts_hold_margin_ps FLOW_PARASITICS=placement FLOW_FROM=cts_setup FLOW_TO=cts_hold \
  openroad -exit -no_init flow/scripts/repair.tcl

# Repair hold in scan shift too, where both test muxes pass scan_clk and the clock switch is out of the path
scan_sdc=${FLOW_SDC/fabric_locked/scan_shift}
scan_from=cts_hold

# Balance the scan clock between the branches of the tree first, where the block says how
if [ -f flow/$FLOW_BLOCK/scan_clock.tcl ]; then
  FLOW_SDC=$scan_sdc FLOW_FROM=cts_hold FLOW_TO=cts_scan_clock openroad -exit -no_init flow/scripts/scan_clock.tcl
  scan_from=cts_scan_clock
fi
FLOW_SDC=$scan_sdc FLOW_CORNER=SS FLOW_CHECK=hold FLOW_MARGIN=cts_hold_margin_ps FLOW_PARASITICS=placement FLOW_FROM=$scan_from FLOW_TO=cts_scan_slow \
  openroad -exit -no_init flow/scripts/repair.tcl
FLOW_SDC=$scan_sdc FLOW_CORNER=FF FLOW_CHECK=hold FLOW_MARGIN=cts_hold_margin_ps FLOW_PARASITICS=placement FLOW_FROM=cts_scan_slow FLOW_TO=cts_scan_fast \
  openroad -exit -no_init flow/scripts/repair.tcl
FLOW_CORNER=SS FLOW_CHECK=setup FLOW_MARGIN=cts_setup_margin_ps FLOW_PARASITICS=placement FLOW_FROM=cts_scan_fast FLOW_TO=cts \
  openroad -exit -no_init flow/scripts/repair.tcl
