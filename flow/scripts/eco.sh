#!/bin/bash
# ECO stage

set -e

# Extract and repair setup at SS
FLOW_FROM=route openroad -exit -no_init flow/scripts/eco_extract.tcl
FLOW_CORNER=SS FLOW_CHECK=setup FLOW_FROM=route FLOW_TO=eco_setup openroad -exit -no_init flow/scripts/eco.tcl

# Extract, then repair hold at FF
FLOW_FROM=eco_setup openroad -exit -no_init flow/scripts/eco_extract.tcl
FLOW_CORNER=FF FLOW_CHECK=hold FLOW_FROM=eco_setup FLOW_TO=eco openroad -exit -no_init flow/scripts/eco.tcl
