#!/bin/bash
# Clock tree stage

set -e

# Build the trees and repair setup at SS
openroad -exit -no_init flow/scripts/cts.tcl

# Repair hold at FF
FLOW_CORNER=FF FLOW_CHECK=hold FLOW_MARGIN=cts_hold_margin_ps FLOW_PARASITICS=placement FLOW_FROM=cts_setup FLOW_TO=cts_hold \
  openroad -exit -no_init flow/scripts/repair.tcl

# Switch to the scan shift constraints
scan_sdc=${FLOW_SDC/fabric_locked/scan_shift}
scan_from=cts_hold

# Balance the scan clock first
if [ -f flow/$FLOW_BLOCK/scan_clock.tcl ]; then
  FLOW_SDC=$scan_sdc FLOW_FROM=cts_hold FLOW_TO=cts_scan_clock openroad -exit -no_init flow/scripts/scan_clock.tcl
  scan_from=cts_scan_clock
fi

# Repair scan shift hold at SS and FF
FLOW_SDC=$scan_sdc FLOW_CORNER=SS FLOW_CHECK=hold FLOW_MARGIN=cts_hold_margin_ps FLOW_PARASITICS=placement FLOW_FROM=$scan_from FLOW_TO=cts_scan_slow \
  openroad -exit -no_init flow/scripts/repair.tcl
FLOW_SDC=$scan_sdc FLOW_CORNER=FF FLOW_CHECK=hold FLOW_MARGIN=cts_hold_margin_ps FLOW_PARASITICS=placement FLOW_FROM=cts_scan_slow FLOW_TO=cts_scan_fast \
  openroad -exit -no_init flow/scripts/repair.tcl

# Repair setup again at SS
FLOW_CORNER=SS FLOW_CHECK=setup FLOW_MARGIN=cts_setup_margin_ps FLOW_PARASITICS=placement FLOW_FROM=cts_scan_fast FLOW_TO=cts \
  openroad -exit -no_init flow/scripts/repair.tcl
