#!/usr/bin/env python3
"""Read every hand-off view back with the tool that consumes it."""

import argparse
import concurrent.futures
import filecmp
import os
import re
import subprocess
import sys
import time
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[2]
LEVELS = ["csa_port", "csa_top"]
CORNERS = ["SS", "TT", "FF"]
MODES = ["fabric_locked", "line_locked", "scan_shift"]
VTS = ["R", "L", "SL"]
GROUPS = ["INVBUF", "SIMPLE", "AO", "OA", "SEQ"]
ERROR_LINE = re.compile(r"^(\[ERROR|Error|ERROR)")
# A SPEF whose net or pin names miss the netlist reads with warnings only
SPEF_WARNING = re.compile(r"^Warning.*\.spef")


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", default="build/handoff", help="hand-off folder")
    parser.add_argument("--jobs", type=int, default=2, help="tool sessions at once (at most 3)")
    parser.add_argument("--work", default="build/handoff_check", help="scripts and logs of the sessions")
    return parser.parse_args()


def say(text):
    print(f"handoff_check: {text}", flush=True)


def kit():
    return Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"


def kit_liberty(corner):
    files = []
    for vt in VTS:
        for group in GROUPS:
            found = sorted((kit() / "lib/NLDM").glob(f"asap7sc7p5t_{group}_{vt}VT_{corner}_nldm_2*.lib*"))
            if not found:
                raise FileNotFoundError(f"no {group} Liberty for {vt}VT at {corner} in the kit")
            files.append(found[0])
    return files


def sourced_files(sdc):
    return [Path(line.split()[1]) for line in sdc.read_text().splitlines() if line.startswith("source ")]


def expected_files(folder):
    files = [folder / "csa_top.gds"]
    for level in LEVELS:
        files += [folder / f"{level}.lef", folder / f"{level}.v"]
        files += [folder / f"{level}_{corner}.lib" for corner in CORNERS]
        files += [folder / f"{level}_{corner}.spef" for corner in CORNERS]
        files += [folder / "constraints" / level / f"{mode}.sdc" for mode in MODES]
    return files


def check_files(folder):
    failures = []
    for path in expected_files(folder):
        if not path.is_file():
            failures.append(f"missing {path}")
        elif path.stat().st_size == 0:
            failures.append(f"empty {path}")
    for level in LEVELS:
        for corner in CORNERS:
            spef = folder / f"{level}_{corner}.spef"
            if spef.is_file() and spef.stat().st_size > 0:
                with open(spef, errors="replace") as header:
                    design = next((line.split('"')[1] for line in header if line.startswith("*DESIGN")), None)
                if design != level:
                    failures.append(f"{spef} is the SPEF of {design}")
        for mode in MODES:
            sdc = folder / "constraints" / level / f"{mode}.sdc"
            if not sdc.is_file():
                continue
            # Compare each constraint file with the repository's, since a file cut at a line end still reads
            original = REPOSITORY / "constraints" / level / f"{mode}.sdc"
            if not filecmp.cmp(sdc, original, shallow=False):
                failures.append(f"{sdc} differs from {original.relative_to(REPOSITORY)}")
            for source in sourced_files(sdc):
                copy = folder / "constraints" / source.name
                if not copy.is_file() or copy.stat().st_size == 0:
                    failures.append(f"missing or empty {copy}, which {sdc.name} of {level} sources")
                elif source.is_file() and not filecmp.cmp(copy, source, shallow=False):
                    failures.append(f"{copy} differs from {source}")
    return failures


def run_tool(name, command, script, suffix, work):
    """Run one session, whose script prints CHECK lines and ends with SESSION DONE."""
    script_path = work / f"{name}.{suffix}"
    log_path = work / f"{name}.log"
    script_path.write_text(script)
    say(f"{name}: started")
    start = time.time()
    with open(log_path, "w") as log:
        process = subprocess.run(command + [str(script_path)], cwd=REPOSITORY, stdout=log, stderr=subprocess.STDOUT)
    lines = log_path.read_text(errors="replace").splitlines()
    errors = [line for line in lines if ERROR_LINE.match(line)]
    failures = [f"{name}: {line}" for line in errors[:5]]
    if len(errors) > 5:
        failures.append(f"{name}: {len(errors) - 5} more error lines in {log_path}")
    spef_warnings = [line for line in lines if SPEF_WARNING.match(line)]
    if spef_warnings:
        failures.append(f"{name}: {len(spef_warnings)} SPEF lines name what the netlist lacks, first: {spef_warnings[0]}")
    failures += [f"{name}: {line[11:]}" for line in lines if line.startswith("CHECK FAIL")]
    if process.returncode != 0:
        failures.append(f"{name}: exit {process.returncode}")
    if "SESSION DONE" not in lines:
        failures.append(f"{name}: the session did not reach its end, log {log_path}")
    for line in lines:
        if line.startswith("CHECK "):
            say(f"{name}: {line[6:]}")
    say(f"{name}: {'FAIL' if failures else 'ok'} in {time.time() - start:.0f} s")
    return failures


# Shared Tcl of the sessions
# An error in a step becomes a CHECK FAIL line, and the session goes on.
TCL_HELPERS = r"""
proc step {text script} {
  if {[catch {uplevel #0 $script} result]} {
    puts "CHECK FAIL $text: [string map {\n { }} $result]"
    return 0
  }
  puts "CHECK $text"
  return 1
}
proc expect {text condition} {
  if {![uplevel #0 [list expr $condition]]} {
    puts "CHECK FAIL $text"
  }
}
"""


def lef_session(folder):
    tech = kit() / "lef/asap7_tech_1x_201209.lef"
    script = TCL_HELPERS + f"""
step "read {tech.name}" {{read_lef {tech}}}
foreach level {{{' '.join(LEVELS)}}} {{
  set file {folder.resolve()}/$level.lef
  step "read $level.lef" [list read_lef -library $file]
  set master [[ord::get_db] findMaster $level]
  if {{$master eq "NULL"}} {{
    puts "CHECK FAIL $level.lef holds no macro $level"
    continue
  }}
  set pins [lmap term [$master getMTerms] {{$term getName}}]
  set size [format "%.3f x %.3f um" [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
  puts "CHECK $level.lef: macro $level, $size, [llength $pins] pins"
  expect "$level.lef has VDD and VSS pins" {{"VDD" in $pins && "VSS" in $pins}}
  expect "$level.lef is a block" {{[$master getType] eq "BLOCK"}}
}}
puts "SESSION DONE"
"""
    return "lef", ["openroad", "-exit", "-no_init", "-threads", "1"], script, "tcl"


def gds_session(folder):
    lef = folder / "csa_top.lef"
    code = f"""
import re, sys
import klayout.db as db
layout = db.Layout()
try:
    layout.read({str((folder / "csa_top.gds").resolve())!r})
except Exception as error:
    print("CHECK FAIL csa_top.gds does not read:", str(error).splitlines()[0])
    print("SESSION DONE")
    sys.exit(0)
tops = [cell.name for cell in layout.top_cells()]
print("CHECK csa_top.gds: top cells", " ".join(tops))
if tops != ["csa_top"]:
    print("CHECK FAIL csa_top.gds has top cells", tops, "instead of csa_top alone")
else:
    top = layout.cell("csa_top")
    counts = {{}}
    for instance in top.each_inst():
        counts[instance.cell.name] = counts.get(instance.cell.name, 0) + 1
    box = top.dbbox()
    print("CHECK csa_top.gds: %.3f x %.3f um, %d csa_port, %d fakeregfile_128x64" % (box.width(), box.height(),
          counts.get("csa_port", 0), counts.get("fakeregfile_128x64", 0)))
    if counts.get("csa_port", 0) != 8:
        print("CHECK FAIL csa_top.gds places", counts.get("csa_port", 0), "csa_port instead of 8")
    partition = layout.cell("csa_port")
    if partition is None or partition.child_cells() == 0:
        print("CHECK FAIL csa_top.gds holds no layout of csa_port")
    size = re.search(r"SIZE\\s+(\\S+)\\s+BY\\s+(\\S+)", open({str(lef.resolve())!r}).read())
    if size and (abs(box.width() - float(size[1])) > 0.001 or abs(box.height() - float(size[2])) > 0.001):
        print("CHECK FAIL csa_top.gds spans %.3f x %.3f um, the LEF %s x %s" % (box.width(), box.height(), size[1], size[2]))
print("SESSION DONE")
"""
    return "gds", [os.environ.get("PYTHON_EXE", sys.executable)], code, "py"


def read_libraries(level, corner, folder):
    lines = [f"step \"read the kit's {corner} Liberty\" {{"]
    lines += [f"  read_liberty {path}" for path in kit_liberty(corner)]
    lines.append("}")
    if level == "csa_top":
        lines.append(f"step \"read fakeregfile_128x64.lib\" {{read_liberty {kit() / 'lib/NLDM/fakeregfile_128x64.lib'}}}")
        lines.append(f"step \"read csa_port_{corner}.lib\" {{read_liberty {folder.resolve()}/csa_port_{corner}.lib}}")
    return "\n".join(lines) + "\n"


def read_netlist(level, folder):
    return f"""
step "read {level}.v" {{read_verilog {folder.resolve()}/{level}.v}}
if {{![step "link {level}" {{link_design {level}}}]}} {{
  puts "SESSION DONE"
  exit
}}
set design [get_name [sta::top_instance]]
expect "link_design found {level}, not $design" {{"$design" eq "{level}"}}
puts "CHECK linked $design: [llength [get_cells *]] instances, [llength [get_ports *]] ports"
"""


def corner_session(level, corner, folder):
    script = TCL_HELPERS + read_libraries(level, corner, folder)
    script += f"""
step "read {level}_{corner}.lib" {{read_liberty {folder.resolve()}/{level}_{corner}.lib}}
set cell [get_lib_cells -quiet {level}_{corner}/{level}]
expect "{level}_{corner}.lib holds a cell {level}" {{[llength $cell] == 1}}
"""
    script += read_netlist(level, folder)
    if level == "csa_top":
        script += """
set partitions [get_cells -quiet -filter "ref_name == csa_port" *]
expect "the eight partitions link to csa_port" {[llength $partitions] == 8}
"""
    script += f"""
# Compare the view's pins with the netlist's ports, each bus by its name and its bits
if {{[llength $cell] == 1}} {{
  set lib_pins {{}}
  foreach pin [get_lib_pins -quiet {level}_{corner}/{level}/*] {{
    if {{[get_name $pin] ni {{VDD VSS}}}} {{
      lappend lib_pins [get_name $pin]
    }}
  }}
  set ports {{}}
  foreach port [get_ports *] {{
    lappend ports [get_name $port] [regsub {{\\[\\d+\\]$}} [get_name $port] {{}}]
  }}
  set ports [lsort -unique $ports]
  set lib_pins [lsort -unique $lib_pins]
  puts "CHECK {level}_{corner}.lib: cell {level} with [llength $lib_pins] pins and buses"
  expect "{level}_{corner}.lib has [llength $lib_pins] pins and buses, the netlist [llength $ports]" {{$lib_pins eq $ports}}
}}
step "read {level}_{corner}.spef" {{read_spef {folder.resolve()}/{level}_{corner}.spef}}
puts "SESSION DONE"
"""
    return f"{level}_{corner}", ["sta", "-no_splash", "-threads", "1", "-exit"], script, "tcl"


def mode_session(level, mode, folder):
    sdc = folder.resolve() / "constraints" / level / f"{mode}.sdc"
    script = TCL_HELPERS + read_libraries(level, "SS", folder) + read_netlist(level, folder)
    script += f"""
# Source each file that the SDC sources from the hand-off's copy
rename source source_original
proc source {{args}} {{
  lset args end {folder.resolve()}/constraints/[file tail [lindex $args end]]
  uplevel 1 [list source_original {{*}}$args]
}}
set ::clock_tree_built 1
step "read {level}/{mode}.sdc" {{read_sdc {sdc}}}
rename source {{}}
rename source_original source
puts "CHECK {level}/{mode}.sdc: [llength [all_clocks]] clocks: [lsort [lmap clock [all_clocks] {{get_name $clock}}]]"
expect "{level}/{mode}.sdc defines clocks" {{[llength [all_clocks]] > 0}}
puts "SESSION DONE"
"""
    return f"{level}_{mode}", ["sta", "-no_splash", "-threads", "1", "-exit"], script, "tcl"


def main():
    options = arguments()
    os.chdir(REPOSITORY)
    folder = Path(options.dir)
    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    start = time.time()

    say(f"checking {folder}")
    failures = check_files(folder)
    for failure in failures:
        say(f"FAIL {failure}")
    say(f"files: {len(expected_files(folder))} expected, {len(failures)} problems")

    sessions = [lef_session(folder), gds_session(folder)]
    sessions += [corner_session(level, corner, folder) for level in LEVELS for corner in CORNERS]
    sessions += [mode_session(level, mode, folder) for level in LEVELS for mode in MODES]
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, min(options.jobs, 3))) as pool:
        results = pool.map(lambda session: run_tool(*session, work), sessions)
        for result in results:
            failures += result

    for failure in failures:
        say(f"FAIL {failure}")
    verdict = "FAIL" if failures else "PASS"
    say(f"{len(sessions)} sessions, {len(failures)} failures, {time.time() - start:.0f} s")
    print(f"HANDOFF CHECK {verdict}", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
