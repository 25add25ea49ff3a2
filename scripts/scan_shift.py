#!/usr/bin/env python3
"""Usage, from the project's root:

    python3 scripts/scan_shift.py build/tracker/place/act_tracker.odb
    python3 scripts/scan_shift.py build/top/place/act_top.odb --partition build/tracker/place/act_tracker.odb
"""

import argparse
import glob
import gzip
import json
import os
import random
import re
import shutil
import subprocess
import sys

MAX_CHAIN = 400
PARTITION_MASTER = "act_tracker"
MACRO_MODELS = {"fakeregfile_128x64": "tb/fakeregfile_128x64.sv"}
LIBERTY_GLOB = "platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*"
SIMULATION_TIMEOUT = 3600


def fail(message):
    print(f"scan_shift: FAIL: {message}")
    sys.exit(1)


# liberty cell models

def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_liberty(paths, wanted):
    """Pins, functions and state groups of the wanted cells."""
    cells = {}
    for path in paths:
        cell = None
        group = None
        depth = 0
        with open_text(path) as handle:
            for line in handle:
                text = line.strip()
                if depth == 1:
                    found = re.match(r"cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text)
                    if found:
                        name = found.group(1)
                        cell = None
                        if name in wanted and name not in cells:
                            cell = {"pins": {}, "order": [], "state": None, "gate": None}
                            cells[name] = cell
                elif depth == 2 and cell is not None:
                    group = None
                    found = re.match(r"(pin|ff|latch|statetable)\s*\(([^)]*)\)\s*\{", text)
                    if found:
                        kind, argument = found.groups()
                        if kind == "pin":
                            group = {"name": argument.strip().strip('"')}
                            cell["pins"][group["name"]] = group
                            cell["order"].append(group["name"])
                        else:
                            group = {"kind": kind, "vars": [a.strip().strip('"') for a in argument.split(",")]}
                            cell["state"] = group
                    found = re.match(r"clock_gating_integrated_cell\s*:\s*\"?(\w+)", text)
                    if found:
                        cell["gate"] = found.group(1)
                elif depth == 3 and group is not None:
                    found = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", text)
                    if found:
                        group[found.group(1)] = found.group(2).strip()
                depth += text.count("{") - text.count("}")
    return cells


def verilog_expression(function):
    tokens = re.findall(r"[A-Za-z_][\w]*|[!'*&+|^()01]|\S", function)
    output = []
    previous_operand = False
    for token in tokens:
        operand_start = re.fullmatch(r"[A-Za-z_]\w*|[01]|\(|!", token) is not None
        if previous_operand and operand_start:
            output.append("&")
        if re.fullmatch(r"[A-Za-z_]\w*", token):
            output.append(token)
        elif token in "01":
            output.append(f"1'b{token}")
        elif token == "!":
            output.append("~")
        elif token in ("*", "&"):
            output.append("&")
        elif token in ("+", "|"):
            output.append("|")
        elif token in ("^", "(", ")"):
            output.append(token)
        else:
            raise ValueError(f"unsupported token {token!r} in Liberty function {function!r}")
        previous_operand = re.fullmatch(r"[A-Za-z_]\w*|[01]|\)", token) is not None
    return " ".join(output)


def cell_model(name, cell):
    pins = cell["pins"]
    ports = ", ".join(pin for pin in cell["order"] if pins[pin].get("direction") != "internal")
    lines = [f"module {name} ({ports});"]
    for pin in cell["order"]:
        direction = pins[pin].get("direction", "input")
        if direction == "internal":
            continue
        lines.append(f"  {'output' if direction == 'output' else 'input'} {pin};")
    if cell["gate"]:
        # the enable latch is open while the clock is low, as in every latch_posedge gate of the kit
        clock = next(p for p, g in pins.items() if g.get("clock_gate_clock_pin") == "true")
        enables = [p for p, g in pins.items()
                   if g.get("clock_gate_enable_pin") == "true" or g.get("clock_gate_test_pin") == "true"]
        output = next(p for p, g in pins.items() if g.get("clock_gate_out_pin") == "true")
        if not cell["gate"].startswith("latch_posedge"):
            raise ValueError(f"{name}: clock gate style {cell['gate']} has no model")
        lines.append("  reg enable_latched;")
        lines.append(f"  always @({' or '.join([clock] + enables)}) if (!{clock}) enable_latched = {' | '.join(enables)};")
        lines.append(f"  assign {output} = {clock} & enable_latched;")
    elif cell["state"] is not None:
        state = cell["state"]
        if state["kind"] == "statetable":
            raise ValueError(f"{name}: a state table outside a clock gate has no model")
        variable, inverse = state["vars"]
        lines.append(f"  reg {variable};")
        lines.append(f"  wire {inverse} = ~{variable};")
        if state["kind"] == "ff":
            lines.append(f"  wire clocked = {verilog_expression(state['clocked_on'])};")
            lines.append(f"  wire next_state = {verilog_expression(state['next_state'])};")
            events = ["posedge clocked"]
            body = f"{variable} <= next_state;"
            for key, value in (("clear", "1'b0"), ("preset", "1'b1")):
                if key in state:
                    lines.append(f"  wire {key}_active = {verilog_expression(state[key])};")
                    events.append(f"posedge {key}_active")
                    body = f"if ({key}_active) {variable} <= {value}; else {body}"
            lines.append(f"  always @({' or '.join(events)}) {body}")
        else:
            lines.append(f"  wire enable = {verilog_expression(state['enable'])};")
            lines.append(f"  wire data = {verilog_expression(state['data_in'])};")
            lines.append(f"  always @(enable or data) if (enable) {variable} = data;")
    for pin in cell["order"]:
        group = pins[pin]
        if group.get("direction") != "output" or cell["gate"]:
            continue
        if "function" not in group:
            raise ValueError(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {verilog_expression(group['function'])};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def netlist_cells(paths):
    """Cell types instantiated and modules defined in the netlists."""
    used = set()
    defined = set()
    connected = set()
    for path in paths:
        with open(path) as handle:
            for line in handle:
                found = re.match(r"\s*module\s+(\w+)", line)
                if found:
                    defined.add(found.group(1))
                    continue
                found = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.?)", line)
                if found and found.group(1) not in ("module", "input", "output", "wire", "assign", "inout"):
                    used.add(found.group(1))
                    if found.group(3) != ")":
                        connected.add(found.group(1))
    return used, defined, used - connected


def write_cell_models(netlists, path, extra_models=()):
    """Verilog models for every kit cell in the netlists, from the Liberty functions."""
    used, defined, physical = netlist_cells(netlists)
    wanted = used - defined - set(MACRO_MODELS) - set(extra_models)
    libraries = sorted(glob.glob(os.path.join(os.environ["FLOW_HOME"], LIBERTY_GLOB)))
    libraries = [library for library in libraries if "FAKE" not in library]
    if not libraries:
        fail("no Liberty files under $FLOW_HOME for the cell models")
    cells = read_liberty(libraries, wanted)
    # taps and fillers have no Liberty view and no signal pins
    missing = sorted(wanted - set(cells) - physical)
    if missing:
        fail(f"no Liberty cell for {', '.join(missing[:10])}")
    with open(path, "w") as handle:
        handle.write(f"// generated by scripts/scan_shift.py from the Liberty functions of {len(libraries)} files\n")
        for name in sorted(cells):
            handle.write(cell_model(name, cells[name]))
        for name in sorted(wanted - set(cells)):
            handle.write(f"module {name} ();\nendmodule\n")
    macro_files = [MACRO_MODELS[name] for name in sorted(used & set(MACRO_MODELS))]
    return macro_files


# database access, run inside openroad -python

def export_database(database, netlist, chains):
    """Netlist and chain segments of one database, written by openroad."""
    script = os.path.abspath(__file__)
    command = ["openroad", "-python", "-no_splash", "-exit", script, "--export", database, netlist, chains]
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    if result.returncode != 0 or not os.path.exists(chains):
        print(result.stdout[-4000:], result.stderr[-4000:])
        fail(f"openroad could not read {database}")


def export_in_openroad(database, netlist, chains):
    from openroad import Design, Tech

    tech = Tech()
    design = Design(tech)
    design.readDb(database)
    design.evalTclString(f"write_verilog {netlist}")
    block = design.getBlock()

    def is_repeater(inst):
        return re.match(r"(BUF|INV|HB)", inst.getMaster().getName()) is not None

    def output_net(inst):
        outputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal()]
        return outputs[0] if outputs else None

    def scan_sinks(net, inverted):
        """Scan sinks reached from a net through repeaters, with the inversions on the way."""
        sinks = []
        pending = [(net, inverted)]
        seen = set()
        while pending:
            current, parity = pending.pop()
            if current is None or current.getId() in seen:
                continue
            seen.add(current.getId())
            for bterm in current.getBTerms():
                if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                    sinks.append(("port", bterm.getName(), parity))
            for iterm in current.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                pin = iterm.getMTerm().getName()
                master = inst.getMaster().getName()
                if master.startswith("SDFH") and pin == "SI":
                    sinks.append(("flop", inst.getName(), parity))
                elif master == PARTITION_MASTER and pin.startswith("scan_in"):
                    sinks.append(("partition", f"{inst.getName()}/{pin}", parity))
                elif is_repeater(inst):
                    pending.append((output_net(inst), parity ^ master.startswith("INV")))
        return sinks

    def trace(net):
        flops = []
        inversions = 0
        while True:
            sinks = scan_sinks(net, 0)
            if len(sinks) != 1:
                reached = ", ".join(f"{kind} {name}" for kind, name, _ in sinks[:4]) or "nothing"
                return {"flops": flops, "inversions": inversions, "end": None,
                        "error": f"net {net.getName() if net else 'none'} reaches {reached}"}
            kind, name, parity = sinks[0]
            inversions += parity
            if kind != "flop":
                return {"flops": flops, "inversions": inversions, "end": name, "error": None}
            if name in flops:
                return {"flops": flops, "inversions": inversions, "end": None, "error": f"loop at {name}"}
            flops.append(name)
            inversions += 1
            net = block.findInst(name).findITerm("QN").getNet()

    segments = {}
    ports = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        ports.append([bterm.getName(), bterm.getIoType()])
        if re.fullmatch(r"scan_in\[[0-9]+\]", bterm.getName()):
            segments[bterm.getName()] = trace(bterm.getNet())
    partitions = []
    for inst in block.getInsts():
        if inst.getMaster().getName() != PARTITION_MASTER:
            continue
        partitions.append(inst.getName())
        for iterm in inst.getITerms():
            if iterm.getMTerm().getName().startswith("scan_out") and iterm.getNet() is not None:
                segments[f"{inst.getName()}/{iterm.getMTerm().getName()}"] = trace(iterm.getNet())
    scan_flops = sorted(inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH"))
    with open(chains, "w") as handle:
        json.dump({"design": block.getName(), "ports": ports, "segments": segments,
                   "partitions": partitions, "scan_flops": scan_flops}, handle)


# chains

def chain_map(level, partition):
    """Each scan_in port of a level to its scan_out port, with length and inversions."""
    chains = {}
    for start, segment in level["segments"].items():
        if not start.startswith("scan_in"):
            continue
        length = 0
        inversions = 0
        flops = []
        error = None
        current = segment
        while True:
            if current["error"]:
                error = current["error"]
                length += len(current["flops"])
                flops += current["flops"]
                break
            length += len(current["flops"])
            inversions += current["inversions"]
            flops += current["flops"]
            end = current["end"]
            if end.startswith("scan_out"):
                break
            instance, pin = end.rsplit("/", 1)
            if partition is None:
                error = f"chain enters {instance}, and no partition database was given"
                break
            inner = partition.get(pin)
            if inner is None or inner["error"]:
                error = f"partition chain from {pin} is broken"
                break
            length += inner["length"]
            inversions += inner["inversions"]
            flops += [f"{instance}/{name}" for name in inner["flops"]]
            current = level["segments"].get(f"{instance}/{inner['end']}")
            if current is None:
                error = f"{instance}/{inner['end']} drives nothing"
                break
        chains[start] = {"length": length, "inversions": inversions, "flops": flops,
                         "end": None if error else current["end"], "error": error}
    return chains


def port_index(name):
    return int(re.search(r"\[([0-9]+)\]", name).group(1))


def bench_ports(ports):
    """Buses and scalars of the top module, with their directions."""
    buses = {}
    for name, direction in ports:
        found = re.fullmatch(r"(\w+)\[([0-9]+)\]", name)
        base, index = (found.group(1), int(found.group(2))) if found else (name, None)
        entry = buses.setdefault(base, {"direction": direction, "width": 0, "bus": found is not None})
        if index is not None:
            entry["width"] = max(entry["width"], index + 1)
    return buses


def write_bench(path, design, ports, cycles, pattern_file, results_file):
    buses = bench_ports(ports)
    held_high = {"scan_en", "scan_mode", "rst_n", "axi_rst_n"}
    lines = ["`timescale 1ns/1ps", "// generated by scripts/scan_shift.py", "module scan_shift_tb;"]
    for name, entry in sorted(buses.items()):
        width = f"[{entry['width'] - 1}:0] " if entry["bus"] else ""
        if entry["direction"] == "INPUT":
            value = "'1" if name in held_high else "'0"
            lines.append(f"  reg {width}{name} = {value};")
        else:
            lines.append(f"  wire {width}{name};")
    connections = ", ".join(f".{name}({name})" for name in sorted(buses))
    lines += [
        f"  {design} dut ({connections});",
        f"  reg [{buses['scan_in']['width'] - 1}:0] pattern [0:{cycles - 1}];",
        "  integer cycle;",
        "  integer results;",
        "  initial begin",
        f"    $readmemb(\"{pattern_file}\", pattern);",
        f"    results = $fopen(\"{results_file}\", \"w\");",
        "    clk = 1'b0;",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      #5 clk = 1'b1;",
        "      #5 clk = 1'b0;",
        "      #1 $fdisplay(results, \"%0d %b\", cycle, scan_out);",
        "      scan_in = pattern[cycle];",
        "    end",
        "    $fclose(results);",
        "    $display(\"SHIFT DONE\");",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    if len(sys.argv) > 1 and sys.argv[1] == "--export":
        export_in_openroad(*sys.argv[2:5])
        return

    parser = argparse.ArgumentParser(description="scan shift simulation through every chain")
    parser.add_argument("database", help="stitched database (.odb) of the level")
    parser.add_argument("--partition", help="stitched database of act_tracker, needed at the top")
    parser.add_argument("--work", default="build/checks/scan_shift", help="folder for netlists, models and bench")
    parser.add_argument("--max-chain", type=int, default=MAX_CHAIN)
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()

    for tool in ("openroad", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on the path")
    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set")
    for path in [options.database] + ([options.partition] if options.partition else []):
        if not os.path.exists(path):
            fail(f"no database {path}")
    os.makedirs(options.work, exist_ok=True)
    work = os.path.abspath(options.work)

    # trace
    level_netlist = os.path.join(work, "level.v")
    level_chains = os.path.join(work, "level.json")
    export_database(options.database, level_netlist, level_chains)
    level = json.load(open(level_chains))
    if level["partitions"] and not options.partition:
        fail(f"{level['design']} holds {len(level['partitions'])} partitions, and no partition database was given")
    netlists = [level_netlist]
    partition = None
    partition_chains = None
    if options.partition:
        partition_netlist = os.path.join(work, "partition.v")
        partition_json = os.path.join(work, "partition.json")
        export_database(options.partition, partition_netlist, partition_json)
        partition = json.load(open(partition_json))
        partition_chains = chain_map(partition, None)
        if level["partitions"]:
            netlists.append(partition_netlist)
    chains = chain_map(level, partition_chains)

    if not chains:
        fail(f"{options.database} has no scan_in ports")
    broken = {name: chain["error"] for name, chain in chains.items() if chain["error"]}
    stitched = [name for name, chain in chains.items() if chain["length"] > 0]
    if not stitched:
        fail(f"no chain is stitched in {options.database}: " + next(iter(broken.values()), "no flops reached"))

    # structure
    problems = []
    for name in sorted(chains, key=port_index):
        chain = chains[name]
        if chain["error"]:
            problems.append(f"{name}: {chain['error']} after {chain['length']} flops")
            continue
        print(f"chain {name} -> {chain['end']}: {chain['length']} flops, {chain['inversions']} inversions")
        if chain["length"] == 0:
            problems.append(f"{name}: no flops")
        if chain["length"] > options.max_chain:
            problems.append(f"{name}: {chain['length']} flops, over the limit of {options.max_chain}")
    chained = [flop for chain in chains.values() for flop in chain["flops"]]
    own_flops = set(level["scan_flops"])
    own_chained = {flop for flop in chained if "/" not in flop or flop in own_flops}
    if len(chained) != len(set(chained)):
        problems.append("a flop sits in more than one chain")
    left_out = own_flops - own_chained
    if left_out:
        problems.append(f"{len(left_out)} scan flops of {level['design']} are in no chain, such as {sorted(left_out)[:3]}")
    if level["partitions"]:
        partition_flops = set(partition["scan_flops"])
        for instance in level["partitions"]:
            reached = {flop.split("/", 1)[1] for flop in chained if flop.startswith(f"{instance}/")}
            if reached != partition_flops:
                problems.append(f"chains reach {len(reached)} of the {len(partition_flops)} scan flops in {instance}")
    lengths = [chain["length"] for chain in chains.values() if not chain["error"]]
    through = sum(1 for chain in chains.values() if any("/" in flop and flop not in own_flops for flop in chain["flops"]))
    print(f"{len(chains)} chains ({len(chains) - through} of {level['design']}, {through} through partitions), "
          f"{len(chained)} flops, longest {max(lengths, default=0)}, shortest {min(lengths, default=0)}")

    # simulation
    good = {name: chain for name, chain in chains.items() if not chain["error"] and chain["length"] > 0}
    width = max(port_index(name) for name, _ in level["ports"] if name.startswith("scan_in")) + 1
    extra = 64
    cycles = max(chain["length"] for chain in good.values()) + extra
    randomizer = random.Random(options.seed)
    pattern = [[randomizer.randint(0, 1) for _ in range(width)] for _ in range(cycles)]
    pattern_file = os.path.join(work, "pattern.txt")
    with open(pattern_file, "w") as handle:
        for row in pattern:
            handle.write("".join(str(bit) for bit in reversed(row)) + "\n")
    models = os.path.join(work, "cells.v")
    macro_files = write_cell_models(netlists, models)
    bench = os.path.join(work, "scan_shift_tb.v")
    results_file = os.path.join(work, "scan_out.txt")
    if os.path.exists(results_file):
        os.remove(results_file)
    write_bench(bench, level["design"], level["ports"], cycles, pattern_file, results_file)
    binary = os.path.join(work, "sim")
    compile_command = ["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_tb", bench, models] + netlists + macro_files
    result = subprocess.run(compile_command, capture_output=True, text=True, timeout=SIMULATION_TIMEOUT)
    if result.returncode != 0:
        print(result.stderr[-4000:])
        fail("the gate-level netlist did not compile")
    try:
        result = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True, timeout=SIMULATION_TIMEOUT)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {SIMULATION_TIMEOUT} s")
    if "SHIFT DONE" not in result.stdout or not os.path.exists(results_file):
        print(result.stdout[-4000:], result.stderr[-4000:])
        fail("simulation did not finish")

    observed = {}
    with open(results_file) as handle:
        for line in handle:
            found = re.fullmatch(r"([0-9]+) ([01xz]+)", line.strip())
            if not found:
                fail(f"unparsed line in {results_file}: {line.strip()}")
            observed[int(found.group(1))] = found.group(2)[::-1]
    if len(observed) != cycles:
        fail(f"{len(observed)} of {cycles} cycles recorded")

    # pattern check: the bit driven after edge k leaves the chain after edge k + length
    for name in sorted(good, key=port_index):
        chain = good[name]
        source = port_index(name)
        sink = port_index(chain["end"])
        mismatches = 0
        first = None
        for cycle in range(chain["length"], cycles):
            expected = str(pattern[cycle - chain["length"]][source] ^ (chain["inversions"] & 1))
            seen = observed[cycle][sink]
            if seen != expected:
                mismatches += 1
                first = first if first is not None else cycle
        checked = cycles - chain["length"]
        if mismatches:
            problems.append(f"{name} -> {chain['end']}: {mismatches} of {checked} bits differ, first at cycle {first}")
        else:
            print(f"shift {name} -> {chain['end']}: {checked} bits as expected")

    if problems:
        for problem in problems:
            print(f"problem: {problem}")
        fail(f"{len(problems)} problems in {len(chains)} chains")
    print(f"scan_shift: PASS: {len(chains)} chains, longest {max(lengths)} flops, every pattern shifted through")


if __name__ == "__main__":
    main()
