#!/usr/bin/env python3
"""Usage, from the project's root:

    python3 scripts/check_targets.py --partition build/tracker/place/act_tracker.odb
    python3 scripts/check_targets.py --partition build/tracker/place/act_tracker.odb --top build/top/place/act_top.odb
"""

import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys

UTILIZATION = 54.0
# the outline is fixed from the synthesized area, and placement repair adds and removes buffers after it
UTILIZATION_TOLERANCE = 2.0
SLVT_SHARE_MAX = 28.0
MACRO_SLACK_MIN_PS = 50.0
MODES = ["func", "mbist"]
MACRO = "fakeregfile_128x64"
PARTITION = "act_tracker"
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
TIMEOUT = 1800

problems = []


def check(condition, message):
    print(f"{'ok  ' if condition else 'MISS'} {message}")
    if not condition:
        problems.append(message)


def fail(message):
    print(f"check_targets: FAIL: {message}")
    sys.exit(1)


def run(command, label):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        fail(f"{label} ran past {TIMEOUT} s")
    if result.returncode != 0:
        print(result.stdout[-3000:], result.stderr[-3000:])
        fail(f"{label} exited with {result.returncode}")
    return result.stdout


# cell counts and areas, run inside openroad -python

def database_figures(database, output):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    core = block.getCoreArea()
    figures = {"design": block.getName(), "core_area": core.dx() * core.dy(), "cells": 0, "slvt": 0,
               "physical": 0, "cell_area": 0, "macro_area": 0, "partition_area": 0, "partitions": 0,
               "macros": 0, "flavours": {}}
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        area = master.getWidth() * master.getHeight()
        if name == PARTITION:
            figures["partitions"] += 1
            figures["partition_area"] += area
        elif master.isBlock():
            figures["macros"] += 1
            figures["macro_area"] += area
        elif name.startswith(PHYSICAL_ONLY):
            figures["physical"] += 1
            if name.startswith("TAPCELL"):
                figures["cell_area"] += area
        else:
            figures["cells"] += 1
            figures["cell_area"] += area
            flavour = re.search(r"_ASAP7_75t_(\w+)$", name)
            flavour = flavour.group(1) if flavour else "other"
            figures["flavours"][flavour] = figures["flavours"].get(flavour, 0) + 1
    figures["slvt"] = figures["flavours"].get("SL", 0)
    with open(output, "w") as handle:
        json.dump(figures, handle)


def figures_of(database, work, label):
    output = os.path.join(work, f"{label}_cells.json")
    if os.path.exists(output):
        os.remove(output)
    run(["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__), "--figures", database, output],
        f"openroad on {database}")
    if not os.path.exists(output):
        fail(f"no cell figures from {database}")
    return json.load(open(output))


# macro paths

TIMING_SCRIPT = """
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach lib {%(libs)s} {
  read_liberty $lib
}
read_db %(database)s
read_sdc %(sdc)s
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
%(parasitics)s

proc worst {args} {
  set paths [find_timing_paths -path_delay max {*}$args]
  if {[llength $paths] == 0} { return none }
  return [format %%.1f [get_property [lindex $paths 0] slack]]
}

set macros [get_cells -hierarchical -filter "ref_name == %(macro)s" *]
puts "MACROS [llength $macros]"
foreach macro $macros {
  set name [get_full_name $macro]
  set inputs [get_pins -of_objects $macro -filter "direction == input && name !~ *clk*"]
  set outputs [get_pins -of_objects $macro -filter "direction == output"]
  puts "MACRO $name in [worst -to $inputs] out [worst -through $outputs]"
}
"""


# The kit's clock gates carry a when condition on their clock arcs, under which OpenSTA passes no edge
# through a gate whose enable the mbist mode holds high, and the register files behind them read as
# untimed. The check times with a run-time copy of the sequential Liberty without it, as the ECO stage does.
GATE_CONDITION = 'when : "(ENA) + (!ENA * SE)";'


def without_gate_condition(library, work):
    text = open(library).read()
    if library.endswith("_LVT_SS_nldm_220123.lib") and GATE_CONDITION not in text:
        fail(f"{library} no longer holds the clock gate's condition")
    copy = os.path.join(work, os.path.basename(library))
    with open(copy, "w") as handle:
        handle.write("\n".join(line for line in text.split("\n") if GATE_CONDITION not in line))
    return copy


def macro_slack(level, database, partition_view, spef, work, constraints, threads):
    libraries = sorted(glob.glob(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*")))
    libraries = [library for library in libraries if re.search(r"_(LVT|RVT|SLVT)_SS_", library)]
    libraries = [without_gate_condition(library, work) if "_SEQ_" in library else library for library in libraries]
    libraries.append(os.path.join(os.environ["FLOW_HOME"], f"platforms/asap7/lib/NLDM/{MACRO}.lib"))
    if level == "top":
        if not partition_view or not os.path.exists(partition_view):
            fail(f"the top's macro paths need the partition's slow view, {partition_view} is missing")
        libraries.append(partition_view)
    if spef:
        parasitics = f"read_spef {spef}"
        source = "extracted parasitics"
    else:
        parasitics = "estimate_parasitics -placement"
        source = "placement parasitics, so the figures are estimates"
    for mode in MODES:
        sdc = os.path.join(constraints, f"act_{'tracker' if level == 'partition' else 'top'}_{mode}.sdc")
        if not os.path.exists(sdc):
            fail(f"no constraints {sdc}")
        script = os.path.join(work, f"{level}_{mode}_macros.tcl")
        with open(script, "w") as handle:
            handle.write(TIMING_SCRIPT % {"libs": " ".join(libraries), "database": os.path.abspath(database),
                                          "sdc": sdc, "parasitics": parasitics, "macro": MACRO})
        output = run(["openroad", "-no_splash", "-exit", "-threads", str(threads), script], f"macro timing of {level} in {mode}")
        with open(os.path.join(work, f"{level}_{mode}_macros.log"), "w") as handle:
            handle.write(output)
        count = re.search(r"^MACROS ([0-9]+)$", output, re.M)
        rows = re.findall(r"^MACRO (\S+) in (\S+) out (\S+)$", output, re.M)
        if not count or int(count.group(1)) == 0 or len(rows) != int(count.group(1)):
            fail(f"{level} {mode}: no macro timing in the report")
        print(f"{level} {mode}: slow corner (SS), {source}")
        for name, into, out in rows:
            for direction, slack in (("into", into), ("out of", out)):
                if slack == "none":
                    check(False, f"{level} {mode}: no timed path {direction} {name}")
                else:
                    check(float(slack) >= MACRO_SLACK_MIN_PS,
                          f"{level} {mode}: {float(slack):.1f} ps setup slack {direction} {name} (at least {MACRO_SLACK_MIN_PS:.0f})")


def main():
    if len(sys.argv) > 1 and sys.argv[1] == "--figures":
        database_figures(sys.argv[2], sys.argv[3])
        return

    parser = argparse.ArgumentParser(description="targets that the sign-off command does not measure")
    parser.add_argument("--partition", required=True, help="placed or routed database of act_tracker")
    parser.add_argument("--top", help="placed or routed database of act_top")
    parser.add_argument("--partition-view", default="build/tracker/views/act_tracker_SS.lib")
    parser.add_argument("--partition-spef", help="extracted parasitics of the partition, in place of estimates")
    parser.add_argument("--top-spef", help="extracted parasitics of the top, in place of estimates")
    parser.add_argument("--constraints", default="constraints", help="folder of the mode constraints")
    parser.add_argument("--utilization-tolerance", type=float, default=UTILIZATION_TOLERANCE)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--work", default="build/checks/targets")
    options = parser.parse_args()

    if shutil.which("openroad") is None:
        fail("openroad is not on the path")
    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set")
    os.makedirs(options.work, exist_ok=True)
    for path in [options.partition] + ([options.top] if options.top else []):
        if not os.path.exists(path):
            fail(f"no database {path}")

    # utilization
    partition = figures_of(options.partition, options.work, "partition")
    if partition["design"] != PARTITION:
        fail(f"{options.partition} holds {partition['design']}, not {PARTITION}")
    used = partition["cell_area"] + partition["macro_area"]
    utilization = 100.0 * used / partition["core_area"]
    check(abs(utilization - UTILIZATION) <= options.utilization_tolerance,
          f"partition utilization {utilization:.1f}% (cells, taps and macros over the core; "
          f"{UTILIZATION:.0f}% within {options.utilization_tolerance:.1f} points)")

    # threshold voltage mix
    levels = [("partition", partition)]
    total_cells = partition["cells"]
    total_slvt = partition["slvt"]
    if options.top:
        top = figures_of(options.top, options.work, "top")
        if top["design"] != "act_top":
            fail(f"{options.top} holds {top['design']}, not act_top")
        levels.append(("top", top))
        total_cells = top["cells"] + top["partitions"] * partition["cells"]
        total_slvt = top["slvt"] + top["partitions"] * partition["slvt"]
    for label, figures in levels:
        if figures["cells"] == 0:
            fail(f"{label}: no standard cells")
        share = 100.0 * figures["slvt"] / figures["cells"]
        mix = ", ".join(f"{flavour} {count}" for flavour, count in sorted(figures["flavours"].items()))
        check(share <= SLVT_SHARE_MAX, f"{label} SLVT share {share:.1f}% of {figures['cells']} cells ({mix}; at most {SLVT_SHARE_MAX:.0f}%)")
    if options.top:
        share = 100.0 * total_slvt / total_cells
        check(share <= SLVT_SHARE_MAX,
              f"whole design SLVT share {share:.1f}% of {total_cells} cells, partitions counted {top['partitions']} times (at most {SLVT_SHARE_MAX:.0f}%)")

    # macro paths
    macro_slack("partition", options.partition, None, options.partition_spef, options.work, options.constraints, options.threads)
    if options.top:
        macro_slack("top", options.top, options.partition_view, options.top_spef, options.work, options.constraints, options.threads)

    if problems:
        fail(f"{len(problems)} targets missed")
    print("check_targets: PASS")


if __name__ == "__main__":
    main()
