#!/usr/bin/env python3
"""Usage, from the project's root:

    python3 scripts/four_state.py
    python3 scripts/four_state.py --netlist build/top/place/act_top.odb --partition build/tracker/place/act_tracker.odb
"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_shift  # noqa: E402

BENCH = "tests/four_state/act_four_state_tb.sv"
CLOCK_GATE_MODEL = "tests/four_state/ICGx1_ASAP7_75t_L.sv"
MEMORY_MODEL = "tb/fakeregfile_128x64.sv"
TIMEOUT = 3600


def fail(message):
    print(f"four_state: FAIL: {message}")
    sys.exit(1)


def simulate(label, sources, work):
    for path in sources:
        if not os.path.exists(path):
            fail(f"{label}: no file {path}")
    binary = os.path.join(work, f"{label}.vvp")
    try:
        result = subprocess.run(["iverilog", "-g2012", "-o", binary, "-s", "act_four_state_tb"] + sources,
                                capture_output=True, text=True, timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        fail(f"{label}: compilation ran past {TIMEOUT} s")
    errors = [line for line in result.stderr.splitlines() if "sorry: constant selects" not in line]
    if result.returncode != 0:
        print("\n".join(errors[-40:]))
        fail(f"{label}: iverilog failed")
    try:
        result = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True, timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        fail(f"{label}: simulation ran past {TIMEOUT} s")
    with open(os.path.join(work, f"{label}.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    for line in lines:
        if line.startswith(("UNKNOWN", "samples", "FOUR-STATE")):
            print(f"{label}: {line}")
    if result.returncode != 0 or "FOUR-STATE PASS" not in lines or not any(line.startswith("samples") for line in lines):
        return False
    return True


def main():
    parser = argparse.ArgumentParser(description="four-state reset simulation of act_top")
    parser.add_argument("--netlist", help="act_top netlist (.v) or database (.odb) for a gate-level run")
    parser.add_argument("--partition", help="act_tracker netlist (.v) or database (.odb), needed with --netlist")
    parser.add_argument("--no-rtl", action="store_true", help="run the netlist alone")
    parser.add_argument("--work", default="build/checks/four_state")
    options = parser.parse_args()

    os.makedirs(options.work, exist_ok=True)
    work = os.path.abspath(options.work)
    design = json.load(open("designs/act_top.json"))
    for tool in ("iverilog", "vvp") + (("openroad",) if options.netlist else ()):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on the path")
    failed = []

    if not options.no_rtl:
        sources = design["files"] + [MEMORY_MODEL, CLOCK_GATE_MODEL, BENCH]
        if not simulate("rtl", sources, work):
            failed.append("rtl")

    if options.netlist:
        if not options.partition:
            fail("a gate-level run of act_top needs the partition's netlist (--partition)")
        netlists = []
        for label, path in (("top", options.netlist), ("partition", options.partition)):
            if not os.path.exists(path):
                fail(f"no {label} netlist {path}")
            if path.endswith(".odb"):
                netlist = os.path.join(work, f"{label}.v")
                scan_shift.export_database(path, netlist, os.path.join(work, f"{label}.json"))
                path = netlist
            netlists.append(path)
        models = os.path.join(work, "cells.v")
        macro_files = scan_shift.write_cell_models(netlists, models)
        if not simulate("netlist", netlists + [models] + macro_files + [BENCH], work):
            failed.append("netlist")

    # the bench also fails when its traffic gave no completion, flush response or read, as its counts show
    if failed:
        fail(f"no FOUR-STATE PASS from the {' and '.join(failed)} run")
    print("four_state: PASS")


if __name__ == "__main__":
    main()
