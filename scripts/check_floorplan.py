"""Usage, from the project's root:

    openroad -python -exit scripts/check_floorplan.py tracker build/tracker/place/act_tracker.odb
    openroad -python -exit scripts/check_floorplan.py top build/top/place/act_top.odb
"""

import math
import os
import re
import sys

import odb

UTILIZATION = 0.54
# placement and timing repair move the figure within this many points of the target
UTILIZATION_TOLERANCE = 0.02

# The target holds for the final database. A database without a clock tree is judged with the growth
# that the floorplan plans for the tree, hold buffers and repair (flow/floorplan.py).
with open(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "floorplan.py")) as source:
    FINAL_AREA_RATIO = float(re.search(r"^FINAL_AREA_RATIO = ([0-9.]+)$", source.read(), re.M).group(1))

# The spare mix and pitch are those that the flow places (flow/spares.tcl).
with open(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "spares.tcl")) as source:
    SPARES_SCRIPT = source.read()
SPARE_MIX = [(kind, cell, int(count)) for kind, cell, count in re.findall(
    r"^\s*(\w+)\s+(\w+_ASAP7_\w+)\s+([0-9]+)\s*$",
    re.search(r"^set spare_mix \{$(.*?)^\}$", SPARES_SCRIPT, re.M | re.S).group(1), re.M)]
SPARE_PITCH_UM = {design: float(pitch) for design, pitch in re.findall(
    r"^\s*(\w+)\s+([0-9.]+)\s*$", re.search(r"^set spare_pitch \{$(.*?)^\}$", SPARES_SCRIPT, re.M | re.S).group(1), re.M)}
SPARE_TIE = re.search(r"^set spare_tie (\w+)$", SPARES_SCRIPT, re.M).group(1)
if not SPARE_MIX or not SPARE_PITCH_UM:
    raise SystemExit("check_floorplan: no spare mix or pitch in flow/spares.tcl")
SPARE_NAME = re.compile(r"spare_([0-9]+)_([a-z0-9]+)_([0-9]+)")
# about 1% of the level's other standard cells
SPARE_SHARE = (0.007, 0.015)
# every point of the standard-cell area has a spare of each kind within one pitch
SPARE_REACH_PITCHES = 1.0
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
MAX_CHANNEL_UM = 12.0
OUTER_EDGE_UM = 1.0
MAX_CHAIN = 400
KEEPOUT_OFFSET_UM = 15.0
KEEPOUT_SIZE_UM = (20.0, 30.0)
KEEPOUT_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
TOP_LAYER = {"tracker": "M6", "top": "M7"}
POWER_ONLY_LAYERS = ["M8", "M9"]
PARTITION_PIN_LAYERS = {"M4", "M6"}
TOP_EDGES = {
    "south": ["tx_", "rx_", "rt_", "clk", "rst_n"],
    "north": ["cpl_", "flreq_", "flrsp_"],
    "west": ["axi_", "scan_", "bist_"],
}
EAST_PARTITIONS = {"u_tracker_se", "u_tracker_ne"}
WEST_PARTITIONS = {"u_tracker_sw", "u_tracker_nw"}

failures = []
notes = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


def um(value):
    return value / UNITS


def flow_setting(level, name):
    for path in (f"flow/{level}/config.mk", f"flow/{level}/floorplan.mk", f"flow/{level}/place.mk"):
        with open(path) as handle:
            for line in handle:
                found = re.match(rf"\s*export\s+{name}\s*\??=\s*(\S+)", line)
                if found:
                    return found.group(1)
    raise SystemExit(f"check_floorplan: no {name} in the flow settings of {level}")


def layer_number(name):
    found = re.fullmatch(r"M([0-9])", name)
    if not found:
        raise SystemExit(f"check_floorplan: unknown layer {name}")
    return int(found.group(1))


def rect(box):
    return odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())


def crosses(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


def area(inst):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight()


def utilization(block):
    core = block.getCoreArea()
    used = sum(area(inst) for inst in block.getInsts()
               if not inst.getMaster().getName().startswith(("FILLER", "DECAP")))
    return used / (core.dx() * core.dy())


def pin_edge(bterm, die):
    box = bterm.getBBox()
    if box.xMin() == die.xMin():
        return "west"
    if box.xMax() == die.xMax():
        return "east"
    if box.yMin() == die.yMin():
        return "south"
    if box.yMax() == die.yMax():
        return "north"
    return "inside"


def pin_layers(bterm):
    return {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()}


def signal_bterms(block):
    return [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]


def check_routing_layers(level, block):
    top_layer = flow_setting(level, "MAX_ROUTING_LAYER")
    check(top_layer == TOP_LAYER[level],
          f"MAX_ROUTING_LAYER is {top_layer}, the {level} uses {TOP_LAYER[level]} at most")
    limit = layer_number(TOP_LAYER[level])
    for net in block.getNets():
        supply = net.getSigType() in ("POWER", "GROUND")
        for wire in net.getSWires():
            for box in wire.getWires():
                layer = box.getTechLayer()
                if layer is None:
                    continue
                name = layer.getName()
                if not supply:
                    check(layer_number(name) <= limit, f"special wire of {net.getName()} on {name}")
                elif level == "tracker":
                    check(layer_number(name) <= limit, f"supply wire of {net.getName()} on {name}")
    for bterm in signal_bterms(block):
        for name in pin_layers(bterm):
            check(layer_number(name) <= limit, f"pin {bterm.getName()} on {name}")
    if level == "top":
        for name in POWER_ONLY_LAYERS:
            straps = [net.getName() for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")
                      for wire in net.getSWires() for box in wire.getWires()
                      if box.getTechLayer() is not None and box.getTechLayer().getName() == name]
            check(len(set(straps)) == 2, f"{name} carries straps of {sorted(set(straps))}, not of both supplies")
    else:
        supplies = [bterm for bterm in block.getBTerms() if bterm.getSigType() in ("POWER", "GROUND")]
        check(len(supplies) == 2, f"partition has {len(supplies)} supply pins")
        for bterm in supplies:
            check(pin_layers(bterm) == {"M6"}, f"supply pin {bterm.getName()} on {sorted(pin_layers(bterm))}, not M6")


def is_repeater(inst):
    """A buffer or inverter that repair placed on a chain link."""
    name = inst.getMaster().getName()
    return name.startswith(("BUF", "INV", "HB"))


def scan_sinks(net):
    """Scan inputs and scan output ports reached from a net, through repeaters only."""
    sinks = []
    ports = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        ports += [bterm.getName() for bterm in current.getBTerms() if bterm.getName().startswith("scan_out")]
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if pin == "SI" or (inst.getMaster().getName() == "act_tracker" and pin.startswith("scan_in")):
                sinks.append(iterm)
            elif is_repeater(inst):
                pending += [other.getNet() for other in inst.getITerms() if other.isOutputSignal()]
    return sinks, ports


def trace_chain(block, bterm):
    """Flops from a scan input to a scan output; partitions on the way are passed through."""
    net = bterm.getNet()
    length = 0
    seen = set()
    while True:
        if net is None or net.getId() in seen:
            return length, None, "loop or open net"
        seen.add(net.getId())
        sinks, ports = scan_sinks(net)
        if len(sinks) > 1:
            return length, None, f"net {net.getName()} feeds {len(sinks)} scan inputs"
        if not sinks:
            return length, (ports[0] if len(ports) == 1 else None), None
        iterm = sinks[0]
        inst = iterm.getInst()
        if iterm.getMTerm().getName() == "SI":
            length += 1
            net = inst.findITerm("QN").getNet()
        else:
            net = inst.findITerm(iterm.getMTerm().getName().replace("scan_in", "scan_out")).getNet()


def check_scan(block):
    plain = [inst.getName() for inst in block.getInsts()
             if inst.getMaster().getName().startswith(("DFF", "SDFL"))]
    check(not plain, f"{len(plain)} flip-flops are not scan flip-flops, such as {plain[:3]}")
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    scan_inputs = [bterm for bterm in block.getBTerms() if re.fullmatch(r"scan_in\[[0-9]+\]", bterm.getName())]
    if not check(scan_inputs, "no scan_in ports, so no chains"):
        return
    chained = 0
    longest = 0
    for bterm in scan_inputs:
        length, end, fault = trace_chain(block, bterm)
        name = bterm.getName()
        check(fault is None, f"chain from {name}: {fault}")
        check(end == name.replace("scan_in", "scan_out"), f"chain from {name} ends at {end}")
        check(length <= MAX_CHAIN, f"chain from {name} holds {length} flops, over {MAX_CHAIN}")
        chained += length
        longest = max(longest, length)
    check(chained == len(flops), f"chains hold {chained} of {len(flops)} scan flip-flops")
    notes.append(f"{len(scan_inputs)} chains, {chained} flops, longest {longest}")


def driven_from_port(net, port):
    """The net reaches the port back through buffers and inverters."""
    for _ in range(64):
        if net is None:
            return False
        if any(bterm.getName() == port for bterm in net.getBTerms()):
            return True
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not (is_repeater(drivers[0].getInst()) or drivers[0].getInst().getMaster().getName().startswith("CKINV")):
            return False
        inputs = [iterm for iterm in drivers[0].getInst().getITerms() if iterm.isInputSignal()]
        net = inputs[0].getNet() if inputs else None
    return False


def tied(iterm):
    net = iterm.getNet()
    return net is not None and any(other.isOutputSignal() and other.getInst().getMaster().getName().startswith("TIE")
                                   for other in net.getITerms())


def row_spans(block):
    """Standard-cell area as the x spans of the rows, by their lower and upper edges."""
    spans = {}
    for row in block.getRows():
        box = row.getBBox()
        spans.setdefault((box.yMin(), box.yMax()), []).append((box.xMin(), box.xMax()))
    return spans


def check_spares(block):
    design = block.getName()
    if not check(design in SPARE_PITCH_UM, f"flow/spares.tcl gives no pitch for {design}"):
        return
    pitch = SPARE_PITCH_UM[design] * UNITS
    wanted = {kind: count for kind, _, count in SPARE_MIX}
    cells = {kind: cell for kind, cell, _ in SPARE_MIX}
    groups = {}
    ties = []
    for inst in block.getInsts():
        found = SPARE_NAME.fullmatch(inst.getName())
        if not found:
            continue
        group, kind, index = found.groups()
        if kind == "tie":
            ties.append(inst)
            check(inst.getMaster().getName() == SPARE_TIE, f"{inst.getName()} is a {inst.getMaster().getName()}, not {SPARE_TIE}")
            check(inst.isDoNotTouch(), f"{inst.getName()} is not dont_touch")
            continue
        if not check(kind in wanted, f"{inst.getName()} is of no spare kind in flow/spares.tcl"):
            continue
        groups.setdefault(group, {}).setdefault(kind, {})[int(index)] = inst
    if not check(groups, "no spare cells"):
        return

    # mix and count
    counts = {kind: sum(len(members.get(kind, {})) for members in groups.values()) for kind in wanted}
    for group, members in sorted(groups.items()):
        short = [kind for kind, count in wanted.items() if len(members.get(kind, {})) != count]
        check(not short, f"spare group {group} has {', '.join(f'{len(members.get(kind, {}))} {kind}' for kind in short)}, "
                         f"the mix gives {', '.join(f'{wanted[kind]} {kind}' for kind in short)}")
    check(len(ties) >= len(groups), f"{len(ties)} spare tie cells for {len(groups)} groups")
    spares = sum(counts.values())
    others = sum(1 for inst in block.getInsts() if not inst.getMaster().isBlock()
                 and not inst.getMaster().getName().startswith(PHYSICAL_ONLY) and not SPARE_NAME.fullmatch(inst.getName()))
    share = spares / others if others else 0.0
    check(SPARE_SHARE[0] <= share <= SPARE_SHARE[1],
          f"{spares} spare cells are {100 * share:.2f}% of the {others} other standard cells, "
          f"not {100 * SPARE_SHARE[0]:.1f}% to {100 * SPARE_SHARE[1]:.1f}%")
    notes.append(f"spares: {len(groups)} groups, {spares} cells ({100 * share:.2f}% of {others}), "
                 + ", ".join(f"{counts[kind]} {kind}" for kind in wanted) + f", {len(ties)} ties")

    # cells, ties, clock and scan
    placed = []
    for group, members in sorted(groups.items()):
        for kind, by_index in members.items():
            for index, inst in by_index.items():
                name = inst.getName()
                master = inst.getMaster().getName()
                placed.append((kind, inst))
                if kind == "flop":
                    check(master.startswith("SDFH"), f"{name} is a {master}, not a scan flip-flop")
                    check(not inst.isDoNotTouch(), f"{name} is dont_touch, which stops the tree builder")
                    reset = members.get("reset", {}).get(index)
                    data = inst.findITerm("D").getNet()
                    check(reset is not None and data is not None and reset.findITerm("Y").getNet() == data,
                          f"{name}: D is not driven by its reset gate")
                    check(driven_from_port(inst.findITerm("CLK").getNet(), "clk"), f"{name}: CLK is not on the clock from clk")
                    check(driven_from_port(inst.findITerm("SE").getNet(), "scan_en"), f"{name}: SE is not on scan_en")
                    continue
                check(master == cells[kind], f"{name} is a {master}, not {cells[kind]}")
                check(inst.isDoNotTouch(), f"{name} is not dont_touch")
                loose = [iterm.getMTerm().getName() for iterm in inst.getITerms() if iterm.isInputSignal() and not tied(iterm)]
                check(not loose, f"{name}: inputs {loose} are not tied")

    # only in the standard-cell area
    spans = row_spans(block)
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    for kind, inst in placed + [("tie", inst) for inst in ties]:
        box = inst.getBBox()
        inside = any(low <= box.xMin() and box.xMax() <= high for low, high in spans.get((box.yMin(), box.yMax()), []))
        check(inside, f"{inst.getName()} at {um(box.xMin()):.3f}, {um(box.yMin()):.3f} um is not on a row")
        over = [macro.getName() for macro in macros if crosses(rect(box), rect(macro.getBBox()))]
        check(not over, f"{inst.getName()} lies over {over[0] if over else ''}")

    # spread: every point of a grid over the rows near a spare of each kind
    step = pitch / 4
    core = block.getCoreArea()
    reach = SPARE_REACH_PITCHES * pitch
    by_kind = {kind: [((inst.getBBox().xMin() + inst.getBBox().xMax()) / 2, (inst.getBBox().yMin() + inst.getBBox().yMax()) / 2)
                      for other, inst in placed if other == kind] for kind in wanted}
    missing = [kind for kind, centres in by_kind.items() if not centres]
    if not check(not missing, f"no spare {', '.join(missing)}"):
        return
    worst = (0.0, None, None)
    points = 0
    y = core.yMin() + step / 2
    while y < core.yMax():
        band = [ranges for (low, high), ranges in spans.items() if low <= y < high]
        x = core.xMin() + step / 2
        while x < core.xMax():
            if any(low <= x < high for ranges in band for low, high in ranges):
                points += 1
                for kind, centres in by_kind.items():
                    nearest = min(math.hypot(x - cx, y - cy) for cx, cy in centres)
                    if nearest > worst[0]:
                        worst = (nearest, kind, (x, y))
            x += step
        y += step
    if not check(points, "no row under the spread grid"):
        return
    check(worst[0] <= reach, f"the nearest spare {worst[1]} is {um(worst[0]):.1f} um from {um(worst[2][0]):.1f}, "
                             f"{um(worst[2][1]):.1f} um, over the {um(reach):.1f} um reach")
    notes.append(f"spares: {points} points of the standard-cell area at {um(step):.2f} um, "
                 f"farthest from a spare of some kind {um(worst[0]):.1f} um (reach {um(reach):.1f} um)")


def check_pins_on_tracks(block, inst):
    """Every signal pin of a register file must have an M4 track through its centre."""
    tech = block.getDataBase().getTech()
    layer = tech.findLayer("M4")
    grid = block.findTrackGrid(layer)
    if not check(grid is not None, "no M4 track grid"):
        return
    tracks = set(grid.getGridY())
    missed = []
    # a mirror in x leaves the pins' heights as they are
    if inst.getOrient() not in ("R0", "MY"):
        return
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in iterm.getMTerm().getMPins():
            for box in mpin.getGeometry():
                if box.getTechLayer() is None or box.getTechLayer().getName() != "M4":
                    continue
                centre = inst.getBBox().yMin() + (box.yMin() + box.yMax()) // 2
                if centre not in tracks:
                    missed.append(iterm.getMTerm().getName())
    check(not missed, f"{inst.getName()}: {len(missed)} pins off the M4 tracks, first {missed[:1]}")


def check_tracker(block):
    core = block.getCoreArea()
    die = block.getDieArea()
    value = utilization(block)
    if any(inst.getName().startswith("clkbuf_") for inst in block.getInsts()):
        notes.append(f"utilization {100 * value:.1f}%")
    else:
        notes.append(f"utilization {100 * value:.1f}% placed, {100 * value * FINAL_AREA_RATIO:.1f}% with the planned growth of {FINAL_AREA_RATIO}")
        value *= FINAL_AREA_RATIO
    check(abs(value - UTILIZATION) <= UTILIZATION_TOLERANCE,
          f"utilization {100 * value:.1f}%, target {100 * UTILIZATION:.0f}% within {100 * UTILIZATION_TOLERANCE:.0f} points")

    for bterm in signal_bterms(block):
        check(pin_edge(bterm, die) == "west", f"pin {bterm.getName()} on the {pin_edge(bterm, die)} edge, not west")
        check(pin_layers(bterm) <= PARTITION_PIN_LAYERS, f"pin {bterm.getName()} on {sorted(pin_layers(bterm))}")

    columns = {}
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        found = re.search(r"u_bank([01])_(state|acks)", inst.getName())
        if not check(found, f"macro {inst.getName()} is not a bank macro"):
            continue
        check(inst.getOrient() == "R0", f"{inst.getName()} in {inst.getOrient()}, pins must face west (R0)")
        check_pins_on_tracks(block, inst)
        columns.setdefault(int(found.group(1)), {})[found.group(2)] = inst.getBBox()
    if check(sorted(columns) == [0, 1] and all(len(column) == 2 for column in columns.values()),
             "bank macros missing"):
        for bank, column in columns.items():
            check(column["state"].xMin() == column["acks"].xMin(), f"bank {bank} macros are not in one column")
            check(column["state"].yMin() >= column["acks"].yMax(), f"bank {bank} state macro is not above its acks macro")
        check(columns[1]["state"].xMin() > columns[0]["state"].xMax(), "bank 1's column is not east of bank 0's")
        # the column may stand a few sites in from the edge
        edge_gap = (core.xMax() - columns[1]["state"].xMax()) / block.getDbUnitsPerMicron()
        check(0 <= edge_gap <= OUTER_EDGE_UM, f"bank 1's column is {edge_gap:.3f} um from the outer edge")


def check_top(block, tech):
    die = block.getDieArea()
    partitions = {inst.getName(): inst for inst in block.getInsts()
                  if inst.getMaster().getName() == "act_tracker"}
    if not check(set(partitions) == EAST_PARTITIONS | WEST_PARTITIONS, f"partitions {sorted(partitions)}"):
        return
    for name, inst in partitions.items():
        expected = "R0" if name in EAST_PARTITIONS else "MY"
        check(inst.getOrient() == expected, f"{name} in {inst.getOrient()}, expected {expected}")
    box = {name: inst.getBBox() for name, inst in partitions.items()}
    spine_west = max(box["u_tracker_sw"].xMax(), box["u_tracker_nw"].xMax())
    spine_east = min(box["u_tracker_se"].xMin(), box["u_tracker_ne"].xMin())
    centre = (spine_west + spine_east) / 2
    notes.append(f"spine {um(spine_east - spine_west):.2f} um")
    for south, north in (("u_tracker_sw", "u_tracker_nw"), ("u_tracker_se", "u_tracker_ne")):
        channel = um(box[north].yMin() - box[south].yMax())
        check(0 < channel <= MAX_CHANNEL_UM, f"channel between {south} and {north} is {channel:.2f} um")
        notes.append(f"channel {south[-2:]}-{north[-2:]} {channel:.2f} um")

    # macros face the spine: R0 east of it, MY west of it
    for inst in block.getInsts():
        if inst.getMaster().getName() == "fakeregfile_128x64":
            bbox = inst.getBBox()
            expected = "MY" if (bbox.xMin() + bbox.xMax()) / 2 < centre else "R0"
            check(inst.getOrient() == expected, f"{inst.getName()} in {inst.getOrient()}, its pins must face the spine")
            check_pins_on_tracks(block, inst)

    # keep-out: placement blockage, routing blockages on M1 to M7, and nothing placed or drawn in it
    x0 = centre + KEEPOUT_OFFSET_UM * UNITS
    expected = (round(x0), die.yMin(), round(x0 + KEEPOUT_SIZE_UM[0] * UNITS), die.yMin() + round(KEEPOUT_SIZE_UM[1] * UNITS))
    keepout = odb.Rect(*expected)

    def near(rect):
        return all(abs(a - b) <= 10 for a, b in zip((rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()), expected))

    check(any(near(rect(blockage.getBBox())) for blockage in block.getBlockages()),
          f"no placement blockage at the keep-out {[um(value) for value in expected]}")
    layers = {obstruction.getBBox().getTechLayer().getName() for obstruction in block.getObstructions()
              if obstruction.getBBox().getTechLayer() is not None and near(rect(obstruction.getBBox()))}
    check(set(KEEPOUT_LAYERS) <= layers, f"keep-out routing blockages missing on {sorted(set(KEEPOUT_LAYERS) - layers)}")
    inside = [inst.getName() for inst in block.getInsts() if inst.isPlaced() and crosses(rect(inst.getBBox()), keepout)]
    check(not inside, f"{len(inside)} instances in the keep-out, such as {inside[:3]}")
    rows = [row.getName() for row in block.getRows() if crosses(row.getBBox(), keepout)]
    check(not rows, f"rows {rows[:3]} cross the keep-out")
    for net in block.getNets():
        for wire in net.getSWires():
            for shape in wire.getWires():
                layer = shape.getTechLayer()
                if layer is not None and layer.getName() in KEEPOUT_LAYERS and crosses(rect(shape), keepout):
                    check(False, f"{net.getName()} has a {layer.getName()} shape in the keep-out")

    # pin sides, with the south pins between the south-west partition and the keep-out
    for bterm in signal_bterms(block):
        name = bterm.getName()
        side = pin_edge(bterm, die)
        wanted = [edge for edge, prefixes in TOP_EDGES.items()
                  if any(name == prefix or name.startswith(prefix) for prefix in prefixes)]
        if not check(wanted, f"pin {name} has no edge assignment"):
            continue
        check(side == wanted[0], f"pin {name} on the {side} edge, assigned {wanted[0]}")
        if wanted[0] == "south":
            pin = bterm.getBBox()
            check(box["u_tracker_sw"].xMax() <= pin.xMin() and pin.xMax() <= keepout.xMin(),
                  f"pin {name} at {um(pin.xMin()):.2f} um is not between the south-west partition and the keep-out")
    notes.append(f"utilization {100 * utilization(block):.1f}% (top, for information)")


def main():
    global UNITS
    level, path = sys.argv[1:3]
    if level not in TOP_LAYER:
        raise SystemExit(f"check_floorplan: level is tracker or top, not {level}")
    if not os.path.isfile(path):
        raise SystemExit(f"check_floorplan: no database at {path}")
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None:
        raise SystemExit(f"check_floorplan: cannot read {path}")
    block = db.getChip().getBlock()
    UNITS = block.getDbUnitsPerMicron()
    unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
    check(not unplaced, f"{len(unplaced)} instances are not placed")
    if level == "tracker":
        check_tracker(block)
    else:
        check_top(block, db.getTech())
    check_routing_layers(level, block)
    check_scan(block)
    check_spares(block)
    for note in notes:
        print(f"check_floorplan: {level}: {note}")
    for failure in failures:
        print(f"check_floorplan: {level}: FAIL {failure}")
    print(f"check_floorplan: {level}: {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


main()
