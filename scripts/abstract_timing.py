#!/usr/bin/env python3
"""Usage, from the project's root:

    python3 scripts/abstract_timing.py --build build --out build/abstract_timing
"""

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys

MODES = ("func", "shift", "mbist")
CORNERS = ("SS", "FF")
KINDS = ("abstract", "flat")
SESSION_TIMEOUT = 3600


def fail(message):
    print(f"abstract_timing: FAIL: {message}")
    sys.exit(1)


def need(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"missing input {path}")
    return path


def session(mode, corner, kind, inputs, work):
    environment = dict(os.environ, AT_MODE=mode, AT_CORNER=corner, AT_KIND=kind, **inputs[kind, corner])
    log = os.path.join(work, f"{mode}_{corner}_{kind}.log")
    command = ["sta", "-no_splash", "-exit", "-threads", "1", "scripts/abstract_timing.tcl"]
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=SESSION_TIMEOUT)
    except subprocess.TimeoutExpired:
        return None, f"{mode} {corner} {kind}: ran past {SESSION_TIMEOUT} s"
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0 or "abstract_timing: done" not in result.stdout:
        return None, f"{mode} {corner} {kind}: the session did not finish (log {log})"
    figures = {}
    for line in result.stdout.splitlines():
        if not line.startswith("figure "):
            continue
        found = re.fullmatch(r"figure (in|out) (\w+) (setup|hold) (\S+) (none|-?[0-9.]+)(?: (\S+) (\S+))?", line)
        if not found:
            return None, f"{mode} {corner} {kind}: unparsed line {line!r}"
        direction, group, check, instance, slack, start, end = found.groups()
        figures[direction, group, check, instance] = None if slack == "none" else (float(slack), start, end)
    if not figures:
        return None, f"{mode} {corner} {kind}: no figures (log {log})"
    return figures, None


def worst(figures, key):
    found = [(value[0], instance, value[1], value[2]) for (direction, group, check, instance), value in figures.items()
             if (direction, group, check) == key and value is not None]
    return min(found) if found else None


def main():
    parser = argparse.ArgumentParser(description="top boundary timing with the partition's views against flat timing")
    parser.add_argument("--build", default="build")
    parser.add_argument("--views", help="folder of the partition's Liberty views (default: BUILD/tracker/views)")
    parser.add_argument("--out", default="build/abstract_timing")
    parser.add_argument("--threads", type=int, default=3)
    options = parser.parse_args()

    if shutil.which("sta") is None:
        fail("sta is not on the path")
    views = options.views or os.path.join(options.build, "tracker", "views")
    top = {"AT_TOP_NETLIST": need(os.path.join(options.build, "top/final/act_top.v")),
           "AT_TOP_SPEF": need(os.path.join(options.build, "top/final/act_top.spef"))}
    inputs = {}
    for corner in CORNERS:
        inputs["abstract", corner] = dict(top, AT_PARTITION_LIB=need(os.path.join(views, f"act_tracker_{corner}.lib")))
        inputs["flat", corner] = dict(top, AT_PARTITION_NETLIST=need(os.path.join(options.build, "tracker/final/act_tracker.v")),
                                      AT_PARTITION_SPEF=need(os.path.join(options.build, "tracker/final/act_tracker.spef")))
    work = os.path.join(options.out, "logs")
    os.makedirs(work, exist_ok=True)

    # every session on its own thread, the flat ones first since they take longest
    jobs = [(mode, corner, kind) for kind in reversed(KINDS) for mode in MODES for corner in CORNERS]
    results = {}
    errors = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, options.threads)) as pool:
        futures = {pool.submit(session, *job, inputs, work): job for job in jobs}
        for future in concurrent.futures.as_completed(futures):
            figures, error = future.result()
            if error:
                errors.append(error)
            else:
                results[futures[future]] = figures
    if errors:
        for error in errors:
            print(f"abstract_timing: {error}")
        fail(f"{len(errors)} of {len(jobs)} sessions failed")

    # worst over the four instances, abstract against flat
    rows = []
    mismatches = []
    for mode in MODES:
        for corner in CORNERS:
            abstract = results[mode, corner, "abstract"]
            flat = results[mode, corner, "flat"]
            if set(abstract) != set(flat):
                fail(f"{mode} {corner}: the sessions report different pins")
            keys = sorted({key[:3] for key in abstract}, key=lambda key: (key[0], key[1], key[2] != "setup"))
            for key in keys:
                seen = worst(abstract, key)
                truth = worst(flat, key)
                if (seen is None) != (truth is None):
                    mismatches.append(f"{mode} {corner} {' '.join(key)}: timed in one session only")
                rows.append((mode, corner, *key, seen, truth))

    csv_lines = ["mode,corner,direction,group,check,abstract_ps,abstract_instance,flat_ps,flat_instance,flat_start,flat_end"]
    table = [".. list-table::", "   :header-rows: 1", "",
             "   * - Mode", "     - Corner", "     - Pins", "     - Check", "     - Abstract (ps)", "     - Flat (ps)",
             "     - Flat less abstract (ps)", "     - Worst flat path"]
    optimism = {}
    for mode, corner, direction, group, check, seen, truth in rows:
        csv_lines.append(",".join([mode, corner, direction, group, check,
                                   f"{seen[0]:.2f}" if seen else "", seen[1] if seen else "",
                                   f"{truth[0]:.2f}" if truth else "", truth[1] if truth else "",
                                   truth[2] if truth else "", truth[3] if truth else ""]))
        table += [f"   * - {mode}", f"     - {corner}", f"     - {direction} {group}", f"     - {check}",
                  f"     - {seen[0]:.1f}" if seen else "     - no path",
                  f"     - {truth[0]:.1f}" if truth else "     - no path",
                  f"     - {truth[0] - seen[0]:+.1f}" if seen and truth else "     -",
                  f"     - ``{truth[2]}`` to ``{truth[3]}``" if truth else "     -"]
    with open(os.path.join(options.out, "abstract_timing.csv"), "w") as handle:
        handle.write("\n".join(csv_lines) + "\n")
    with open(os.path.join(options.out, "abstract_timing.rst"), "w") as handle:
        handle.write("\n".join(table) + "\n")

    # per instance, where the two sessions time the same pins
    for (mode, corner, kind), figures in results.items():
        if kind != "flat":
            continue
        for key, truth in figures.items():
            seen = results[mode, corner, "abstract"][key]
            if not seen or not truth:
                continue
            if truth[0] - seen[0] < optimism.get(key[2], (0.0,))[0]:
                optimism[key[2]] = (truth[0] - seen[0], f"{mode} {corner} {key[0]} {key[1]} at {key[3]}")

    for mode, corner, direction, group, check, seen, truth in rows:
        if seen and truth:
            print(f"{mode} {corner} {direction:3} {group:8} {check:5} abstract {seen[0]:8.1f} ps ({seen[1]}), "
                  f"flat {truth[0]:8.1f} ps ({truth[1]}), difference {truth[0] - seen[0]:+7.1f} ps")
        else:
            print(f"{mode} {corner} {direction:3} {group:8} {check:5} "
                  f"abstract {'no path' if not seen else f'{seen[0]:.1f} ps'}, flat {'no path' if not truth else f'{truth[0]:.1f} ps'}")
    for check in ("setup", "hold"):
        if check in optimism:
            difference, where = optimism[check]
            print(f"abstract_timing: views optimistic by up to {-difference:.1f} ps in {check} ({where})")
        else:
            print(f"abstract_timing: views never optimistic in {check}")
    optimistic = [row for row in rows if row[5] and row[6] and row[5][0] > row[6][0]]
    for mode, corner, direction, group, check, seen, truth in optimistic:
        print(f"abstract_timing: {mode} {corner} {direction} {group} {check} reads {seen[0] - truth[0]:.2f} ps better in the views")
    if mismatches:
        for mismatch in mismatches:
            print(f"abstract_timing: {mismatch}")
        fail(f"{len(mismatches)} pin groups are timed in one session only")
    if optimistic:
        fail(f"{len(optimistic)} of {len(rows)} groups read better in the views than flat")
    print(f"abstract_timing: done, table in {options.out}/abstract_timing.rst")


if __name__ == "__main__":
    main()
