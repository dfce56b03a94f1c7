#!/usr/bin/env python3
"""Clock skew and insertion delay across the hierarchy."""

import argparse
import csv
import re
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[2]
PARTITIONS = [f"u_port{index}" for index in range(8)]
SRAM = "fakeregfile_128x64"
# The switch's own registers run on the raw source clocks ahead of the switch and feed only synchronizers
SWITCH = re.compile(r"^u_port\d/u_clk_switch\.")


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flat", default="build/timing/flat", help="folder of the flat timing sessions")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--partition-skew-ps", type=float, default=80.0)
    parser.add_argument("--hierarchy-skew-ps", type=float, default=100.0)
    parser.add_argument("--insertion-ps", type=float, default=600.0)
    parser.add_argument("--out", default="build/timing/clock_report")
    return parser.parse_args()


class Session:
    def __init__(self, folder, mode):
        self.folder = folder
        self.mode = mode
        self.registers = {}
        self.macros = {}
        self.doubled = set()
        with open(folder / "clock_pins.tsv") as stream:
            for row in csv.DictReader(stream, delimiter="\t"):
                entry = (row["clock"], float(row["early_ps"]), float(row["late_ps"]))
                if row["cell"] == SRAM:
                    self.macros[row["pin"]] = entry
                    continue
                register = row["pin"].rpartition("/")[0]
                target = self.registers
                if register in target and target[register][0] != entry[0]:
                    self.doubled.add(register)
                if register not in target or entry[2] > target[register][2]:
                    target[register] = entry
        self.edges = {partition: {"output": [], "capture": []} for partition in PARTITIONS}
        with open(folder / "partition_edges.tsv") as stream:
            for row in csv.DictReader(stream, delimiter="\t"):
                self.edges[row["partition"]][row["side"]].append(row["register"])
        self.inputs = [line.split("\t")[1] for line in (folder / "summary.txt").read_text().splitlines()
                       if line.startswith("input\t") or line.startswith("parasitics\t")]

    def source(self, clock):
        """The port clock behind a clock of this session."""
        if clock.startswith("port_clk"):
            return "core_clk" if self.mode == "fabric_locked" else "tm_clk"
        return clock

    def late(self, names):
        return [self.registers[name][2] for name in names if name in self.registers]


def spread(values):
    return (min(values), max(values), max(values) - min(values)) if values else None


def main():
    options = arguments()
    flat = REPOSITORY / options.flat if not Path(options.flat).is_absolute() else Path(options.flat)
    out = REPOSITORY / options.out if not Path(options.out).is_absolute() else Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    lines, failures, worst, unextracted = [], [], {}, []

    def say(text=""):
        lines.append(text)
        print(text, flush=True)

    def judge(name, value, limit, where):
        figure = worst.setdefault(name, {"value": value, "where": where, "limit": limit, "over": 0, "count": 0})
        figure["count"] += 1
        figure["over"] += value > limit
        if value > figure["value"]:
            figure.update(value=value, where=where)

    for mode in ("fabric_locked", "line_locked"):
        for corner in options.corners:
            folder = flat / f"{mode}_{corner}"
            label = f"{mode} at {corner}"
            if not (folder / "clock_pins.tsv").exists() or not (folder / "partition_edges.tsv").exists():
                failures.append(f"{label}: no clock arrivals in {folder}; run the flat timing first")
                continue
            print(f"clock_report: reading {label}", flush=True)
            session = Session(folder, mode)
            if not session.registers:
                failures.append(f"{label}: no register has a propagated clock")
                continue
            if session.doubled:
                failures.append(f"{label}: {len(session.doubled)} registers take two clocks, "
                                f"such as {sorted(session.doubled)[0]}")
            if "skipped" in session.inputs:
                unextracted.append(label)
            say(f"== {label} (late clock arrivals in ps, from the clock port) ==")
            say(f"inputs: {'; '.join(session.inputs)}")

            # Insertion delay from core_clk or tm_clk to every register
            functional = {name: entry for name, entry in session.registers.items()
                          if session.source(entry[0]) in ("core_clk", "tm_clk")}
            for clock in ("core_clk", "tm_clk"):
                names = [name for name, entry in functional.items() if session.source(entry[0]) == clock]
                if not names:
                    continue
                latest = max(names, key=lambda name: functional[name][2])
                earliest = min(names, key=lambda name: functional[name][2])
                say(f"insertion from {clock}: {len(names)} registers, {functional[earliest][2]:.1f} to "
                    f"{functional[latest][2]:.1f} (latest {latest}; limit {options.insertion_ps:g})")
                judge(f"insertion delay {mode}", functional[latest][2], options.insertion_ps, f"{latest} at {corner}")
            if session.macros:
                values = [entry[2] for entry in session.macros.values()]
                say(f"SRAM clock pins (not judged): {len(values)}, {min(values):.1f} to {max(values):.1f}")
            if mode != "fabric_locked":
                say()
                continue

            # Skew of every core_clk register outside the switches
            core = {name: entry for name, entry in functional.items()
                    if session.source(entry[0]) == "core_clk" and not SWITCH.match(name)}
            low, high, skew = spread([entry[2] for entry in core.values()])
            say(f"hierarchy: {len(core)} core_clk registers, {low:.1f} to {high:.1f}, skew {skew:.1f} "
                f"(limit {options.hierarchy_skew_ps:g})")
            judge("skew across the hierarchy", skew, options.hierarchy_skew_ps, corner)
            top = [entry[2] for name, entry in core.items() if not name.startswith("u_port")]
            say(f"top registers: {len(top)}, {min(top):.1f} to {max(top):.1f}")
            say()

            # Partition tables
            say(f"{'partition':<10} {'group':<22} {'registers':>9} {'min':>8} {'max':>8} {'skew':>8} {'limit':>6}")
            for partition in PARTITIONS:
                edges = session.edges[partition]
                output = session.late(edges["output"])
                capture = session.late(edges["capture"])
                inside = [entry[2] for name, entry in core.items() if name.startswith(partition + "/")]
                if not output or not capture or not inside:
                    failures.append(f"{label}: {partition} has no timed output, capture or internal registers")
                    continue
                for group, values in (("output registers", output), ("top capture flops", capture)):
                    low, high, _ = spread(values)
                    say(f"{partition:<10} {group:<22} {len(values):>9} {low:>8.1f} {high:>8.1f}")
                low, high, skew = spread(output + capture)
                say(f"{partition:<10} {'output to capture':<22} {len(output) + len(capture):>9} {low:>8.1f} "
                    f"{high:>8.1f} {skew:>8.1f} {options.hierarchy_skew_ps:>6g}")
                judge("output to capture skew", skew, options.hierarchy_skew_ps, f"{partition} at {corner}")
                low, high, skew = spread(inside)
                say(f"{partition:<10} {'within the partition':<22} {len(inside):>9} {low:>8.1f} {high:>8.1f} "
                    f"{skew:>8.1f} {options.partition_skew_ps:>6g}")
                judge("skew within a partition", skew, options.partition_skew_ps, f"{partition} at {corner}")
            say()

    say("== worst figures ==")
    for name, figure in sorted(worst.items()):
        say(f"{name}: {figure['value']:.1f} ps at {figure['where']} (limit {figure['limit']:g}; "
            f"{figure['over']} of {figure['count']} over)")
        if figure["over"]:
            failures.append(f"{name} {figure['value']:.1f} ps over {figure['limit']:g} ps at {figure['where']}")
    (out / "clock_report.txt").write_text("\n".join(lines) + "\n")
    print(f"clock_report: tables in {out / 'clock_report.txt'}")
    for failure in failures:
        print(f"clock_report: FAIL {failure}")
    if failures:
        print("clock_report: FAIL")
        return 1
    if unextracted:
        print(f"clock_report: NOT JUDGED, no parasitics in {', '.join(unextracted)}")
        return 3
    print("clock_report: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
