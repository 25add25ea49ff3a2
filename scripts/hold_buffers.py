"""Usage, from the project's root:

    openroad -python -exit scripts/hold_buffers.py tracker build/tracker/final/act_tracker.odb
    openroad -python -exit scripts/hold_buffers.py top build/top/final/act_top.odb
"""

import collections
import os
import re
import sys

import odb

DESIGNS = {"tracker": "act_tracker", "top": "act_top"}
PARTITION_MASTER = "act_tracker"
ODB_MAGIC = b"EHTABDAN"
# the resizer names its hold buffers hold<n>, in the ECO as well
HOLD_NAME = re.compile(r"(^|/)hold[0-9]+$")
BUFFER_MASTERS = ("BUF", "HB")
SCAN_FLOP = "SDFH"
SEQUENTIAL = re.compile(r"^(S?DFF|SDF|DHL|DLL|ICG)")
CONE_LIMIT = 2000
CLASSES = [
    ("scan", "scan shift (SI)"),
    ("macro", "macro or partition input"),
    ("port", "port input"),
    ("register", "register to register (D, SE)"),
    ("other", "other"),
]


def fail(message):
    print(f"hold_buffers: FAIL: {message}")
    sys.exit(1)


def is_buffer(inst):
    return inst.getMaster().getName().startswith(BUFFER_MASTERS)


def buffer_net(inst, output):
    pins = [iterm for iterm in inst.getITerms() if (iterm.isOutputSignal() if output else iterm.isInputSignal())]
    return pins[0].getNet() if len(pins) == 1 else None


# only the endpoints nearest the buffer in logic stages are kept, because the hold path that the
# buffer was inserted for is the short one, and the wider cone behind it reaches unrelated registers.
def sinks(buffer):
    level = [buffer_net(buffer, True)]
    seen = set()
    depth = 0
    while level:
        found = []
        following = []
        while level:
            net = level.pop()
            if net is None or net.getId() in seen:
                continue
            seen.add(net.getId())
            found += [("port", bterm.getName()) for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                outputs = [other.getNet() for other in inst.getITerms() if other.isOutputSignal()]
                if inst.getMaster().isBlock() or SEQUENTIAL.match(inst.getMaster().getName()):
                    found.append(("pin", iterm))
                elif is_buffer(inst):
                    level += outputs
                else:
                    following += outputs
        if found:
            return found, depth
        if len(seen) > CONE_LIMIT:
            return None, depth
        level = following
        depth += 1
    return [], depth


def starts_at_port(buffer):
    net = buffer_net(buffer, False)
    seen = set()
    while net is not None and net.getId() not in seen:
        seen.add(net.getId())
        if any(bterm.getIoType() == "INPUT" for bterm in net.getBTerms()):
            return True
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not is_buffer(drivers[0].getInst()):
            return False
        net = buffer_net(drivers[0].getInst(), False)
    return False


def sink_kind(sink):
    """Class of one sink, and a label for the sinks that fit no class."""
    kind, item = sink
    if kind == "port":
        return "other", "output port"
    inst = item.getInst()
    master = inst.getMaster()
    pin = item.getMTerm().getName()
    if master.isBlock():
        return "macro", None
    if master.getName().startswith(SCAN_FLOP):
        if pin == "SI":
            return "scan", None
        if pin in ("D", "SE"):
            return "register", None
    return "other", f"{re.sub(r'_ASAP7_.*', '', master.getName())} {pin}"


def bus(name):
    return re.sub(r"\[[0-9]+\]$", "", name)


def main():
    if len(sys.argv) != 3:
        fail("usage: hold_buffers.py tracker|top DB.odb")
    level, path = sys.argv[1:3]
    if level not in DESIGNS:
        fail(f"level is tracker or top, not {level}")
    if not os.path.isfile(path):
        fail(f"no database at {path}")
    # read_db aborts the whole process on a file that is not a database, so its magic is checked first
    with open(path, "rb") as handle:
        if handle.read(len(ODB_MAGIC)) != ODB_MAGIC:
            fail(f"{path} is not an OpenDB database")
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None:
        fail(f"cannot read {path}")
    chip = db.getChip()
    block = chip.getBlock() if chip is not None else None
    if block is None:
        fail(f"{path} holds no block")
    if block.getName() != DESIGNS[level]:
        fail(f"{path} holds {block.getName()}, not {DESIGNS[level]}")
    if level == "top" and not any(inst.getMaster().getName() == PARTITION_MASTER for inst in block.getInsts()):
        fail(f"{path} holds no instance of {PARTITION_MASTER}")

    # hold buffers by name
    buffers = [inst for inst in block.getInsts() if HOLD_NAME.search(inst.getName())]
    odd = [inst.getName() for inst in buffers if not is_buffer(inst)]
    if odd:
        fail(f"{len(odd)} cells named hold* are not buffers, such as {odd[:3]}")
    # a routed database without a single hold buffer more likely means that the resizer's naming has
    # changed than that no hold was repaired, so it fails instead of counting zero
    if not buffers:
        fail(f"{path} holds no cell named hold<n>")
    masters = collections.Counter(inst.getMaster().getName() for inst in buffers)

    # classify by sink, then by source
    counts = collections.Counter()
    logic = collections.Counter()
    endpoints = collections.defaultdict(set)
    others = collections.Counter()
    mixed = 0
    block_pins = collections.defaultdict(set)
    for inst in buffers:
        found, depth = sinks(inst)
        if found is None:
            found = []
            others[f"cone over {CONE_LIMIT} nets"] += 1
        elif not found:
            others["no sink"] += 1
        kinds = {}
        for sink in found:
            kind, label = sink_kind(sink)
            kinds.setdefault(kind, []).append(sink)
            if label:
                others[label] += 1
        mixed += len(kinds) > 1
        reached = set(kinds) | ({"port"} if starts_at_port(inst) else set())
        chosen = next(key for key, _ in CLASSES if key in reached or key == "other")
        counts[chosen] += 1
        logic[chosen] += depth > 0
        for kind, item in kinds.get(chosen, found):
            endpoints[chosen].add(item if kind == "port" else item.getId())

        for kind, item in found:
            if kind == "pin" and item.getInst().getMaster().isBlock():
                group = f"{item.getInst().getMaster().getName()} {bus(item.getMTerm().getName())}"
                block_pins[group].add((inst.getId(), item.getInst().getName()))

    # class table
    print(f"hold_buffers: {block.getName()} in {path}")
    print(f"hold buffers: {len(buffers)}, " + ", ".join(f"{count} {name}" for name, count in sorted(masters.items())))
    width = max(len(label) for _, label in CLASSES)
    print(f"{'class':<{width}}  {'buffers':>7}  {'through logic':>13}  {'endpoints':>9}")
    for key, label in CLASSES:
        print(f"{label:<{width}}  {counts[key]:>7}  {logic[key]:>13}  {len(endpoints[key]):>9}")
    print(f"{'total':<{width}}  {len(buffers):>7}  {sum(logic.values()):>13}  {len(set().union(*endpoints.values())):>9}")
    if mixed:
        print(f"{mixed} buffers reach sinks of more than one class and are counted once, in the first class of the table")
    if others:
        print("sinks of no class: " + ", ".join(f"{count} {label}" for label, count in others.most_common()))

    # macro and partition pins
    print()
    width = max(len(group) for group in list(block_pins) + ["macro or partition pin"])
    print(f"{'macro or partition pin':<{width}}  {'buffers':>7}  {'instances':>9}")
    for group in sorted(block_pins, key=lambda name: (-len(block_pins[name]), name)):
        pins = block_pins[group]
        buffers_reaching = len({buffer for buffer, _ in pins})
        print(f"{group:<{width}}  {buffers_reaching:>7}  {len({name for _, name in pins}):>9}")
    if level == "top" and not any(group.startswith(PARTITION_MASTER + " ") for group in block_pins):
        print("no hold buffer reaches a partition pin")


main()
