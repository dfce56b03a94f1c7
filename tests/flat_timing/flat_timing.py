#!/usr/bin/env python3
"""Flat timing of csa_top with every partition copy, in OpenSTA."""

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[2]
SESSION = REPOSITORY / "tests/flat_timing/flat_session.tcl"
MODES = ["fabric_locked", "line_locked", "scan_shift"]
CHECKS = {"SS": "setup", "FF": "hold"}
FUNCTIONAL = ["fabric_locked", "line_locked"]
PARTITIONS = [f"u_port{index}" for index in range(8)]
TM_GROUPS = ["tm_data", "tm_credit"]
# The specification's TM budget, in and out, counted from the mean clock arrival
TM_BUDGET_PS = 380.0
# Physical-only cells have no Liberty and are expected as black boxes
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*ASAP7")


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", default="build/flow/csa_top/final.v")
    parser.add_argument("--port-netlist", default="build/flow/csa_port/final.v")
    parser.add_argument("--top-spef", default="build/flow/csa_top/final.spef")
    parser.add_argument("--port-spef", default="build/flow/csa_port/final.spef")
    parser.add_argument("--no-spef", action="store_true",
                        help="time without parasitics, for development only; the run is never judged a pass")
    parser.add_argument("--modes", nargs="+", default=MODES, choices=MODES)
    parser.add_argument("--corners", nargs="+", default=list(CHECKS), choices=list(CHECKS))
    parser.add_argument("--signoff-report", default="build/signoff/csa_top/report.json")
    parser.add_argument("--out", default="build/timing/flat")
    parser.add_argument("--jobs", type=int, default=2, help="sessions at once (at most 2)")
    parser.add_argument("--threads", type=int, default=4, help="threads of each session (at most 4)")
    parser.add_argument("--judge-only", action="store_true", help="judge the sessions already in --out")
    parser.add_argument("--tm-budget-ps", type=float, default=TM_BUDGET_PS,
                        help="TM port budget; any other value than the specification's is never judged a pass")
    return parser.parse_args()


def run_session(options, mode, corner):
    folder = Path(options.out) / f"{mode}_{corner}"
    folder.mkdir(parents=True, exist_ok=True)
    for stale in ("summary.txt", "clock_pins.tsv", "partition_edges.tsv", "partition_pins.tsv", "tm_registers.tsv",
                  "clock_tree.tsv"):
        (folder / stale).unlink(missing_ok=True)
    environment = dict(os.environ, FLOW_HOME=os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                       FLAT_CORNER=corner, FLAT_MODE=mode, FLAT_OUT=str(folder.resolve()),
                       FLAT_TOP_NETLIST=str(Path(options.top_netlist).resolve()),
                       FLAT_PORT_NETLIST=str(Path(options.port_netlist).resolve()),
                       FLAT_TOP_SPEF=str(Path(options.top_spef).resolve()),
                       FLAT_PORT_SPEF=str(Path(options.port_spef).resolve()),
                       FLAT_SKIP_SPEF="1" if options.no_spef else "0",
                       FLAT_TM_BUDGET_PS=f"{options.tm_budget_ps:g}")
    print(f"flat_timing: starting {mode} at {corner}", flush=True)
    with open(folder / "session.log", "w") as log:
        process = subprocess.run(["sta", "-no_splash", "-threads", str(min(options.threads, 4)), "-exit", str(SESSION)],
                                 cwd=REPOSITORY, env=environment, stdout=log, stderr=subprocess.STDOUT)
    print(f"flat_timing: finished {mode} at {corner} (exit {process.returncode})", flush=True)
    return process.returncode


def read_summary(folder):
    rows = []
    summary = folder / "summary.txt"
    if summary.exists():
        rows = [line.rstrip("\n").split("\t") for line in summary.open() if line.strip()]
    return rows


def signoff_figures(path):
    if not path.exists():
        return None
    report = json.loads(path.read_text())
    figures = report.get("figures", {})
    texts = {item["name"]: item.get("text", "") for item in report.get("checks", {}).get("slack", {}).get("items", [])}
    return figures, texts, report.get("verdict")


def judge_tm_ports(label, rows, failures):
    """The TM ports' means and worst slacks of one session, with its misses added to failures."""
    means = {row[1]: row for row in rows if row[0] == "tm_mean"}
    slacks = {(row[1], row[2], row[3]): row for row in rows if row[0] == "tm_slack"}
    result = {"means": {}, "slacks": {}, "budget": None}
    for partition in PARTITIONS:
        if partition not in means:
            failures.append(f"{label}: no TM register mean for {partition}")
            continue
        fields = dict(zip(means[partition][4::2], means[partition][5::2]))
        result["means"][partition] = float(fields["mean_ps"])
        result["budget"] = float(fields["budget_ps"])
        for group in TM_GROUPS:
            for check in ("setup", "hold"):
                row = slacks.get((partition, group, check))
                if row is None:
                    failures.append(f"{label}: no {check} slack reported for {group} of {partition}")
                    continue
                slack, start, end, timed, total = row[4], row[5], row[6], int(row[8]), int(row[10])
                if slack == "none":
                    failures.append(f"{label}: no {check} path on {group} of {partition}")
                    continue
                result["slacks"][(partition, group, check)] = (float(slack), start, end, timed, total)
                if timed < total:
                    failures.append(f"{label}: {total - timed} of {total} {group} ports of {partition} "
                                    f"have no {check} path")
                if float(slack) < 0:
                    failures.append(f"{label}: TM {group} {check} slack {float(slack):.2f} ps on {partition} "
                                    f"({start} -> {end})")
    return result


def print_tm_ports(tm_results):
    """Print the TM port table and a result line per mode, corner, group and check, and return the budgets."""
    budgets = {result["budget"] for result in tm_results.values() if result["budget"] is not None}
    if not tm_results:
        return budgets
    print()
    print("TM ports, budget counted from the mean clock arrival at each partition's TM registers (ps):")
    print(f"{'mode':<14} {'corner':<6} {'group':<10} {'check':<6} {'worst':>9} {'partition':<10} "
          f"{'ports':>8} {'means':>16}")
    lines = []
    for (mode, corner), result in tm_results.items():
        means = list(result["means"].values())
        span = f"{min(means):.1f}-{max(means):.1f}" if means else "-"
        for group in TM_GROUPS:
            for check in ("setup", "hold"):
                found = [(value, partition) for (partition, name, kind), value in result["slacks"].items()
                         if name == group and kind == check]
                if not found:
                    continue
                (slack, start, end, _, _), partition = min(found, key=lambda item: item[0][0])
                timed = sum(value[3] for value, _ in found)
                total = sum(value[4] for value, _ in found)
                print(f"{mode:<14} {corner:<6} {group:<10} {check:<6} {slack:>9.2f} {partition:<10} "
                      f"{f'{timed}/{total}':>8} {span:>16}")
                verdict = "met" if slack >= 0 and timed == total and len(found) == len(PARTITIONS) else "missed"
                lines.append(f"flat_timing: TM mode={mode} corner={corner} group={group} check={check} "
                             f"worst_ps={slack:.2f} partition={partition} ports={timed}/{total} "
                             f"budget_ps={result['budget']:g} result={verdict}")
    for (mode, corner), result in tm_results.items():
        worst = {}
        for (partition, group, check), value in result["slacks"].items():
            worst[(partition, check)] = min(worst.get((partition, check), value[0]), value[0])
        print(f"{mode} at {corner}, per partition (mean arrival, worst setup, worst hold):")
        for partition, mean in result["means"].items():
            print(f"  {partition} {mean:>8.2f} {worst.get((partition, 'setup'), float('nan')):>9.2f} "
                  f"{worst.get((partition, 'hold'), float('nan')):>9.2f}")
    print()
    for line in lines:
        print(line)
    return budgets


def main():
    options = arguments()
    os.chdir(REPOSITORY)
    sessions = [(mode, corner) for mode in options.modes for corner in options.corners]
    if not options.judge_only:
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, min(options.jobs, 2))) as pool:
            codes = dict(zip(sessions, pool.map(lambda session: run_session(options, *session), sessions)))
    else:
        codes = {session: 0 for session in sessions}

    failures = []
    results = {}
    tm_results = {}
    for mode, corner in sessions:
        folder = Path(options.out) / f"{mode}_{corner}"
        rows = read_summary(folder)
        label = f"{mode}/{corner}"
        log = folder / "session.log"
        boxes = set()
        if log.exists():
            boxes = {match[1] for match in re.finditer(r"module (\S+) not found\. Creating black box", log.read_text())}
        if unexpected := sorted(name for name in boxes if not PHYSICAL_ONLY.match(name)):
            failures.append(f"{label}: no model for {', '.join(unexpected[:5])} (black boxes)")
        for row in rows:
            if row[0] == "error":
                failures.append(f"{label}: {row[1]}")
        if codes[(mode, corner)] != 0 and not any(row[0] == "error" for row in rows):
            failures.append(f"{label}: the session stopped with exit {codes[(mode, corner)]}; see {log}")
        if not any(row[0] == "done" for row in rows):
            if not any(row[0] == "error" for row in rows) and codes[(mode, corner)] == 0:
                failures.append(f"{label}: the session did not finish; see {log}")
            continue
        for row in rows:
            if row[0] in ("setup", "hold"):
                results[(mode, corner)] = {"check": row[0], "wns": float(row[2]), "tns": float(row[4]),
                                           "failing": int(row[6]), "paths": [], "edge": None}
        result = results.get((mode, corner))
        if result is None:
            failures.append(f"{label}: no slack was reported")
            continue
        if result["check"] != CHECKS[corner]:
            failures.append(f"{label}: the session timed {result['check']}, not {CHECKS[corner]}")
        result["paths"] = sorted((row[2:] for row in rows if row[0] == "path"), key=lambda row: float(row[0]))[:10]
        result["edge"] = next((row[2:] for row in rows if row[0] == "edge"), None)
        result["spef"] = next((row[1:] for row in rows if row[0] == "parasitics"), ["missing"])
        result["skipped"] = [row[1:] for row in rows if row[0] == "skipped"]
        if result["wns"] < 0:
            failures.append(f"{label}: {result['check']} WNS {result['wns']:.2f} ps, TNS {result['tns']:.2f} ps, "
                            f"{result['failing']} endpoints")
        if mode in FUNCTIONAL:
            tm_results[(mode, corner)] = judge_tm_ports(label, rows, failures)

    signoff = signoff_figures(Path(options.signoff_report))
    print()
    print(f"{'mode':<14} {'corner':<6} {'check':<6} {'WNS ps':>9} {'TNS ps':>11} {'failing':>8} {'sign-off WNS ps':>16}")
    for (mode, corner), result in results.items():
        reference = "-"
        if signoff:
            figure = signoff[0].get(f"{result['check']}_slack_{mode}_{corner}_ns")
            reference = f"{1000 * figure:.2f}" if isinstance(figure, (int, float)) else "not in report"
        print(f"{mode:<14} {corner:<6} {result['check']:<6} {result['wns']:>9.2f} {result['tns']:>11.2f} "
              f"{result['failing']:>8} {reference:>16}")
    print()
    for (mode, corner), result in results.items():
        print(f"{mode} at {corner}, worst {result['check']} paths (slack ps, start, end):")
        for slack, start, end in result["paths"]:
            print(f"  {slack:>9} {start} -> {end}")
        if result["edge"]:
            slack, start, end = result["edge"]
            print(f"  worst across a partition edge: {slack} {start} -> {end}")
        print(f"  parasitics: {' '.join(result['spef'])}; reports in {Path(options.out) / f'{mode}_{corner}'}")
    print()
    if signoff is None:
        print(f"flat_timing: no sign-off report of csa_top at {options.signoff_report}; nothing to compare with")
    else:
        print(f"flat_timing: sign-off report {options.signoff_report} (verdict {signoff[2]})")
        for (mode, corner), result in results.items():
            text = signoff[1].get(f"{result['check']}/{mode}/{corner}")
            if text:
                print(f"  {result['check']}/{mode}/{corner}: {text}")

    budgets = print_tm_ports(tm_results)
    if budgets - {TM_BUDGET_PS}:
        print(f"flat_timing: the TM ports were timed at {', '.join(f'{value:g}' for value in sorted(budgets))} ps, "
              f"not the specification's {TM_BUDGET_PS:g} ps")

    for failure in failures:
        print(f"flat_timing: FAIL {failure}")
    if failures:
        print("flat_timing: FAIL")
        return 1
    if budgets - {TM_BUDGET_PS}:
        print("flat_timing: NOT JUDGED, the TM budget is not the specification's")
        return 3
    if options.no_spef:
        print("flat_timing: NOT JUDGED, the sessions ran without parasitics")
        return 3
    print("flat_timing: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
