#!/bin/bash
# Hand-off views of both levels

set -e
handoff=${HANDOFF_DIR:-build/handoff}
port=build/flow/csa_port
top=build/flow/csa_top
logs=$handoff/logs
start=$(date +%s)

# Run one logged session
session() {
  local name=$1
  shift
  local begin=$(date +%s)
  echo "handoff: $name"
  if ! "$@" > "$logs/$name.log" 2>&1 || grep -qE '^(\[ERROR|Error:|ERROR:)' "$logs/$name.log"; then
    tail -n 20 "$logs/$name.log"
    echo "handoff: $name FAILED, log $logs/$name.log"
    exit 1
  fi
  echo "handoff: $name done in $(( $(date +%s) - begin )) s"
}

# List the final stages used
# The stamps are taken as found, so that a hand-off never reroutes a block.
rm -rf "$handoff"
mkdir -p "$logs" "$handoff/constraints"
{
  for level in csa_port csa_top; do
    found=$(ls build/flow/$level/final.*.stamp 2>/dev/null | head -n 1)
    if [ -z "$found" ]; then
      echo "handoff: no final stage of $level in build/flow/$level" >&2
      exit 1
    fi
    current=HANDOFF_${level#csa_}_STAMP
    current=${current^^}
    if [ -n "${!current}" ] && [ "$found" != "${!current}" ]; then
      echo "$level: $found (from older flow files; the current ones would write ${!current})"
    else
      echo "$level: $found"
    fi
  done
} > "$handoff/stamps.txt"
cat "$handoff/stamps.txt"

# Copy the layout, netlists and SS parasitics
# The top's final stage streams the partition's GDS into its own, so the top's file holds both levels.
cp $top/final.gds $handoff/csa_top.gds
cp $port/final.v $handoff/csa_port.v
cp $top/final.v $handoff/csa_top.v
cp $port/final.spef $handoff/csa_port_SS.spef
cp $top/final.spef $handoff/csa_top_SS.spef

# Extract and write the partition views
for corner in TT FF; do
  session csa_port_extract_$corner env FLOW_BLOCK=csa_port FLOW_OUT=$port FLOW_CORNER=$corner \
    FLOW_VIEW_ODB=$port/final.odb FLOW_HANDOFF_SPEF=$handoff/csa_port_$corner.spef \
    openroad -exit -no_init flow/scripts/handoff.tcl
done
for corner in SS TT FF; do
  session csa_port_views_$corner env FLOW_BLOCK=csa_port FLOW_OUT=$port FLOW_CORNER=$corner \
    FLOW_SDC=flow/csa_port/views.sdc FLOW_VIEW_ODB=$port/final.odb FLOW_VIEW_SPEF=$handoff/csa_port_$corner.spef \
    FLOW_VIEW_DIR=$handoff openroad -exit -no_init flow/scripts/abstract.tcl
done

# Repeat for the top
for corner in TT FF; do
  session csa_top_extract_$corner env FLOW_BLOCK=csa_top FLOW_OUT=$top FLOW_CORNER=$corner \
    FLOW_PORT_ABSTRACT=$handoff FLOW_VIEW_ODB=$top/final.odb FLOW_HANDOFF_SPEF=$handoff/csa_top_$corner.spef \
    openroad -exit -no_init flow/scripts/handoff.tcl
done
for corner in SS TT FF; do
  session csa_top_views_$corner env FLOW_BLOCK=csa_top FLOW_OUT=$top FLOW_CORNER=$corner \
    FLOW_PORT_ABSTRACT=$handoff FLOW_SDC=flow/csa_top/views.sdc FLOW_VIEW_ODB=$top/final.odb \
    FLOW_VIEW_SPEF=$handoff/csa_top_$corner.spef FLOW_VIEW_DIR=$handoff openroad -exit -no_init flow/scripts/abstract.tcl
done

# Copy the constraints of every mode
for level in csa_port csa_top; do
  mkdir -p $handoff/constraints/$level
  for mode in fabric_locked line_locked scan_shift; do
    sdc=constraints/$level/$mode.sdc
    cp $sdc $handoff/constraints/$level/
    for sourced in $(awk '$1 == "source" {print $2}' $sdc); do
      cp -n $sourced $handoff/constraints/
    done
  done
done

# List every file with its checksum
(cd $handoff && find . -type f ! -path './logs/*' ! -name files.txt | sort | xargs sha256sum) > $handoff/files.txt
echo "handoff: $(wc -l < $handoff/files.txt) files in $handoff, $(( $(date +%s) - start )) s"
