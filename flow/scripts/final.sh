#!/bin/bash
# Final stage

set -e

# Write the outputs and time setup at SS
openroad -exit -no_init flow/scripts/final.tcl

# Time hold at FF
openroad -exit -no_init flow/scripts/final_fast.tcl
