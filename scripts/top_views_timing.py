#!/usr/bin/env python3
"""Usage, from the project's root:

    python3 scripts/top_views_timing.py --build build --out build/top_views_timing

Every port of the top is timed in each mode and corner twice. Flat, the final top database is timed
with the mode's constraints as sign-off times it (the partitions by their Liberty views). With the
views, a wrapper netlist holds the top as its Liberty cell, and its constraints are what an
integrator applies (Pambiche-ACT integration notes, Clocks): one clock on clk, the mode's drivers,
loads, derates, uncertainty and case values, each port budget moved from the register that flat
timing counts it from to the clk edge by that register's clock arrival, and two clk periods of setup
on every AXI4-Lite port but axi_phase. The run fails when a port that flat timing times has no check
or arc in the view, or when a port reads better in the view than flat by more than the tolerance.
The views give every figure 4 ps away, which covers what the chip cannot see through them, so the
tolerance is 0.
"""

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys

MODES = ("func", "mbist")
CORNERS = ("SS", "TT", "FF")
SESSION_TIMEOUT = 3600
TOLERANCE = 0.0  # ps
LISTED = 20
ONE_PERIOD_AXI = ("axi_phase",)

# pin groups for the table, by interface, the first that matches; every port must fall in one
GROUPS = (
    ("in", "events", ("tx_valid", "tx_data[*]", "rx_valid", "rx_data[*]", "rt_valid", "rt_data[*]")),
    ("in", "readies", ("cpl_ready", "flrsp_ready")),
    ("in", "flush", ("flreq_valid", "flreq_data[*]")),
    ("in", "axi", ("axi_*",)),
    ("in", "control", ("rst_n", "scan_en", "scan_mode", "bist_mode", "bist_start")),
    ("in", "scan", ("scan_in[*]",)),
    ("out", "readies", ("tx_ready", "rx_ready", "rt_ready", "flreq_ready")),
    ("out", "results", ("cpl_valid", "cpl_data[*]", "flrsp_valid", "flrsp_data[*]")),
    ("out", "phase", ("axi_phase",)),
    ("out", "axi", ("axi_*",)),
    ("out", "bist", ("bist_done", "bist_fail")),
    ("out", "scan", ("scan_out[*]",)),
)


def fail(message):
    print(f"top_views_timing: FAIL: {message}")
    sys.exit(1)


def need(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"missing input {path}")
    return path


def libraries(corner):
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
    cells = sorted(os.path.join(platform, name) for name in os.listdir(platform)
                   if re.fullmatch(rf"asap7sc7p5t_.*_LVT_{corner}_nldm_2.*", name))
    if not cells:
        fail(f"no {corner} cell libraries in {platform}")
    return cells + [need(os.path.join(platform, "fakeregfile_128x64.lib"))]


def run(command, environment, log):
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=SESSION_TIMEOUT)
    except subprocess.TimeoutExpired:
        return None, f"ran past {SESSION_TIMEOUT} s"
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0 or "top_views_timing: done" not in result.stdout:
        return None, f"the session did not finish (log {log})"
    return result.stdout, None


def figures(output):
    """Each port's worst slack and the far end of its path, and the clock arrival that an output's path counted from."""
    found = {}
    counted = {}
    for line in output.splitlines():
        if not line.startswith("figure "):
            continue
        match = re.fullmatch(r"figure (in|out) (\S+) (setup|hold) (none|-?[0-9.]+)(?: (\S+))?(?: (-?[0-9.]+))?", line)
        if not match:
            raise ValueError(f"unparsed line {line!r}")
        direction, port, check, slack, far, arrival = match.groups()
        found[direction, port, check] = None if slack == "none" else (float(slack), far)
        if arrival is not None:
            counted[port, check] = float(arrival)
    if not found:
        raise ValueError("no figures")
    return found, counted


def ports_of(netlist, design):
    """The design's ports from its Verilog netlist, each with its direction and range."""
    with open(netlist) as handle:
        text = handle.read()
    match = re.search(rf"^module {re.escape(design)}\b(.*?)^endmodule", text, re.M | re.S)
    if not match:
        fail(f"no module {design} in {netlist}")
    body = match.group(1)
    ports = []
    for match in re.finditer(r"^\s*(input|output)\s+(?:wire\s+)?(\[\d+:\d+\]\s*)?([\w$]+)\s*;", body, re.M):
        ports.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
    if not ports:
        fail(f"no ports of {design} in {netlist}")
    return ports


def wrapper_netlist(ports, path):
    names = [name for _, _, name in ports]
    lines = [f"module act_chip ({', '.join(names)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in ports]
    lines.append(f"  act_top u_act ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def wrapper_constraints(resolved, references, counted, path):
    """The mode's constraints as the chip applies them around the view."""
    with open(resolved) as handle:
        lines = handle.read().splitlines()
    out = []
    uncertainty = {}
    axi = {"in": set(), "out": set()}
    delay = re.compile(r"set_(input|output)_delay (-?[0-9.]+) -clock \[get_clocks \{(\w+)\}\] (-min|-max) -add_delay"
                       r" -reference_pin \[get_pins \{(.+)\}\] \[get_ports \{(.+)\}\]")
    for line in lines:
        if not line or line.startswith("#") or line.startswith("current_design"):
            continue
        if line.startswith("create_clock -name core_clk ") or line == "set_propagated_clock [get_clocks {core_clk}]":
            out.append(line)
        elif line.startswith("create_generated_clock -name axi_clk ") or line == "set_propagated_clock [get_clocks {axi_clk}]":
            continue
        elif match := re.fullmatch(r"set_clock_uncertainty (-setup|-hold) ([0-9.]+) (\w+)", line):
            uncertainty.setdefault(match.group(1), set()).add(match.group(2))
            if match.group(3) == "core_clk":
                out.append(line)
        elif line.startswith(("set_case_analysis ", "set_driving_cell ", "set_load ")):
            out.append(line)
        elif line.startswith("set_timing_derate "):
            # the register files are inside the view
            if "[get_lib_cells {fakeregfile_128x64/" not in line:
                out.append(line)
        elif match := delay.fullmatch(line):
            direction, value, clock, side, pin, port = match.groups()
            if pin not in references:
                raise ValueError(f"no clock arrival for the reference pin {pin}")
            late, early = references[pin]
            if direction == "input":
                shifted = float(value) + (late if side == "-max" else early)
            else:
                # an output that flat timing does not time keeps the reference pin's own arrival
                check = "setup" if side == "-max" else "hold"
                shifted = float(value) - counted.get((port, check), early if side == "-max" else late)
            out.append(f"set_{direction}_delay {shifted:.4f} -clock [get_clocks {{core_clk}}] {side} -add_delay [get_ports {{{port}}}]")
            if clock == "axi_clk":
                if port not in ONE_PERIOD_AXI:
                    axi["in" if direction == "input" else "out"].add(port)
            elif clock != "core_clk":
                raise ValueError(f"a budget against {clock}: {line}")
        else:
            raise ValueError(f"unparsed constraint {line!r}")
    if any(len(values) != 1 for values in uncertainty.values()):
        raise ValueError(f"the clocks' uncertainties differ: {uncertainty}")

    # the AXI4-Lite master launches and samples only at the clk edges that axi_phase marks
    for direction, where in (("in", "-from"), ("out", "-to")):
        if axi[direction]:
            ports = " ".join(sorted(axi[direction]))
            out.append(f"set_multicycle_path 2 -setup {where} [get_ports {{{ports}}}]")
            out.append(f"set_multicycle_path 1 -hold {where} [get_ports {{{ports}}}]")
    with open(path, "w") as handle:
        handle.write("\n".join(out) + "\n")
    return sorted(axi["in"] | axi["out"])


def session(mode, corner, inputs, work):
    tag = f"{mode}_{corner}"
    flat_env = dict(os.environ, TV_KIND="flat", TV_MODE=mode, TV_LIBS=" ".join(inputs["flat_libs"][corner]),
                    TV_ODB=inputs["odb"], TV_SPEF=inputs["spef"],
                    TV_RESOLVED_SDC=os.path.join(work, f"{tag}_flat.sdc"))
    output, error = run(["openroad", "-no_splash", "-exit", "-threads", "1", "scripts/top_views_timing.tcl"],
                        flat_env, os.path.join(work, f"{tag}_flat.log"))
    if error:
        return None, f"{mode} {corner} flat: {error}"
    references = {}
    for line in output.splitlines():
        if match := re.fullmatch(r"reference (\w+) (\S+) (-?[0-9.]+) (-?[0-9.]+)", line):
            references[match.group(2)] = (float(match.group(3)), float(match.group(4)))
    try:
        flat, counted = figures(output)
        sdc = os.path.join(work, f"{tag}_views.sdc")
        long_ports = wrapper_constraints(flat_env["TV_RESOLVED_SDC"], references, counted, sdc)
    except (ValueError, OSError) as problem:
        return None, f"{mode} {corner} flat: {problem}"

    views_env = dict(os.environ, TV_KIND="views", TV_MODE=mode,
                     TV_LIBS=" ".join(inputs["cell_libs"][corner] + [inputs["views"][corner]]),
                     TV_WRAPPER=inputs["wrapper"], TV_WRAPPER_TOP="act_chip", TV_SDC=sdc)
    output, error = run(["sta", "-no_splash", "-exit", "-threads", "1", "scripts/top_views_timing.tcl"],
                        views_env, os.path.join(work, f"{tag}_views.log"))
    if error:
        return None, f"{mode} {corner} views: {error}"
    try:
        views, _ = figures(output)
    except ValueError as problem:
        return None, f"{mode} {corner} views: {problem}"
    if set(views) != set(flat):
        return None, f"{mode} {corner}: the sessions report different ports"
    return (flat, views, long_ports), None


def matches(port, pattern):
    # a pattern as the constraints write it: NAME[*] for every bit of a bus, * for any text
    expression = re.escape(pattern).replace(r"\[\*\]", r"\[\d+\]").replace(r"\*", ".*")
    return re.fullmatch(expression, port) is not None


def group_of(direction, port):
    for group_direction, group, patterns in GROUPS:
        if group_direction == direction and any(matches(port, pattern) for pattern in patterns):
            return group
    return None


def main():
    parser = argparse.ArgumentParser(description="the top's port timing with its views against flat timing")
    parser.add_argument("--build", default="build")
    parser.add_argument("--views", help="folder of the top's Liberty views (default: BUILD/top/views)")
    parser.add_argument("--partition-views", help="folder of the partition's Liberty views (default: BUILD/tracker/views)")
    parser.add_argument("--out", default="build/top_views_timing")
    parser.add_argument("--threads", type=int, default=3)
    options = parser.parse_args()

    for tool in ("openroad", "sta"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on the path")
    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set")
    views = options.views or os.path.join(options.build, "top", "views")
    partition_views = options.partition_views or os.path.join(options.build, "tracker", "views")
    final = os.path.join(options.build, "top", "final")
    work = os.path.join(options.out, "logs")
    os.makedirs(work, exist_ok=True)
    inputs = {"odb": need(os.path.join(final, "act_top.odb")), "spef": need(os.path.join(final, "act_top.spef")),
              "cell_libs": {}, "flat_libs": {}, "views": {}, "wrapper": os.path.join(work, "act_chip.v")}
    for corner in CORNERS:
        inputs["cell_libs"][corner] = libraries(corner)
        inputs["flat_libs"][corner] = inputs["cell_libs"][corner] + [need(os.path.join(partition_views, f"act_tracker_{corner}.lib"))]
        inputs["views"][corner] = need(os.path.join(views, f"act_top_{corner}.lib"))
    wrapper_netlist(ports_of(need(os.path.join(final, "act_top.v")), "act_top"), inputs["wrapper"])

    jobs = [(mode, corner) for mode in MODES for corner in CORNERS]
    results = {}
    errors = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, options.threads)) as pool:
        futures = {pool.submit(session, *job, inputs, work): job for job in jobs}
        for future in concurrent.futures.as_completed(futures):
            result, error = future.result()
            if error:
                errors.append(error)
            else:
                results[futures[future]] = result
    if errors:
        for error in sorted(errors):
            print(f"top_views_timing: {error}")
        fail(f"{len(errors)} of {len(jobs)} sessions failed")

    # each port, views against flat
    missing = []
    optimistic = []
    rows = []
    csv_lines = ["mode,corner,direction,port,check,views_ps,flat_ps,flat_far_end"]
    for mode, corner in jobs:
        flat, views, _ = results[mode, corner]
        groups = {}
        for key in sorted(flat):
            direction, port, check = key
            group = group_of(direction, port)
            if group is None:
                fail(f"port {port} is in no pin group")
            truth, seen = flat[key], views[key]
            csv_lines.append(",".join([mode, corner, direction, port, check, f"{seen[0]:.2f}" if seen else "",
                                       f"{truth[0]:.2f}" if truth else "", truth[1] if truth else ""]))
            entry = groups.setdefault((direction, group, check), {"flat": None, "views": None, "ports": 0, "missing": 0})
            if truth:
                entry["ports"] += 1
                if not entry["flat"] or truth[0] < entry["flat"][0]:
                    entry["flat"] = (truth[0], port)
            if seen and (not entry["views"] or seen[0] < entry["views"][0]):
                entry["views"] = (seen[0], port)
            if truth and not seen:
                entry["missing"] += 1
                missing.append(f"{mode} {corner} {direction} {port} {check}: flat {truth[0]:.1f} ps, no check or arc in the view")
            elif truth and seen and seen[0] - truth[0] > TOLERANCE:
                optimistic.append((seen[0] - truth[0], f"{mode} {corner} {direction} {port} {check}: views {seen[0]:.1f} ps, flat {truth[0]:.1f} ps"))
        for (direction, group, check), entry in sorted(groups.items(), key=lambda item: (item[0][0], item[0][1], item[0][2] != "setup")):
            if entry["ports"] or entry["views"]:
                rows.append((mode, corner, direction, group, check, entry))

    # one row a mode, pin group and check, with the corners side by side
    table = [".. list-table::", "   :header-rows: 1", "", "   * - Mode", "     - Pins", "     - Check", "     - Ports timed flat"]
    for corner in CORNERS:
        table += [f"     - {corner} views (ps)", f"     - {corner} flat less views (ps)"]
    table.append("     - Without a check or arc")
    lines = {}
    for mode, corner, direction, group, check, entry in rows:
        lines.setdefault((mode, direction, group, check), {})[corner] = entry
    for (mode, direction, group, check), entries in lines.items():
        table += [f"   * - {mode}", f"     - {direction} {group}", f"     - {check}",
                  f"     - {max(entry['ports'] for entry in entries.values())}"]
        for corner in CORNERS:
            entry = entries.get(corner, {"views": None, "flat": None})
            seen, truth = entry["views"], entry["flat"]
            table.append(f"     - {seen[0]:.1f}" if seen else "     - no path")
            table.append(f"     - {truth[0] - seen[0]:+.1f}" if seen and truth else "     -")
        table.append(f"     - {', '.join(str(entries[corner]['missing']) if corner in entries else '0' for corner in CORNERS)}")
    with open(os.path.join(options.out, "top_views_timing.csv"), "w") as handle:
        handle.write("\n".join(csv_lines) + "\n")
    with open(os.path.join(options.out, "top_views_timing.rst"), "w") as handle:
        handle.write("\n".join(table) + "\n")

    for mode, corner, direction, group, check, entry in rows:
        seen, truth = entry["views"], entry["flat"]
        text = lambda value: f"{value[0]:8.1f} ps ({value[1]})" if value else "no path"
        print(f"{mode:5} {corner} {direction:3} {group:8} {check:5} views {text(seen)}, flat {text(truth)}, "
              f"{entry['ports']} ports timed flat, {entry['missing']} without a check or arc")
    long_ports = results[jobs[0]][2]
    print(f"top_views_timing: {len(long_ports)} ports budgeted against axi_clk take two clk periods of setup in the wrapper, "
          f"{', '.join(ONE_PERIOD_AXI)} one")
    for check in ("setup", "hold"):
        differences = [seen[0] - truth[0] for flat, views, _ in results.values() for key, truth in flat.items()
                       if key[2] == check and truth and (seen := views[key])]
        if differences:
            print(f"top_views_timing: {check}: flat less views {-max(differences):+.1f} to {-min(differences):+.1f} ps over {len(differences)} port figures")
    for text in missing[:LISTED]:
        print(f"top_views_timing: {text}")
    if len(missing) > LISTED:
        print(f"top_views_timing: and {len(missing) - LISTED} more port figures without a check or arc")
    for difference, text in sorted(optimistic, reverse=True)[:LISTED]:
        print(f"top_views_timing: {text}, {difference:.2f} ps better in the view")
    if len(optimistic) > LISTED:
        print(f"top_views_timing: and {len(optimistic) - LISTED} more port figures better in the view")
    if missing or optimistic:
        fail(f"{len(missing)} port figures without a check or arc in the view, {len(optimistic)} better in the view than flat")
    print(f"top_views_timing: done, table in {options.out}/top_views_timing.rst")


if __name__ == "__main__":
    main()
