#!/bin/bash
# Final stage: outputs, extraction and setup at SS, then hold at FF

set -e
openroad -exit -no_init flow/scripts/final.tcl
openroad -exit -no_init flow/scripts/final_fast.tcl
