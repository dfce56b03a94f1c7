#!/bin/bash
# Partition views

# Write each corner in a session of its own, because with several corners loaded every view takes the slow
# corner's clock-to-output, which hides hold misses at the top.
set -e
for corner in SS FF TT; do
  echo "Writing the $corner view"
  FLOW_CORNER=$corner openroad -exit -no_init flow/scripts/abstract.tcl
done
