#!/bin/bash
# Global route stage

set -e

# Route globally and repair setup at SS
openroad -exit -no_init flow/scripts/grt.tcl

# Repair hold at FF
FLOW_CORNER=FF FLOW_CHECK=hold FLOW_MARGIN=grt_hold_margin_ps FLOW_PARASITICS=global_routing FLOW_FROM=grt_setup FLOW_TO=grt_hold \
  openroad -exit -no_init flow/scripts/repair.tcl

# Repair scan shift hold at SS and FF
scan_sdc=${FLOW_SDC/fabric_locked/scan_shift}
FLOW_SDC=$scan_sdc FLOW_CORNER=SS FLOW_CHECK=hold FLOW_MARGIN=grt_scan_hold_margin_ps FLOW_PARASITICS=global_routing FLOW_FROM=grt_hold FLOW_TO=grt_scan_slow \
  openroad -exit -no_init flow/scripts/repair.tcl
FLOW_SDC=$scan_sdc FLOW_CORNER=FF FLOW_CHECK=hold FLOW_MARGIN=grt_scan_hold_margin_ps FLOW_PARASITICS=global_routing FLOW_FROM=grt_scan_slow FLOW_TO=grt_scan_fast \
  openroad -exit -no_init flow/scripts/repair.tcl

# Repair setup again at SS
FLOW_CORNER=SS FLOW_CHECK=setup FLOW_MARGIN=grt_setup_margin_ps FLOW_PARASITICS=global_routing FLOW_FROM=grt_scan_fast FLOW_TO=grt \
  openroad -exit -no_init flow/scripts/repair.tcl
