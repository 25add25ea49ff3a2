#!/usr/bin/env python3
"""Usage, from the project's root:

    python3 scripts/clock_gating.py
    python3 scripts/clock_gating.py --level tracker --mutate rtl/act_tracker.sv 235 '!bank_init_done[0]' "!1'b0"
"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

CHECKER = "tests/clock_gating/act_clock_check.sv"
CLOCK_GATE_MODEL = "tests/four_state/ICGx1_ASAP7_75t_L.sv"
MEMORY_MODEL = "tb/fakeregfile_128x64.sv"
TIMEOUT = 600

LEVELS = {
    "tracker": {"design": "designs/act_tracker.json", "bench": "tests/clock_gating/act_tracker_gating_tb.sv",
                "top": "act_tracker_gating_tb", "macros": 4},
    "top": {"design": "designs/act_top.json", "bench": "tests/clock_gating/act_top_gating_tb.sv",
            "top": "act_top_gating_tb", "macros": 18},
}

MACRO_LINE = re.compile(r"^(\S+): read mismatches (\d+), write mismatches (\d+), .*, (covered|NOT COVERED)$")


def fail(message):
    print(f"clock_gating: FAIL: {message}")
    sys.exit(1)


def mutate(path, edits, work):
    if not os.path.exists(path):
        fail(f"no file {path} to mutate")
    lines = open(path).read().split("\n")
    for line, old, new in edits:
        if not line.isdigit() or not 1 <= int(line) <= len(lines):
            fail(f"{path} has no line {line}")
        if "\n" in new:
            fail("a mutation must not add lines, so that line numbers keep their meaning")
        text = lines[int(line) - 1]
        if text.count(old) != 1:
            fail(f"{path}:{line} holds '{old}' {text.count(old)} times, not once: {text.strip()}")
        lines[int(line) - 1] = text.replace(old, new)
        print(f"mutation {path}:{line}: {lines[int(line) - 1].strip()}")
    copy = os.path.join(work, "mutant", path)
    os.makedirs(os.path.dirname(copy), exist_ok=True)
    with open(copy, "w") as handle:
        handle.write("\n".join(lines))
    return copy


def simulate(level, sources, work):
    settings = LEVELS[level]
    for path in sources:
        if not os.path.exists(path):
            fail(f"{level}: no file {path}")
    binary = os.path.join(work, f"{level}.vvp")
    try:
        result = subprocess.run(["iverilog", "-g2012", "-o", binary, "-s", settings["top"]] + sources,
                                capture_output=True, text=True, timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        fail(f"{level}: compilation ran past {TIMEOUT} s")
    if result.returncode != 0:
        errors = [line for line in result.stderr.splitlines() if "sorry: constant selects" not in line]
        print("\n".join(errors[-40:]))
        fail(f"{level}: iverilog failed")
    try:
        result = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True, timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        fail(f"{level}: simulation ran past {TIMEOUT} s")
    with open(os.path.join(work, f"{level}.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)

    # the bench's verdict, and every macro's line read again
    lines = result.stdout.splitlines()
    macros = 0
    clean = True
    for line in lines:
        if line.startswith(("MISMATCH", "macros", "CLOCK-GATING")):
            print(f"{level}: {line}")
        found = MACRO_LINE.match(line)
        if found:
            macros += 1
            print(f"{level}: {line}")
            if found.group(2) != "0" or found.group(3) != "0" or found.group(4) != "covered":
                clean = False
        elif ": read mismatches" in line:
            print(f"{level}: unparsed line: {line}")
            clean = False
    if macros != settings["macros"]:
        print(f"{level}: {macros} macros reported, {settings['macros']} expected")
        clean = False
    return result.returncode == 0 and "CLOCK-GATING PASS" in lines and clean


def main():
    parser = argparse.ArgumentParser(description="register file clock gate check of act_tracker and act_top")
    parser.add_argument("--level", choices=("tracker", "top", "both"), default="both")
    parser.add_argument("--mutate", nargs=4, action="append", default=[], metavar=("FILE", "LINE", "OLD", "NEW"),
                        help="replace the one OLD on LINE of a copy of FILE with NEW; repeat for more edits of one file")
    parser.add_argument("--work", default="build/checks/clock_gating")
    options = parser.parse_args()

    os.makedirs(options.work, exist_ok=True)
    work = os.path.abspath(options.work)
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on the path")
    levels = ("tracker", "top") if options.level == "both" else (options.level,)
    for level in levels:
        if not os.path.exists(LEVELS[level]["design"]):
            fail(f"no file {LEVELS[level]['design']}")
    designs = {level: json.load(open(LEVELS[level]["design"])) for level in levels}

    mutant = None
    if options.mutate:
        paths = {path for path, _, _, _ in options.mutate}
        if len(paths) != 1:
            fail("mutations must all edit one file")
        path = paths.pop()
        if not any(path in design["files"] for design in designs.values()):
            fail(f"{path} is in no file list of {', '.join(levels)}")
        mutant = (path, mutate(path, [edit[1:] for edit in options.mutate], work))

    failed = []
    for level in levels:
        files = designs[level]["files"]
        if mutant:
            files = [mutant[1] if path == mutant[0] else path for path in files]
        sources = files + [MEMORY_MODEL, CLOCK_GATE_MODEL, CHECKER, LEVELS[level]["bench"]]
        if not simulate(level, sources, work):
            failed.append(level)

    if failed:
        fail(f"no clean CLOCK-GATING PASS from {' and '.join(failed)}")
    print("clock_gating: PASS")


if __name__ == "__main__":
    main()
