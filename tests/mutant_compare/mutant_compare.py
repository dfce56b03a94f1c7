#!/usr/bin/env python3
# Mutant comparison at the ports of a level

import argparse
import difflib
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
HERE = os.path.join(ROOT, "tests", "mutant_compare")

# Design description and shadow of each level
LEVELS = {
    "csa_top": ("design.json", "mutant_shadow.sv"),
    "csa_port": (os.path.join("designs", "csa_port.json"), "mutant_port_shadow.sv"),
}

VERILATOR_FLAGS = [
    "--binary", "--timing", "--timescale", "1ns/1ps",
    "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
    "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
    "--x-initial", "unique", "--x-assign", "unique",
]


def say(text):
    print(f"mutant_compare: {text}", flush=True)


def read_table(path):
    mutants = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            fields = [field.strip() for field in line.split("|")]
            if len(fields) != 6 or not fields[2].isdigit():
                raise SystemExit(f"{path}:{number}: expected name | file | line | text | replacement | instance")
            name, source, line_number, text, replacement, instance = fields
            mutants.append({"name": name, "source": source, "line": int(line_number),
                            "text": text, "replacement": replacement, "instance": instance})
    return mutants


# Copy one RTL file with its single change, and show the change
def make_mutant(mutant, folder):
    source = os.path.join(ROOT, mutant["source"])
    with open(source) as handle:
        original = handle.read().splitlines(keepends=True)
    index = mutant["line"] - 1
    if index >= len(original) or original[index].count(mutant["text"]) != 1:
        raise RuntimeError(f"{mutant['source']}:{mutant['line']} does not hold '{mutant['text']}' exactly once")
    changed = list(original)
    changed[index] = original[index].replace(mutant["text"], mutant["replacement"])
    os.makedirs(folder, exist_ok=True)
    copy = os.path.join(folder, os.path.basename(source))
    with open(copy, "w") as handle:
        handle.writelines(changed)
    if changed == original:
        say(f"{mutant['name']}: the copy has no change")
    for line in difflib.unified_diff(original, changed, mutant["source"], copy, n=0):
        say("  " + line.rstrip("\n"))
    return copy


# Give every design module of the copy a prefix, so that both designs link side by side.
# Only the named instance gets the changed module: each module on its path is copied
# once more under the prefix mutated_, with the next instance on the path swapped.
def rename_design(design, mutant, mutant_copy, folder):
    modules = {}
    for path in design["files"]:
        with open(os.path.join(ROOT, path)) as handle:
            text = handle.read()
        names = re.findall(r"^\s*module\s+(\w+)", text, flags=re.M)
        if len(names) == 1:
            modules[names[0]] = (path, text)
        elif names:
            raise RuntimeError(f"{path} holds more than one module")
    pattern = re.compile(r"\b(" + "|".join(sorted(modules, key=len, reverse=True)) + r")\b")

    with open(mutant_copy) as handle:
        changed_text = handle.read()
    changed_module = re.findall(r"^\s*module\s+(\w+)", changed_text, flags=re.M)[0]
    texts = {name: pattern.sub(r"mutant_\1", text) for name, (path, text) in modules.items()}
    changed_text = pattern.sub(r"mutant_\1", changed_text)

    if mutant["instance"] == "*":
        texts[changed_module] = changed_text
        extra = []
    else:
        # Walk the instance path from the top, copying each module on it
        extra = []
        parent = design["top"]
        parent_text = texts[parent]
        steps = mutant["instance"].split(".")
        for depth, instance in enumerate(steps):
            found = re.search(r"\bmutant_(\w+)(\s+(?:#\s*\([^;]*?\)\s*)?)" + re.escape(instance) + r"\s*\(",
                              parent_text)
            if not found:
                raise RuntimeError(f"no instance {instance} in {parent}")
            child = found.group(1)
            parent_text = (parent_text[:found.start()] + f"mutated_{child}{found.group(2)}{instance} ("
                           + parent_text[found.end():])
            if depth == 0:
                texts[parent] = parent_text
            else:
                extra.append(parent_text)
            parent = child
            parent_text = changed_text if depth == len(steps) - 1 else texts[child]
            parent_text = re.sub(r"^(\s*module\s+)mutant_" + child + r"\b", r"\1mutated_" + child,
                                 parent_text, count=1, flags=re.M)
        if parent != changed_module:
            raise RuntimeError(f"{mutant['instance']} is an instance of {parent}, not of {changed_module}")
        extra.append(parent_text)

    output = os.path.join(folder, "mutant_design.sv")
    with open(output, "w") as handle:
        for name, (path, _) in modules.items():
            handle.write(f"// {path}\n{texts[name]}\n")
        for text in extra:
            handle.write(text + "\n")
    return output


def build(design, shadow, copy_file, folder, jobs, log):
    bench = design["bench"]
    files = ([os.path.join(HERE, "cells.sv"), os.path.join(ROOT, "tb", "models", "fakeregfile_128x64.v")]
             + [os.path.join(ROOT, path) for path in design["files"]]
             + [copy_file, os.path.join(HERE, shadow)]
             + [os.path.join(ROOT, path) for path in bench["files"]])
    includes = [f"-I{os.path.join(ROOT, path)}" for path in bench.get("inc", []) + design.get("inc", [])]
    command = (["verilator"] + VERILATOR_FLAGS + includes
               + ["-I" + os.path.join(ROOT, "rtl"), "--top-module", bench["top"],
                  "--Mdir", os.path.join(folder, "obj"), "-o", "bench", "-j", str(jobs),
                  "--build-jobs", str(jobs), "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1"] + files)
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    return result.returncode == 0 and os.path.exists(os.path.join(folder, "obj", "bench"))


# Run one bench test with both designs, and read what the shadow saw
def run_test(binary, plusargs, period_ns, log, timeout):
    command = ([binary, "+verilator+seed+1", "+verilator+rand+reset+1"]
               + plusargs.split() + [f"+period_ns={period_ns}"])
    start = time.time()
    with open(log, "w") as handle:
        try:
            subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            pass
    seconds = time.time() - start
    with open(log) as handle:
        lines = handle.read().splitlines()
    outcome = {"seconds": seconds, "diffs": [], "counts": {}, "cycles": None,
               "bench_pass": False, "bench_fail": False, "last_step": {}, "sequences": [], "sequence_lines": 0}
    step = "start of run"
    for line in lines:
        if line.startswith("["):
            step = line
        if line.startswith("MUTANT DIFF "):
            outcome["diffs"].append(line[len("MUTANT DIFF "):])
            outcome["last_step"][line] = step
        match = re.match(r"MUTANT COUNT (\S+) (\d+) of (\d+) samples differ, (\d+) in valid cycles", line)
        if match:
            outcome["counts"][match.group(1)] = (int(match.group(2)), int(match.group(4)))
        if line.startswith("MUTANT SEQUENCE "):
            outcome["sequence_lines"] += 1
            if " differs: " in line:
                outcome["sequences"].append(line[len("MUTANT SEQUENCE "):])
        match = re.match(r"MUTANT CYCLES (\d+)", line)
        if match:
            outcome["cycles"] = int(match.group(1))
        if line.strip() == "BENCH PASS":
            outcome["bench_pass"] = True
        if line.startswith("BENCH FAIL"):
            outcome["bench_fail"] = True
    return outcome


def compare_mutant(mutant, design, shadow, tests, period_ns, build_root, jobs, timeout):
    name = mutant["name"]
    folder = os.path.join(build_root, name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)

    # Make the copy with its one change
    say(f"{name}: {mutant['source']}:{mutant['line']}: '{mutant['text']}' becomes '{mutant['replacement']}'"
        f" in {mutant['instance'] if mutant['instance'] != '*' else 'every instance'}")
    try:
        copy = make_mutant(mutant, os.path.join(folder, "rtl"))
    except RuntimeError as error:
        return False, f"COMPARE FAIL {name}: {error}"
    try:
        copy_file = rename_design(design, mutant, copy, folder)
    except RuntimeError as error:
        return False, f"COMPARE FAIL {name}: {error}"

    # Build the bench with the design and the renamed mutant side by side
    say(f"{name}: building in {folder}")
    start = time.time()
    if not build(design, shadow, copy_file, folder, jobs, os.path.join(folder, "build.log")):
        return False, f"COMPARE FAIL {name}: the build failed, see {folder}/build.log"
    say(f"{name}: built in {time.time() - start:.0f} s")

    # Run every test
    differing = {}
    cycles = 0
    broken = []
    for plusargs in tests:
        label = ",".join(arg.lstrip("+") for arg in plusargs.split())
        log = os.path.join(folder, f"run.{label}.log")
        outcome = run_test(os.path.join(folder, "obj", "bench"), plusargs, period_ns, log, timeout)
        if outcome["cycles"] is None or not outcome["bench_pass"] or outcome["bench_fail"]:
            broken.append(label)
            say(f"{name}: {label}: the run did not end with BENCH PASS and the shadow's counts, see {log}")
            continue
        cycles += outcome["cycles"]
        ports = [port for port, (count, _) in outcome["counts"].items() if count > 0]
        if not ports:
            say(f"{name}: {label}: no port differs in {outcome['cycles']} core cycles ({outcome['seconds']:.1f} s)")
            continue
        say(f"{name}: {label}: {len(ports)} ports differ ({outcome['seconds']:.1f} s)")
        for line in outcome["diffs"]:
            step = outcome["last_step"]["MUTANT DIFF " + line]
            say(f"{name}: {label}:   {line}")
            say(f"{name}: {label}:     bench step before it: {step}")
        for line in outcome["sequences"]:
            say(f"{name}: {label}:   transfers: {line}")
        if outcome["sequence_lines"] and not outcome["sequences"] and any(port.endswith(("tm_credit", "upd_valid", "upd_voq", "upd_delta")) for port in ports):
            say(f"{name}: {label}:   transfers: every update and credit crosses in the same order, at other cycles")
        for port in ports:
            count, valid = outcome["counts"][port]
            say(f"{name}: {label}:   {port}: {count} samples differ, {valid} of them in valid cycles")
            totals = differing.setdefault(port, {"runs": [], "valid": 0})
            totals["runs"].append(label)
            totals["valid"] += valid

    if broken:
        return False, f"COMPARE FAIL {name}: runs {', '.join(broken)} did not complete"
    if differing:
        ports = "; ".join(f"{port} in {', '.join(totals['runs'])} ({totals['valid']} samples in valid cycles)"
                          for port, totals in differing.items())
        return False, f"COMPARE FAIL {name}: ports differ: {ports}"
    return True, f"COMPARE PASS {name}: no output port differs in {len(tests)} runs, {cycles} core cycles"


def main():
    parser = argparse.ArgumentParser(description="Compare a level with mutants of its RTL at every output port")
    parser.add_argument("table", help="mutant table: name | file | line | text | replacement | instance")
    parser.add_argument("--top", choices=sorted(LEVELS), default="csa_top",
                        help="level whose ports are compared; instance paths start below it")
    parser.add_argument("--only", default="", help="mutant names, with commas between them")
    parser.add_argument("--tests", default="", help="bench runs by plusargs, with commas between them")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "mutant_compare"))
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    description, shadow = LEVELS[args.top]
    with open(os.path.join(ROOT, description)) as handle:
        design = json.load(handle)
    say(f"comparing at the ports of {design['top']}, bench runs from {description}")
    tests = design["bench"]["plusargs"]
    if args.tests:
        tests = [test for test in tests if test in args.tests.split(",")]
    period_ns = design["clocks"][0]["period_ns"]

    mutants = read_table(args.table)
    if args.only:
        mutants = [mutant for mutant in mutants if mutant["name"] in args.only.split(",")]
    if not mutants or not tests:
        print("COMPARE FAIL: no mutant or no test selected")
        return 1

    verdicts = []
    for mutant in mutants:
        passed, line = compare_mutant(mutant, design, shadow, tests, period_ns, args.build, args.jobs, args.timeout)
        say(line)
        verdicts.append((passed, line))

    # Repeat the verdicts at the end, one line per mutant
    for passed, line in verdicts:
        print(line)
    return 0 if all(passed for passed, _ in verdicts) else 1


if __name__ == "__main__":
    sys.exit(main())
