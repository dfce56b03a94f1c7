#!/bin/bash
# Partition views and register latency

set -e

# Write the views at each corner
flow/scripts/abstract.sh

# Measure each mode's latency
for mode in fabric_locked line_locked scan_shift; do
  FLOW_SDC=$FLOW_MODE_SDC FLOW_VIEW_MODE=$mode openroad -exit -no_init flow/scripts/view_latency.tcl
done
