"""Usage, from the project's root:

    openroad -python -exit scripts/area_by_kind.py tracker build/tracker/final/act_tracker.odb
    openroad -python -exit scripts/area_by_kind.py top build/top/final/act_top.odb build/signoff/act_top

With the folder of a sign-off run that held the power group, the power of each kind is added.
"""

import ast
import collections
import json
import os
import re
import sys
import types

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_breakdown  # noqa: E402


# hold_buffers.py runs its main() when it is imported, so its definitions are read without that call
def hold_definitions():
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "hold_buffers.py")
    tree = ast.parse(open(path).read(), path)
    tree.body = [node for node in tree.body if not (isinstance(node, ast.Expr) and isinstance(node.value, ast.Call))]
    module = types.ModuleType("hold_buffers")
    exec(compile(tree, path, "exec"), module.__dict__)
    return module


hold = hold_definitions()

# clock tree synthesis names its buffers clkbuf_* and its dummy loads clkload<n>
CLOCK_NAME = re.compile(r"(^|/)(clkbuf_|clkinv_|clkload[0-9]+$)")
CLOCK_GATE = "ICG"
INVERTERS = ("INV", "CKINV")
# The resizer names its buffers after the repair that made them: place<n> in repair_design during
# placement, wire, fanout, load_slew, split and rebuffer in the later repairs, input<n> and output<n>
# at the ports. The scan stitch buffers each scan port itself, as scan_in_<n>__buffer and
# scan_out_<n>__buffer. A buffer under any other name than Yosys's _<n>_ fails the script, so that a
# new naming is classified by hand rather than counted as logic.
REPAIR_NAME = re.compile(r"(^|/)((place|wire|fanout|split|rebuffer|input|output|max_length|load_slew)[0-9]+|scan_(in|out)_[0-9]+__buffer)$")
SYNTHESIS_NAME = re.compile(r"(^|/)_[0-9]+_$")
# timing repair clones a driver as clone<n>, so a cloned buffer is a repair buffer and a cloned gate is logic
CLONE_NAME = re.compile(r"(^|/)clone[0-9]+$")
CELL_KINDS = [
    ("logic", "logic"),
    ("flop", "flip-flops"),
    ("clock", "clock tree"),
    ("hold", "hold buffers"),
    ("repair", "repair and port buffers"),
    ("spare", "spare cells"),
]
MODULE_COLUMNS = ["logic", "flip-flops", "clock tree", "hold", "repair", "spare", "total mW"]
# flow/spares.tcl names every spare cell and its tie cells spare_<group>_<kind>_<n>
SPARE_NAME = re.compile(r"(^|/)spare_[0-9]+_")
OTHER_KINDS = [
    ("partition", "partitions"),
    ("macro", "register files"),
    ("tap", "taps"),
    ("fill", "fill and decap"),
]
# the placement check's cell_area_um2 is rounded to the tenth of a um2
AREA_TOLERANCE = 0.1


def fail(message):
    print(f"area_by_kind: FAIL: {message}")
    sys.exit(1)


def open_block(level, path):
    if level not in hold.DESIGNS:
        fail(f"level is tracker or top, not {level}")
    if not os.path.isfile(path):
        fail(f"no database at {path}")
    # read_db aborts the process on a file that is not a database
    with open(path, "rb") as handle:
        magic = handle.read(len(hold.ODB_MAGIC))
    if magic != hold.ODB_MAGIC:
        fail(f"{path} is not an OpenDB database")
    db = odb.dbDatabase.create()
    chip = db.getChip() if odb.read_db(db, path) is not None else None
    block = chip.getBlock() if chip is not None else None
    if block is None or block.getName() != hold.DESIGNS[level]:
        fail(f"{path} holds no block {hold.DESIGNS[level]}")
    return block


def drives_clock(inst):
    nets = [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]
    return any(net.getSigType() == "CLOCK" for net in nets)


def kind_of(inst):
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock():
        return "partition" if name == hold.PARTITION_MASTER else "macro"
    if not any(mterm.getSigType() not in ("POWER", "GROUND") for mterm in master.getMTerms()):
        return "tap" if "WELLTAP" in master.getType() else "fill"
    if SPARE_NAME.search(inst.getName()):
        return "spare"
    repeater = hold.is_buffer(inst) or name.startswith(INVERTERS)
    if hold.HOLD_NAME.search(inst.getName()):
        return "hold"
    if name.startswith(CLOCK_GATE) or CLOCK_NAME.search(inst.getName()) or repeater and drives_clock(inst):
        return "clock"
    if repeater and CLONE_NAME.search(inst.getName()):
        return "repair"
    if REPAIR_NAME.search(inst.getName()):
        if not repeater:
            fail(f"{inst.getName()} is named as a repair buffer but is a {name}")
        return "repair"
    if hold.SEQUENTIAL.match(name):
        return "flop"
    if hold.is_buffer(inst) and not SYNTHESIS_NAME.search(inst.getName()):
        fail(f"buffer {inst.getName()} ({name}) has a name of no known kind")
    return "logic"


def instance_power(folder, block):
    """Milliwatts of each instance from a sign-off power run, counted as the power check counts them."""
    design, _, blocks, _, rows = power_breakdown.read_power(folder)
    if design != block.getName():
        fail(f"the power run in {folder} is of {design}, not {block.getName()}")
    power = {name: watts * 1e3 + blocks.get(cell, 0.0) for name, cell, _, _, _, watts in rows}
    names = {inst.getName().replace("\\", "") for inst in block.getInsts()}
    if names != power.keys():
        missing = sorted(names ^ power.keys())
        fail(f"{len(missing)} instances are in only one of the database and the power run, such as {missing[:3]}")
    report = json.load(open(os.path.join(folder, "report.json")))
    return power, report.get("figures", {}).get("cell_area_um2")


def main():
    if len(sys.argv) not in (3, 4):
        fail("usage: area_by_kind.py tracker|top DB.odb [SIGNOFF_FOLDER]")
    level, path = sys.argv[1:3]
    block = open_block(level, path)
    power, signoff_area = instance_power(sys.argv[3], block) if len(sys.argv) == 4 else (None, None)
    micron = block.getDbUnitsPerMicron()

    # cells by kind
    cells = collections.Counter()
    area = collections.Counter()
    milliwatts = collections.Counter()
    modules = collections.defaultdict(collections.Counter)
    masters = collections.defaultdict(collections.Counter)
    for inst in block.getInsts():
        kind = kind_of(inst)
        master = inst.getMaster()
        cells[kind] += 1
        area[kind] += master.getWidth() * master.getHeight() / micron**2
        masters[kind][re.sub(r"_ASAP7_.*", "", master.getName())] += 1
        if power is not None:
            name = inst.getName().replace("\\", "")
            milliwatts[kind] += power[name]
            modules[power_breakdown.module(name, 1)][kind] += power[name]
    if not cells["hold"] or not cells["clock"]:
        fail(f"{path} holds no {'hold buffer' if not cells['hold'] else 'clock tree cell'}, so it is not a final database")
    cell_area = sum(area[key] for key, _ in CELL_KINDS)
    if signoff_area is not None and abs(cell_area - signoff_area) > AREA_TOLERANCE:
        fail(f"standard cells cover {cell_area:.1f} um2, and the placement check gives {signoff_area:.1f} um2")
    cell_power = sum(milliwatts[key] for key, _ in CELL_KINDS)

    # kind table
    print(f"area_by_kind: {block.getName()} in {path}" + (f", power of {sys.argv[3]}" if power is not None else ""))
    width = max(len(label) for _, label in CELL_KINDS + OTHER_KINDS + [(None, "standard cells")])
    heading = f"{'kind':<{width}}  {'cells':>6}  {'area um2':>9}  {'share':>6}"
    print(heading + (f"  {'power mW':>9}  {'share':>6}" if power is not None else ""))

    def row(label, count, um2, mw, shares):
        line = f"{label:<{width}}  {count:>6}  {um2:>9.1f}  " + (f"{100 * um2 / cell_area:>5.1f}%" if shares else " " * 6)
        if power is not None:
            line += f"  {mw:>9.3f}  " + (f"{100 * mw / cell_power:>5.1f}%" if shares else "")
        print(line.rstrip())

    for key, label in CELL_KINDS:
        row(label, cells[key], area[key], milliwatts[key], True)
    row("standard cells", sum(cells[key] for key, _ in CELL_KINDS), cell_area, cell_power, True)
    for key, label in OTHER_KINDS:
        if cells[key]:
            row(label, cells[key], area[key], milliwatts[key], False)
    if signoff_area is not None:
        print(f"the placement check gives {signoff_area:.1f} um2 of standard cells")

    # standard-cell power by module
    if power is not None:
        print()
        label = {key: key or f"{block.getName()} own cells" for key in modules}
        width = max(len(text) for text in list(label.values()) + ["module"])
        print(f"{'module':<{width}}" + "".join(f"  {text:>10}" for text in MODULE_COLUMNS))
        for key in sorted(modules, key=lambda key: -sum(modules[key][kind] for kind, _ in CELL_KINDS)):
            figures = [modules[key][kind] for kind, _ in CELL_KINDS]
            print(f"{label[key]:<{width}}" + "".join(f"  {value:>10.3f}" for value in figures + [sum(figures)]))

    # masters of the inserted kinds
    print()
    for key, label in CELL_KINDS[2:]:
        print(f"{label}: " + ", ".join(f"{count} {name}" for name, count in masters[key].most_common()))


if __name__ == "__main__":
    main()
