#!/bin/bash
# Partition views and register latency

set -e

# Write the views at each corner
flow/scripts/abstract.sh

# Measure each mode's latency at SS and FF, one corner a session
for corner in SS FF; do
  for mode in fabric_locked line_locked scan_shift; do
    FLOW_SDC=$FLOW_MODE_SDC FLOW_VIEW_MODE=$mode FLOW_CORNER=$corner openroad -exit -no_init flow/scripts/view_latency.tcl
  done
done
