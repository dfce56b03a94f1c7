#!/usr/bin/env python3
"""Clock skew and insertion delay across the hierarchy."""

import argparse
import csv
import re
import shlex
import sys
import textwrap
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[2]
PARTITIONS = [f"u_port{index}" for index in range(8)]
SRAM = "fakeregfile_128x64"
# The switch's own registers run on the raw source clocks ahead of the switch and feed only synchronizers
SWITCH = re.compile(r"^u_port\d/u_clk_switch\.")
EGRESS = re.compile(r"^u_port\d/u_egress\.")
# Each top clock is read at the partition pins in the mode where it clocks the registers
PIN_MODES = {"core_clk": "fabric_locked", "tm_clk": "line_locked", "scan_clk": "scan_shift"}
MODES = ["fabric_locked", "line_locked", "scan_shift"]


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flat", default="build/timing/flat", help="folder of the flat timing sessions")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--partition-skew-ps", type=float, default=80.0)
    parser.add_argument("--hierarchy-skew-ps", type=float, default=100.0)
    parser.add_argument("--insertion-ps", type=float, default=600.0)
    parser.add_argument("--output-offset-ps", type=float, default=10.0,
                        help="output registers from their partition's mean")
    parser.add_argument("--capture-offset-ps", type=float, default=15.0, help="T1 flops from their partition's mean")
    parser.add_argument("--pin-latency-ps", type=float, default=200.0, help="top clock pin to each partition pin")
    parser.add_argument("--pin-spread-ps", type=float, default=15.0, help="among the eight partition pins")
    parser.add_argument("--out", default="build/timing/clock_report")
    parser.add_argument("--page", help="write the skew report page (reStructuredText) to this file")
    parser.add_argument("--run", help="the run that the page names as its source, such as \"run top-r4 on port-r5\"")
    options = parser.parse_args()
    if options.page and not options.run:
        parser.error("--page needs --run")
    return options


def middle(entry):
    return (entry[1] + entry[2]) / 2


def mean(values):
    return sum(values) / len(values)


class Session:
    def __init__(self, folder, mode):
        self.folder = folder
        self.mode = mode
        self.registers = {}
        self.macros = {}
        self.doubled = set()
        self.register_pins = {}
        self.tree = None
        self.edges = {partition: {"output": [], "capture": []} for partition in PARTITIONS}
        self.pins = []
        if (folder / "clock_pins.tsv").exists():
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
                        self.register_pins[register] = row["pin"]
            self.tree = ClockTree(folder / "clock_tree.tsv")
            with open(folder / "partition_edges.tsv") as stream:
                for row in csv.DictReader(stream, delimiter="\t"):
                    self.edges[row["partition"]][row["side"]].append(row["register"])
        with open(folder / "partition_pins.tsv") as stream:
            self.pins = list(csv.DictReader(stream, delimiter="\t"))
        self.inputs = [line.split("\t")[1] for line in (folder / "summary.txt").read_text().splitlines()
                       if line.startswith("input\t") or line.startswith("parasitics\t")]

    def source(self, clock):
        """The port clock behind a clock of this session."""
        if clock.startswith("port_clk"):
            return "core_clk" if self.mode == "fabric_locked" else "tm_clk"
        return clock

    def pin_arrivals(self, clock):
        """{partition: (clock, early, late)} at the first cell behind the partition's pin of that clock."""
        found = {}
        for row in self.pins:
            if row["port"] == clock and row["clock"] == clock:
                entry = (clock, float(row["early_ps"]), float(row["late_ps"]))
                if row["partition"] not in found or entry[2] < found[row["partition"]][2]:
                    found[row["partition"]] = entry
        return found


class ClockTree:
    """Each clock tree pin's parent and arrivals, from the register clock pins back to the clock ports."""

    def __init__(self, path):
        self.parent = {}
        self.arrival = {}
        with open(path) as stream:
            for row in csv.DictReader(stream, delimiter="\t"):
                self.parent[row["pin"]] = row["parent"]
                self.arrival[row["pin"]] = (float(row["early_ps"]), float(row["late_ps"]))
        for pin, parent in self.parent.items():
            if parent and parent not in self.parent:
                raise ValueError(f"{path}: the parent {parent} of {pin} is not in the tree")

    def ancestors(self, pin):
        while pin:
            yield pin
            pin = self.parent[pin]

    def credit(self, pin):
        """The pessimism that two paths through this pin share: its late arrival less its early arrival."""
        early, late = self.arrival[pin]
        return late - early


def skew(late_group, early_group, tree, pins):
    """Late arrival of one group against early arrival of the other, less the pessimism on their shared path.

    Returns the worst value, the pair, the common pin and its credit. The groups map register names to
    (clock, early, late); pins maps register names to their clock pins in the tree. A register is never paired
    with itself.
    """
    # Carry each subtree's latest late and earliest early register up to every pin above it
    latest, earliest = {}, {}
    for name, entry in late_group:
        child = None
        for pin in tree.ancestors(pins[name]):
            if pin in latest and latest[pin][0] >= entry[2]:
                break
            latest[pin] = (entry[2], name, child)
            child = pin
    for name, entry in early_group:
        child = None
        for pin in tree.ancestors(pins[name]):
            if pin in earliest and earliest[pin][0] <= entry[1]:
                break
            earliest[pin] = (entry[1], name, child)
            child = pin

    # At each pin, pair the best late and early registers that reach it through different children
    children = {}
    for pin in set(latest) | set(earliest):
        parent = tree.parent[pin]
        if parent:
            children.setdefault(parent, []).append(pin)
    best = None
    for pin, below in children.items():
        lates = sorted((latest[child][0], child) for child in below if child in latest)[-2:]
        earlies = sorted((earliest[child][0], child) for child in below if child in earliest)[:2]
        pairs = [(late, early) for late in lates for early in earlies if late[1] != early[1]]
        if not pairs:
            continue
        late, early = max(pairs, key=lambda pair: pair[0][0] - pair[1][0])
        value = late[0] - early[0] - tree.credit(pin)
        if best is None or value > best[0]:
            best = (value, latest[late[1]][1], earliest[early[1]][1], pin, tree.credit(pin))
    if best is None:
        raise ValueError("no pair of registers to compare")
    return best


def raw_skew(late_group, early_group):
    """The latest late arrival of one group against the earliest early arrival of the other, with no credit."""
    late = max(late_group, key=lambda item: item[1][2])
    early = min(early_group, key=lambda item: item[1][1])
    return late[1][2] - early[1][1], late[0], early[0]


def main():
    options = arguments()
    flat = REPOSITORY / options.flat if not Path(options.flat).is_absolute() else Path(options.flat)
    out = REPOSITORY / options.out if not Path(options.out).is_absolute() else Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    lines, failures, worst, unextracted, results = [], [], {}, [], []
    tables = {}
    pin_table = []
    sources = {}

    def say(text=""):
        lines.append(text)
        print(text, flush=True)

    def judge(name, value, limit, where):
        figure = worst.setdefault(name, {"value": value, "where": where, "limit": limit, "over": 0, "count": 0})
        figure["count"] += 1
        figure["over"] += value > limit
        if value > figure["value"]:
            figure.update(value=value, where=where)
        results.append(f"clock_report: FIGURE name={name.replace(' ', '_')} where={where.replace(' at ', '@')} "
                       f"value_ps={value:.1f} limit_ps={limit:g} result={'over' if value > limit else 'met'}")
        return value > limit

    sessions = {}
    for mode in MODES:
        for corner in options.corners:
            folder = flat / f"{mode}_{corner}"
            label = f"{mode} at {corner}"
            needed = ["summary.txt", "partition_pins.tsv"]
            if mode != "scan_shift":
                needed += ["clock_pins.tsv", "partition_edges.tsv", "clock_tree.tsv"]
            missing = [name for name in needed if not (folder / name).exists()]
            if missing:
                failures.append(f"{label}: no {', '.join(missing)} in {folder}; run the flat timing first")
                continue
            print(f"clock_report: reading {label}", flush=True)
            session = Session(folder, mode)
            sessions[(mode, corner)] = session
            sources[label] = session.inputs
            if "skipped" in session.inputs:
                unextracted.append(label)

    for mode in ("fabric_locked", "line_locked"):
        for corner in options.corners:
            label = f"{mode} at {corner}"
            session = sessions.get((mode, corner))
            if session is None:
                continue
            if not session.registers:
                failures.append(f"{label}: no register has a propagated clock")
                continue
            if session.doubled:
                failures.append(f"{label}: {len(session.doubled)} registers take two clocks, "
                                f"such as {sorted(session.doubled)[0]}")
            say(f"== {label} (clock arrivals in ps from the clock port, derated early and late) ==")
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
                judge(f"insertion delay from {clock} {mode}", functional[latest][2], options.insertion_ps,
                      f"{latest} at {corner}")
            if session.macros:
                values = [entry[2] for entry in session.macros.values()]
                say(f"SRAM clock pins (not judged): {len(values)}, {min(values):.1f} to {max(values):.1f}")
            if mode != "fabric_locked":
                say()
                continue

            # Skew of every core_clk register outside the switches
            core = {name: entry for name, entry in functional.items()
                    if session.source(entry[0]) == "core_clk" and not SWITCH.match(name)}
            tree, pins = session.tree, session.register_pins
            value, late_name, early_name, common, credit = skew(core.items(), core.items(), tree, pins)
            say(f"hierarchy: {len(core)} core_clk registers, skew {value:.1f} ({late_name} late against "
                f"{early_name} early, less {credit:.1f} shared at {common}; limit {options.hierarchy_skew_ps:g}; "
                f"{raw_skew(core.items(), core.items())[0]:.1f} with no credit)")
            judge("skew across the hierarchy", value, options.hierarchy_skew_ps, corner)
            top = [entry for name, entry in core.items() if not name.startswith("u_port")]
            say(f"top registers: {len(top)}, mean {mean([middle(entry) for entry in top]):.1f}")
            say()

            # Partition tables
            say(f"{'partition':<10} {'mean':>7} {'outputs':>7} {'offset':>7} {'T1':>4} {'offset':>7} "
                f"{'launch':>6} {'capture':>7} {'mean off':>8} {'pair':>7} {'inside':>7}")
            rows = []
            for index, partition in enumerate(PARTITIONS):
                inside = {name: entry for name, entry in core.items() if name.startswith(partition + "/")}
                launch = {name: core[name] for name in session.edges[partition]["output"] if name in core}
                capture = {name: core[name] for name in session.edges[partition]["capture"] if name in core}
                egress = {name: entry for name, entry in launch.items() if EGRESS.match(name)}
                prefix = f"gen_capture[{index}].u_capture."
                stage = {name: entry for name, entry in core.items() if name.startswith(prefix)}
                if not inside or not egress or not capture or not stage:
                    failures.append(f"{label}: {partition} has no timed internal, output, capture or T1 registers")
                    continue
                if len(launch) != len(session.edges[partition]["output"]) or \
                        len(capture) != len(session.edges[partition]["capture"]):
                    failures.append(f"{label}: some registers at {partition}'s update bus take no core_clk")
                outside = sorted(set(capture) - set(stage))
                if outside:
                    say(f"{partition}: {len(outside)} capture flops outside {prefix[:-1]}, such as {outside[0]}")
                center = mean([middle(entry) for entry in inside.values()])
                farthest_output = max(egress, key=lambda name: abs(middle(egress[name]) - center))
                farthest_stage = max(stage, key=lambda name: abs(middle(stage[name]) - center))
                output_offset = abs(middle(egress[farthest_output]) - center)
                stage_offset = abs(middle(stage[farthest_stage]) - center)
                mean_offset = mean([middle(entry) for entry in launch.values()]) - \
                    mean([middle(entry) for entry in capture.values()])
                forward = skew(launch.items(), capture.items(), tree, pins)
                backward = skew(capture.items(), launch.items(), tree, pins)
                pair = max(forward, backward)
                spread = skew(inside.items(), inside.items(), tree, pins)
                spread_raw = raw_skew(inside.items(), inside.items())[0]
                where = f"{partition} at {corner}"
                over = {
                    "output": judge("output registers from the partition mean", output_offset,
                                    options.output_offset_ps, where),
                    "stage": judge("T1 flops from the partition mean", stage_offset, options.capture_offset_ps, where),
                    "pair": judge("output to capture skew", pair[0], options.hierarchy_skew_ps, where),
                    "inside": judge("skew within a partition", spread[0], options.partition_skew_ps, where),
                }
                say(f"{partition:<10} {center:>7.1f} {len(egress):>7} {output_offset:>7.1f} {len(stage):>4} "
                    f"{stage_offset:>7.1f} {len(launch):>6} {len(capture):>7} {mean_offset:>8.1f} "
                    f"{pair[0]:>7.1f} {spread[0]:>7.1f}")
                say(f"{'':<10} worst pair: {pair[1]} late against {pair[2]} early, less {pair[4]:.1f} shared at "
                    f"{pair[3]} (output late {forward[0]:.1f}, capture late {backward[0]:.1f})")
                say(f"{'':<10} skew within: {spread[1]} late against {spread[2]} early, less {spread[4]:.1f} "
                    f"shared at {spread[3]} ({spread_raw:.1f} with no credit)")
                say(f"{'':<10} farthest from the mean: {farthest_output} "
                    f"{middle(egress[farthest_output]) - center:+.1f}, {farthest_stage} "
                    f"{middle(stage[farthest_stage]) - center:+.1f}")
                rows.append({"partition": partition, "mean": center, "output": output_offset, "stage": stage_offset,
                             "mean_offset": mean_offset, "forward": forward[0], "backward": backward[0],
                             "pair": pair[0], "inside": spread[0], "over": over,
                             "counts": (len(egress), len(launch), len(capture), len(stage))})
            tables[corner] = rows
            say()

    # Top clock pins to the partition pins
    say("== partition clock pins (ps from the top clock pin, at the first cell behind the pin) ==")
    say(f"{'clock':<9} {'mode':<14} {'corner':<6} {'earliest':>8} {'latest':>8} {'spread':>7}")
    for clock, mode in PIN_MODES.items():
        for corner in options.corners:
            session = sessions.get((mode, corner))
            if session is None:
                continue
            arrivals = session.pin_arrivals(clock)
            absent = [partition for partition in PARTITIONS if partition not in arrivals]
            if absent:
                failures.append(f"{mode} at {corner}: no {clock} arrival at the pins of {', '.join(absent)}")
                continue
            lates = [entry[2] for entry in arrivals.values()]
            middles = [middle(entry) for entry in arrivals.values()]
            latest = max(arrivals, key=lambda partition: arrivals[partition][2])
            latency_over = judge(f"{clock} pin latency", max(lates), options.pin_latency_ps, f"{latest} at {corner}")
            spread_over = judge(f"{clock} pin spread", max(middles) - min(middles), options.pin_spread_ps, corner)
            say(f"{clock:<9} {mode:<14} {corner:<6} {min(lates):>8.1f} {max(lates):>8.1f} "
                f"{max(middles) - min(middles):>7.1f}")
            pin_table.append({"clock": clock, "corner": corner, "earliest": min(lates), "latest": max(lates),
                              "spread": max(middles) - min(middles), "latency_over": latency_over,
                              "spread_over": spread_over})
    say()

    say("== worst figures ==")
    for name, figure in sorted(worst.items()):
        say(f"{name}: {figure['value']:.1f} ps at {figure['where']} (limit {figure['limit']:g}; "
            f"{figure['over']} of {figure['count']} over)")
        if figure["over"]:
            failures.append(f"{name} {figure['value']:.1f} ps over {figure['limit']:g} ps at {figure['where']}")
    (out / "clock_report.txt").write_text("\n".join(lines + [""] + results) + "\n")
    print(f"clock_report: tables in {out / 'clock_report.txt'}")
    for line in results:
        print(line)

    if options.page:
        complete = all((mode, corner) in sessions for mode in MODES for corner in options.corners) and \
            all(corner in tables for corner in options.corners)
        if unextracted or not complete:
            failures.append(f"the page {options.page} was not written, since the sessions are incomplete or "
                            f"lack parasitics")
        else:
            page = REPOSITORY / options.page if not Path(options.page).is_absolute() else Path(options.page)
            page.write_text(skew_page(options, tables, pin_table))
            print(f"clock_report: page written to {options.page}")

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


def rst_table(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "   " + " ".join("=" * width for width in widths)
    text = [f".. table:: {title}", ""]
    text.append(rule)
    text.append("   " + " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    text.append(rule)
    for row in rows:
        text.append("   " + " ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    text.append(rule)
    return "\n".join(text) + "\n"


def figure(value, over):
    return f"{value:.1f} (over)" if over else f"{value:.1f}"


def paragraph(*sentences):
    return textwrap.fill(" ".join(sentences), 100, break_on_hyphens=False) + "\n"


def skew_page(options, tables, pin_table):
    limits = {"pair": options.hierarchy_skew_ps, "output": options.output_offset_ps,
              "stage": options.capture_offset_ps, "inside": options.partition_skew_ps}
    command = "python3 tests/clock_report/clock_report.py " + shlex.join(sys.argv[1:])
    text = [
        "Skew report",
        "===========",
        "",
        paragraph("In fabric-locked mode each partition's ``port_clk`` is generated from ``core_clk`` by the",
                  "partition's own clock switch, and its egress registers drive ``upd_*`` into the top's T1 capture",
                  "flops (``gen_capture[p].u_capture``) in the next core cycle. The two ends hang on different trees,",
                  "so the skew between them is measured for every partition on the routed layout. This page is the",
                  "per-partition skew report that goes with the hand-off."),
        "Measurement",
        "-----------",
        "",
        paragraph("The figures come from flat timing of both routed netlists, each read with its own parasitics, so",
                  "that every partition copy is timed in place (``make flat-timing``). Clock arrivals are read at",
                  "every register's clock pin, counted from the top's clock pin, with the 5% derates of the",
                  "constraints (early 0.95, late 1.05), at SS and at FF, and every figure is judged at both corners.",
                  "A register's mean arrival lies midway between its early and late arrival. A partition's mean is",
                  "the average of the mean arrivals of all its registers, which all take ``core_clk`` in this mode,",
                  "except the clock switch's own registers, which run on the raw source clocks."),
        rst_table("Register groups of each partition", ["Group", "Registers"], [
            ["Output registers", "egress bypass and crossing FIFO read side (``u_egress``) that drive ``upd_*``"],
            ["Launch registers", "every register that reaches ``upd_*``, the output registers included"],
            ["Capture flops", "every top register that ``upd_*`` reaches"],
            ["T1 flops", "every register of that partition's ``gen_capture[p].u_capture``"],
        ]),
        paragraph("The launch registers also contain the switch control and the reset and status synchronizers",
                  "that gate ``upd_valid``. Skew is taken as the late arrival of one register against the early",
                  "arrival of the other, so the derates count, less the pessimism on the clock path that the two",
                  "share (the late less the early arrival at their last common pin), which the timer also removes",
                  "from every path's slack. The worst pair is the larger of two cases: a launch register late",
                  "against a capture flop early (setup side), and a capture flop late against a launch register",
                  "early (hold side)."),
        rst_table("Figures and limits", ["Figure", "Definition", "Limit (ps)"], [
            ["Worst pair", "the larger of launch late and capture late", f"{options.hierarchy_skew_ps:g}"],
            ["Launch late", "launch register late against capture flop early, less their shared pessimism",
             f"{options.hierarchy_skew_ps:g}"],
            ["Capture late", "capture flop late against launch register early, less their shared pessimism",
             f"{options.hierarchy_skew_ps:g}"],
            ["Mean offset", "mean of the launch registers less mean of the capture flops", "none"],
            ["Output offset", "largest distance of an output register from the partition's mean",
             f"{options.output_offset_ps:g}"],
            ["T1 offset", "largest distance of a T1 flop from the partition's mean", f"{options.capture_offset_ps:g}"],
            ["Partition skew", "the partition's registers, one late against another early, less their shared pessimism",
             f"{options.partition_skew_ps:g}"],
            ["Pin latency", "late arrival at the first cell behind each partition clock pin",
             f"{options.pin_latency_ps:g}"],
            ["Pin spread", "spread of the mean arrivals at the eight partition pins of one clock",
             f"{options.pin_spread_ps:g}"],
        ]),
        paragraph("The pin figures read ``core_clk`` in fabric-locked mode, ``tm_clk`` in line-locked mode and",
                  "``scan_clk`` in scan shift, at the clock buffer behind each pin, so they include the partition's",
                  "short wire from its pin."),
        "Results",
        "-------",
        "",
        paragraph(f"The figures below come from the {options.run}. A figure marked (over) exceeds its limit."),
    ]
    summary = []
    for key, name in (("pair", "Worst pair"), ("output", "Output offset"), ("stage", "T1 offset"),
                      ("inside", "Partition skew")):
        entries = [(row[key], row["partition"], corner, row["over"][key])
                   for corner, rows in tables.items() for row in rows]
        value, partition, corner, _ = max(entries)
        summary.append([name, f"{value:.1f}", f"{partition} at {corner}", f"{limits[key]:g}",
                        f"{sum(entry[3] for entry in entries)} of {len(entries)}"])
    for clock in PIN_MODES:
        entries = [entry for entry in pin_table if entry["clock"] == clock]
        if not entries:
            continue
        latest = max(entries, key=lambda entry: entry["latest"])
        widest = max(entries, key=lambda entry: entry["spread"])
        summary.append([f"``{clock}`` pin latency", f"{latest['latest']:.1f}", latest["corner"],
                        f"{options.pin_latency_ps:g}", f"{sum(entry['latency_over'] for entry in entries)} of "
                        f"{len(entries)}"])
        summary.append([f"``{clock}`` pin spread", f"{widest['spread']:.1f}", widest["corner"],
                        f"{options.pin_spread_ps:g}", f"{sum(entry['spread_over'] for entry in entries)} of "
                        f"{len(entries)}"])
    text.append(rst_table("Worst figures", ["Figure", "Worst (ps)", "Where", "Limit (ps)", "Over"], summary))
    for corner, rows in tables.items():
        body = []
        for row in rows:
            body.append([row["partition"], f"{row['mean']:.1f}", figure(row["output"], row["over"]["output"]),
                         figure(row["stage"], row["over"]["stage"]), f"{row['mean_offset']:.1f}",
                         f"{row['forward']:.1f}", f"{row['backward']:.1f}", figure(row["pair"], row["over"]["pair"]),
                         figure(row["inside"], row["over"]["inside"])])
        text.append(rst_table(f"Fabric-locked mode at {corner} (ps)",
                              ["Partition", "Mean", "Output offset", "T1 offset", "Mean offset", "Launch late",
                               "Capture late", "Worst pair", "Partition skew"], body))
    counts = {row["counts"] for rows in tables.values() for row in rows}
    if len(counts) == 1:
        egress, launch, capture, stage = counts.pop()
        text.append(paragraph(f"Each partition has {egress} output registers, {launch} launch registers,",
                              f"{capture} capture flops and {stage} T1 flops."))
    pins = [[f"``{entry['clock']}``", entry["corner"], f"{entry['earliest']:.1f}",
             figure(entry["latest"], entry["latency_over"]), figure(entry["spread"], entry["spread_over"])]
            for entry in pin_table]
    text.append(rst_table("Top clock pin to the partition clock pins (ps)",
                          ["Clock", "Corner", "Shortest latency", "Longest latency", "Spread"], pins))
    text += [
        "Regenerating this page",
        "----------------------",
        "",
        paragraph("This page is generated by ``tests/clock_report/clock_report.py`` from the flat timing",
                  "sessions, and is written again on every run that names it. You regenerate it from the",
                  "repository's root with:"),
        "::",
        "",
        "   make flat-timing",
        f"   {command}",
        "",
        paragraph("The script exits nonzero when any figure is over its limit, and writes the page all the same."),
    ]
    return "\n".join(text)


if __name__ == "__main__":
    sys.exit(main())
