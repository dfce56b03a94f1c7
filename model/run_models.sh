#!/bin/sh
# Murphi model runs

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/models
threads=4
limit=300
mkdir -p "$build"

# Install rumur when missing
if ! command -v rumur >/dev/null 2>&1; then
  echo "model: rumur not found, installing the Debian package"
  apt-get install -y rumur >/dev/null 2>&1 || true
fi
if ! command -v rumur >/dev/null 2>&1; then
  echo "MODEL FAIL: rumur is not installed"
  exit 1
fi

run_model() {
  name=$1
  shift
  source=$root/model/$name.m
  copy=$build/$name.m
  if [ ! -f "$source" ]; then
    echo "MODEL FAIL: $source not found"
    return 1
  fi

  # Change the named constants in a copy
  cp "$source" "$copy"
  for setting in "$@"; do
    constant=${setting%%=*}
    value=${setting#*=}
    if ! grep -q "^  $constant: " "$copy"; then
      echo "MODEL FAIL: $name has no constant $constant"
      return 1
    fi
    sed -i "s/^  $constant: .*;/  $constant: $value;/" "$copy"
    echo "model: $name with $constant = $value"
  done

  # Generate and compile the verifier
  echo "model: generating $name"
  if ! rumur --quiet --threads $threads --output "$build/$name.c" "$copy"; then
    echo "MODEL FAIL: rumur could not read $name"
    return 1
  fi
  if ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread; then
    echo "MODEL FAIL: $name verifier did not compile"
    return 1
  fi

  # Check with a time limit
  echo "model: checking $name (limit ${limit} s)"
  start=$(date +%s)
  timeout $limit "$build/$name" > "$build/$name.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  grep -A2 'State Space Explored' "$build/$name.log" | tail -1 | sed "s/^[[:space:]]*/model: $name: /"
  if [ $status -eq 124 ]; then
    echo "MODEL FAIL: $name ran past $limit s"
    return 1
  fi
  if [ $status -ne 0 ] || ! grep -q 'No error found' "$build/$name.log"; then
    grep -A2 'error trace for the error' "$build/$name.log" | tail -1 | sed "s/^[[:space:]]*/model: $name: /"
    echo "MODEL FAIL: $name after $seconds s, trace in $build/$name.log"
    return 1
  fi
  echo "MODEL PASS: $name in $seconds s"
  return 0
}

# Run one model with changed constants (MODEL CONSTANT=VALUE ...) to
# reproduce a counterexample, which then fails with the trace in its log
if [ $# -gt 0 ]; then
  run_model "$@"
  exit $?
fi

# Run both models as written
failed=0
for name in credit_coalesce bank_pipeline; do
  run_model $name || failed=1
done
if [ $failed -ne 0 ]; then
  echo "MODEL FAIL"
  exit 1
fi
echo "MODEL PASS"
