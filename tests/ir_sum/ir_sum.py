#!/usr/bin/env python3
"""Static IR drop of both levels added per rail."""

import argparse
import json
import re
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[2]
DROP = re.compile(r"^\s*([-\d.eE+]+)\s*%")


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--port-report", default="build/signoff/csa_port/report.json")
    parser.add_argument("--top-report", default="build/signoff/csa_top/report.json")
    parser.add_argument("--limit-pct", type=float, default=3.0)
    return parser.parse_args()


def drops(path):
    """{net: (percent, text)} from the ir check of one sign-off report, and what kept any figure out."""
    if not path.exists():
        return {}, [f"no sign-off report at {path}"]
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        return {}, [f"{path} is not JSON: {error}"]
    ir = report.get("checks", {}).get("ir")
    if ir is None:
        return {}, [f"{path} has no ir check (not run: {'ir' in report.get('not_run', [])})"]
    found, problems = {}, []
    for item in ir.get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        net = item["name"].removeprefix("drop/")
        match = DROP.match(item.get("text", ""))
        if item.get("status") == "error" or not match:
            problems.append(f"{path}: no drop measured on {net} ({item.get('text', '')})")
            continue
        found[net] = (float(match[1]), item["text"])
    if not found and not problems:
        problems.append(f"{path}: the ir check ({ir.get('status')}) gives no drop for any net; notes: {'; '.join(ir.get('notes', []))}")
    return found, problems


def main():
    options = arguments()
    levels = {"csa_port": REPOSITORY / options.port_report, "csa_top": REPOSITORY / options.top_report}
    figures, failures = {}, []
    for level, path in levels.items():
        print(f"ir_sum: reading {path}", flush=True)
        figures[level], problems = drops(path)
        failures += problems
    nets = sorted(set().union(*(found.keys() for found in figures.values())))
    print(f"\n{'rail':<8} {'csa_port %':>11} {'csa_top %':>10} {'sum %':>8} {'limit %':>8}")
    for net in nets:
        shares = [figures[level].get(net) for level in levels]
        if None in shares:
            missing = [level for level, share in zip(levels, shares) if share is None]
            failures.append(f"{net}: no figure from {', '.join(missing)}")
            cells = [f"{share[0]:.3f}" if share else "missing" for share in shares]
            print(f"{net:<8} {cells[0]:>11} {cells[1]:>10} {'-':>8} {options.limit_pct:>8g}")
            continue
        total = sum(share[0] for share in shares)
        print(f"{net:<8} {shares[0][0]:>11.3f} {shares[1][0]:>10.3f} {total:>8.3f} {options.limit_pct:>8g}")
        if total > options.limit_pct:
            failures.append(f"{net}: {total:.3f}% over {options.limit_pct:g}%")
    if not nets:
        failures.append("no rail has a figure at either level")
    print()
    for failure in failures:
        print(f"ir_sum: FAIL {failure}")
    print("ir_sum: FAIL" if failures else "ir_sum: PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
