#!/bin/bash
# Clock report on bad inputs

# Runs the clock report on spoiled copies of a fabric-locked flat timing session at SS and expects each to
# show: the late register of a partition's worst pair made 40 ps later must raise that partition's skew by
# 40 ps and fail it, a tree with no pessimism to remove must give the skew with no credit, and a tree pin
# without its parent must stop the report. Give it the flat timing folder and a scratch folder:
#   tests/clock_report/bad_inputs.sh build/timing/flat <scratch folder>
set -u
flat=$(cd "$1" && pwd)
mkdir -p "$2"
scratch=$(cd "$2" && pwd)
session=fabric_locked_SS
status=0

# Copy the session
copy() {
  rm -rf "$scratch/$1"
  mkdir -p "$scratch/$1/$session"
  cp "$flat/$session"/{summary.txt,clock_pins.tsv,clock_tree.tsv,partition_edges.tsv,partition_pins.tsv} "$scratch/$1/$session/"
}

# Read the skew within a partition from a report
inside_skew() {
  python3 tests/clock_report/clock_report.py --flat "$scratch/$1" --corners SS --out "$scratch/$1/report" \
    > "$scratch/$1/report.log" 2>&1
  sed -n "s/^clock_report: FIGURE name=skew_within_a_partition where=$2@SS value_ps=\([0-9.]*\) .* result=\(.*\)$/\1 \2/p" \
    "$scratch/$1/report.log"
}

echo "bad_inputs: reading the session as it is"
copy clean
read clean_value clean_result <<< "$(inside_skew clean u_port0)"
if [ -z "${clean_value:-}" ]; then
  echo "bad_inputs: FAIL, no skew of u_port0 in the unspoiled session"
  exit 1
fi
echo "bad_inputs: u_port0 skew $clean_value ps ($clean_result)"

late_register=$(sed -n 's/^ *skew within: \(u_port0\/[^ ]*\) late against .*(\([0-9.]*\) with no credit)$/\1/p' "$scratch/clean/report.log" | head -1)
raw_value=$(sed -n 's/^ *skew within: u_port0\/.*(\([0-9.]*\) with no credit)$/\1/p' "$scratch/clean/report.log" | head -1)
echo "bad_inputs: worst pair of u_port0 has $late_register late, $raw_value ps with no credit"

echo "bad_inputs: making $late_register 40 ps later"
copy late
python3 - "$scratch/late/$session" "$late_register" <<'PY'
import csv, sys
from pathlib import Path
folder, register = Path(sys.argv[1]), sys.argv[2]
rows = list(csv.DictReader(open(folder / "clock_pins.tsv"), delimiter="\t"))
found = [row for row in rows if row["pin"].rpartition("/")[0] == register]
if len(found) != 1:
    sys.exit(f"bad_inputs: found {len(found)} clock pins of {register}")
found[0]["late_ps"] = f"{float(found[0]['late_ps']) + 40:.2f}"
with open(folder / "clock_pins.tsv", "w", newline="") as stream:
    writer = csv.DictWriter(stream, fieldnames=rows[0].keys(), delimiter="\t", lineterminator="\n")
    writer.writeheader()
    writer.writerows(rows)
print(f"bad_inputs: {found[0]['pin']} late at {found[0]['late_ps']} ps")
PY
read late_value late_result <<< "$(inside_skew late u_port0)"
if python3 -c "import sys; sys.exit(not (abs(${late_value:-0} - $clean_value - 40) < 0.2 and '${late_result:-}' == 'over'))"; then
  echo "bad_inputs: u_port0 skew $late_value ps ($late_result), as expected"
else
  echo "bad_inputs: FAIL, u_port0 skew ${late_value:-none} ps (${late_result:-none}) after the delay"
  status=1
fi

echo "bad_inputs: taking the pessimism out of every tree pin"
copy flat
python3 - "$scratch/flat/$session" <<'PY'
import csv, sys
from pathlib import Path
folder = Path(sys.argv[1])
rows = list(csv.DictReader(open(folder / "clock_tree.tsv"), delimiter="\t"))
for row in rows:
    row["early_ps"] = row["late_ps"]
with open(folder / "clock_tree.tsv", "w", newline="") as stream:
    writer = csv.DictWriter(stream, fieldnames=rows[0].keys(), delimiter="\t", lineterminator="\n")
    writer.writeheader()
    writer.writerows(rows)
print(f"bad_inputs: {len(rows)} tree pins with early equal to late")
PY
read flat_value flat_result <<< "$(inside_skew flat u_port0)"
if python3 -c "import sys; sys.exit(not abs(${flat_value:-0} - ${raw_value:-0}) < 0.2)"; then
  echo "bad_inputs: u_port0 skew $flat_value ps, the figure with no credit, as expected"
else
  echo "bad_inputs: FAIL, u_port0 skew ${flat_value:-none} ps with no pessimism to remove, against $raw_value ps"
  status=1
fi

echo "bad_inputs: cutting a tree pin from its parent"
copy cut
python3 - "$scratch/cut/$session" <<'PY'
import sys
from pathlib import Path
path = Path(sys.argv[1]) / "clock_tree.tsv"
lines = path.read_text().splitlines()
kept = [line for line in lines if not line.startswith("u_port3/clkpin_core_clk")]
print(f"bad_inputs: removed {len(lines) - len(kept)} rows of u_port3's clock pin buffer")
path.write_text("\n".join(kept) + "\n")
PY
if python3 tests/clock_report/clock_report.py --flat "$scratch/cut" --corners SS --out "$scratch/cut/report" \
    > "$scratch/cut/report.log" 2>&1; then
  echo "bad_inputs: FAIL, the report passed without the pin"
  status=1
else
  echo "bad_inputs: the report stopped: $(grep -m1 -E 'Error|FAIL' "$scratch/cut/report.log")"
fi

if [ $status -eq 0 ]; then
  echo "bad_inputs: PASS"
else
  echo "bad_inputs: FAIL"
fi
exit $status
