#!/bin/bash
# Run one flow stage

block=$1
stage=$2
stamp=$3
shift 3
dir=build/flow/$block
mkdir -p "$dir/logs" "$dir/reports"

# Drop the old stamp first, so a failed run leaves the stage to be redone
rm -f "$dir/$stage".*.stamp
echo "== $block $stage: started $(date -u +%H:%M:%S), log $dir/logs/$stage.log"
start=$(date +%s)
"$@" > "$dir/logs/$stage.log" 2>&1
status=$?
elapsed=$(( $(date +%s) - start ))
echo "$elapsed" > "$dir/logs/$stage.seconds"

# Fail on a nonzero exit and on any tool error line
if [ $status -eq 0 ] && grep -qE '^(\[ERROR|Error:|ERROR:)' "$dir/logs/$stage.log"; then
  status=1
fi
if [ $status -ne 0 ]; then
  tail -n 25 "$dir/logs/$stage.log"
  echo "== $block $stage: FAILED after ${elapsed} s"
  exit 1
fi
touch "$stamp"
echo "== $block $stage: done in ${elapsed} s"
