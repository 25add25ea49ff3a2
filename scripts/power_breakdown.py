#!/usr/bin/env python3
"""Usage, from the project's root, on the folder of a sign-off run that held the power group:

    python3 scripts/power_breakdown.py build/signoff/act_tracker
    python3 scripts/power_breakdown.py build/signoff/act_top --depth 2

The configuration's power.macro_mw is read from signoff/DESIGN.toml unless --config names another.
"""

import argparse
import collections
import math
import os
import re
import sys
import tomllib

from signoff_report import load_report

FIGURES = [
    ("power_mw", "total"),
    ("clock_power_mw", "clock"),
    ("sequential_power_mw", "sequential"),
    ("combinational_power_mw", "combinational"),
    ("macro_power_mw", "macro"),
    ("pad_power_mw", "pad"),
    ("leakage_power_mw", "leakage"),
    ("internal_power_mw", "internal"),
    ("switching_power_mw", "switching"),
]
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
STANDARD_CELL = "_ASAP7_75t_"
PHYSICAL_CELL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
OWN_RUN = re.compile(r"each (\S+) counts with the ([0-9.eE+-]+) mW of its own run")
RUN = re.compile(r"mW on the run (\S+), mode (\S+), corner (\S+)$")
# the sign-off's figures and the module sums come from one table, so only rounding may part them
TOLERANCE = 1e-4


def fail(message):
    print(f"power_breakdown: FAIL: {message}")
    sys.exit(1)


def macro_power(path):
    """power.macro_mw of a sign-off configuration and the files that it includes."""
    if not os.path.isfile(path):
        fail(f"no sign-off configuration {path}")
    try:
        config = tomllib.load(open(path, "rb"))
    except tomllib.TOMLDecodeError as error:
        fail(f"{path} is not readable TOML: {error}")
    found = dict(config.get("power", {}).get("macro_mw", {}))
    included = config.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        found |= macro_power(name)
    return found


def read_power(folder, config=None):
    """Figures, added macro power, run and instance rows of one sign-off power run.

    A hardened block's copies count with its own run's power, and a macro named in power.macro_mw
    with that figure on top of its Liberty power, as the power check counts them.
    """
    path = os.path.join(folder, "report.json")
    report = load_report(path, fail)
    check = report.get("checks", {}).get("power")
    if check is None:
        fail(f"{path} has no power check")
    if check.get("status") != "pass":
        fail(f"the power check in {path} did not pass ({check.get('status')}): "
             + "; ".join(item.get("text", "") for item in check.get("items", []) if item.get("status") != "pass"))
    figures = {}
    for key, _ in FIGURES:
        value = report.get("figures", {}).get(key)
        if not isinstance(value, (int, float)):
            fail(f"{path} has no figure {key}")
        figures[key] = float(value)
    blocks = macro_power(config or os.path.join("signoff", f"{report.get('top')}.toml"))
    own_runs = dict(OWN_RUN.findall("\n".join(check.get("notes", []))))
    run = next((RUN.search(item.get("text", "")) for item in check.get("items", []) if item.get("name") == "total"), None)
    if run is None:
        fail(f"the power check in {path} names no run, mode and corner")

    path = os.path.join(folder, "power", "instances.tsv")
    if not os.path.isfile(path):
        fail(f"no instance table {path}")
    lines = open(path).read().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        fail(f"{path} does not start with the columns {' '.join(COLUMNS)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(COLUMNS):
                raise ValueError
            rows.append((fields[0], fields[1], *map(float, fields[2:])))
        except ValueError:
            fail(f"unparsed line {number} of {path}: {line!r}")
    if not rows:
        fail(f"{path} holds no instance")
    for master in list(blocks) + list(own_runs):
        if not any(row[1] == master for row in rows):
            fail(f"{path} holds no instance of {master}, whose added power the check counts")

    # The note gives a block's own-run power to four digits, so the exact figure is what remains of
    # the macro power after the instance table and power.macro_mw, checked against the note.
    if len(own_runs) > 1:
        fail(f"the power check counts more than one hardened block ({', '.join(own_runs)}), whose shares cannot be told apart")
    for master, text in own_runs.items():
        copies = sum(row[1] == master for row in rows)
        macros = [row for row in rows if STANDARD_CELL not in row[1]]
        known = sum(row[5] * 1e3 + blocks.get(row[1], 0.0) for row in macros)
        exact = (figures["macro_power_mw"] - known) / copies
        if abs(exact - float(text)) > 0.5 * 10 ** (math.floor(math.log10(float(text))) - 3):
            fail(f"the macro power leaves {exact:.4g} mW for each {master}, and the power check counts {text} mW")
        blocks[master] = exact
    return report.get("top"), figures, blocks, run.groups(), rows


def module(name, depth, whole=False):
    """The instance's hierarchy, to the depth given, or '' for a cell of the top module.

    A macro or hardened block is a module of its own, so its own name counts with whole.
    """
    # Yosys joins the names of flattened modules with dots and the hierarchy that it keeps with
    # slashes, and the leaf may hold dots of its own after its first bracket or dollar sign.
    stem = re.match(r"[^$\[]*", name)[0]
    parts = re.split(r"[/.]", stem)
    return "/".join(parts[: depth if whole else min(depth, len(parts) - 1)])


def main():
    parser = argparse.ArgumentParser(prog="power_breakdown.py")
    parser.add_argument("folder", help="the --out folder of a sign-off run with the power group")
    parser.add_argument("--depth", type=int, default=1, help="hierarchy levels below the top")
    parser.add_argument("--config", help="the run's sign-off configuration")
    args = parser.parse_args()
    if args.depth < 1:
        fail("--depth is at least 1")
    design, figures, blocks, (run, mode, corner), rows = read_power(args.folder, args.config)

    # figures of the power check
    print(f"power_breakdown: {design} in {args.folder}, run {run}, mode {mode}, corner {corner}")
    width = max(len(label) for _, label in FIGURES + [(None, "standard cells")])
    print(f"{'power':<{width}}  {'mW':>9}")
    for key, label in FIGURES:
        print(f"{label:<{width}}  {figures[key]:>9.3f}")
    standard = figures["power_mw"] - figures["macro_power_mw"]
    print(f"{'standard cells':<{width}}  {standard:>9.3f}")
    for master, milliwatts in blocks.items():
        print(f"each {master} adds {milliwatts:.3f} mW to what its Liberty states")

    # instance table by module
    cells = collections.Counter()
    power = collections.defaultdict(lambda: [0.0, 0.0])
    for name, cell, _, _, _, watts in rows:
        key = module(name, args.depth, STANDARD_CELL not in cell)
        if STANDARD_CELL in cell:
            cells[key] += not PHYSICAL_CELL.match(cell)
            power[key][0] += watts * 1e3
        else:
            power[key][1] += watts * 1e3 + blocks.get(cell, 0.0)
    total = sum(sum(pair) for pair in power.values())
    if abs(total - figures["power_mw"]) > TOLERANCE * figures["power_mw"] + 1e-3:
        fail(f"the instances sum to {total:.3f} mW, and the power check gives {figures['power_mw']:.3f} mW")
    cell_sum = sum(pair[0] for pair in power.values())
    if abs(cell_sum - standard) > TOLERANCE * figures["power_mw"] + 1e-3:
        fail(f"the standard cells sum to {cell_sum:.3f} mW, and power less macro power is {standard:.3f} mW")

    print()
    label = {key: key or f"{design} own cells" for key in power}
    width = max(len(text) for text in list(label.values()) + ["module"])
    print(f"{'module':<{width}}  {'cells':>6}  {'cells mW':>9}  {'macros mW':>9}  {'total mW':>9}  {'share':>6}")
    for key in sorted(power, key=lambda key: -sum(power[key])):
        cell_mw, macro_mw = power[key]
        share = 100 * (cell_mw + macro_mw) / total
        print(f"{label[key]:<{width}}  {cells[key]:>6}  {cell_mw:>9.3f}  {macro_mw:>9.3f}  {cell_mw + macro_mw:>9.3f}  {share:>5.1f}%")
    print(f"{'total':<{width}}  {sum(cells.values()):>6}  {cell_sum:>9.3f}  {total - cell_sum:>9.3f}  {total:>9.3f}  {100.0:>5.1f}%")


if __name__ == "__main__":
    main()
