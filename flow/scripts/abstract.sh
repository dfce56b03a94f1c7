#!/bin/bash
# Write the partition's LEF and one Liberty view per corner

set -e
for corner in SS FF TT; do
  echo "Writing the $corner view"
  FLOW_CORNER=$corner openroad -exit -no_init flow/scripts/abstract.tcl
done
