#!/usr/bin/env python3
"""Usage, from the project's root:

    python3 scripts/bist_map.py > doc/bist_map.rst
    python3 scripts/bist_map.py --partition build/tracker/place/act_tracker.odb --top build/top/place/act_top.odb > doc/bist_map.rst
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_shift  # noqa: E402


def fail(message):
    print(f"bist_map: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def read(path):
    with open(path) as handle:
        return re.sub(r"//[^\n]*", "", handle.read())


def package_constants(text):
    constants = {}
    for name, value in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", text):
        expression = re.sub(r"\b([A-Z_]+)\b", lambda found: str(constants.get(found.group(1), found.group(1))), value)
        if re.fullmatch(r"[0-9+*\s()-]+", expression):
            constants[name] = eval(expression)
    return constants


def instances(text, module):
    """Instance name and port text of each instance of a module."""
    found = []
    for match in re.finditer(rf"\b{module}\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\(", text):
        depth = 1
        position = match.end()
        while depth and position < len(text):
            depth += {"(": 1, ")": -1}.get(text[position], 0)
            position += 1
        found.append((match.group(1), text[match.end():position - 1], match.group(0)))
    return found


def port(body, name):
    found = re.search(rf"\.{name}\s*\(([^()]*(?:\([^()]*\)[^()]*)*)\)", body)
    if not found:
        fail(f"no connection of .{name}")
    return found.group(1).strip()


def macro_path(collar_text, sram_text):
    sram = instances(collar_text, "act_sram_128x64")
    macro = instances(sram_text, "fakeregfile_128x64")
    if len(sram) != 1 or len(macro) != 1:
        fail("the collar must hold one act_sram_128x64 and it one fakeregfile_128x64")
    return f"{sram[0][0]}/{macro[0][0]}"


def collars(text, select):
    """Collar instances with the index of the controller's select bit that enables them."""
    found = []
    for name, body, _ in instances(text, "act_mem_collar"):
        index = re.search(rf"\b{select}\[([0-9]+)\]", port(body, "bist_ren"))
        if not index:
            fail(f"{name}: its bist_ren is not gated by {select}")
        found.append((int(index.group(1)), name))
    return sorted(found)


def controller(text):
    found = instances(text, "act_mbist")
    if len(found) != 1:
        fail(f"{len(found)} act_mbist controllers where one is expected")
    name, body, header = found[0]
    macros = re.search(r"\.MACROS\s*\(\s*([0-9]+)\s*\)", header)
    return name, int(macros.group(1)) if macros else 4


def constants_of_level(design):
    constants = package_constants(read("rtl/act_pkg.sv"))
    return constants["TRACKER_SCAN_CHAINS"] if design == "act_tracker" else constants["SCAN_CHAINS"]


def chain_lengths(database, partition):
    work = os.path.abspath("build/checks/bist_map")
    os.makedirs(work, exist_ok=True)
    label = os.path.splitext(os.path.basename(database))[0]
    netlist = os.path.join(work, f"{label}.v")
    chains = os.path.join(work, f"{label}.json")
    scan_shift.export_database(database, netlist, chains)
    import json
    level = json.load(open(chains))
    traced = scan_shift.chain_map(level, partition)
    expected = constants_of_level(level["design"])
    missing = [f"scan_in[{i}]" for i in range(expected) if f"scan_in[{i}]" not in traced]
    if missing or len(traced) != expected:
        fail(f"{database} has {len(traced)} scan inputs where the RTL has {expected}, so it predates the RTL")
    broken = [name for name, chain in traced.items() if chain["error"]]
    if broken:
        fail(f"chains from {', '.join(broken[:4])} are not stitched in {database}")
    return traced


def main():
    parser = argparse.ArgumentParser(description="map of macros to BIST controllers and scan chains")
    parser.add_argument("--partition", help="stitched database of act_tracker, for chain lengths")
    parser.add_argument("--top", help="stitched database of act_top, for chain lengths")
    options = parser.parse_args()
    if options.top and not options.partition:
        fail("chain lengths of the top need the partition's database too")

    constants = package_constants(read("rtl/act_pkg.sv"))
    for name in ("TRACKER_SCAN_CHAINS", "TOP_SCAN_CHAINS", "SCAN_CHAINS"):
        if name not in constants:
            fail(f"act_pkg has no {name}")
    top = read("rtl/act_top.sv")
    tracker = read("rtl/act_tracker.sv")
    path = macro_path(read("rtl/act_mem_collar.sv"), read("rtl/act_sram_128x64.sv"))

    # partitions, by the index of their BIST and scan connections
    partitions = []
    for name, body, _ in instances(top, "act_tracker"):
        fail_bits = re.fullmatch(r"tracker_bist_fail\[([0-9]+)\]", port(body, "bist_fail"))
        scan = re.fullmatch(r"scan_in\[([0-9]+)\s*\*\s*TRACKER_SCAN_CHAINS\s*\+:\s*TRACKER_SCAN_CHAINS\]", port(body, "scan_in"))
        if not fail_bits or not scan or fail_bits.group(1) != scan.group(1):
            fail(f"{name}: unexpected bist_fail or scan_in connection")
        partitions.append((int(fail_bits.group(1)), name))
    partitions.sort()
    if [index for index, _ in partitions] != list(range(len(partitions))):
        fail("partition indices are not 0 to N-1")

    # macro order in the status registers
    order = re.search(r"bist_macro_fail\s*<=\s*\{\s*mbist_fail\s*,\s*tracker_bist_fail\s*\}", top)
    done_order = re.search(r"bist_ctrl_done\s*<=\s*\{\s*mbist_done\s*,\s*tracker_bist_done\s*\}", top)
    if not order or not done_order:
        fail("BIST status order at the top is not {top controller, partitions}")
    tracker_controller, tracker_macros = controller(tracker)
    top_controller, top_macros = controller(top)
    tracker_collars = collars(tracker, "bist_select")
    top_collars = collars(top, "mbist_select")
    if len(tracker_collars) != tracker_macros or len(top_collars) != top_macros:
        fail("collar count differs from the controller's MACROS")

    rows = []
    for partition_index, partition_name in partitions:
        for local, collar in tracker_collars:
            rows.append((f"{partition_name}/{collar}/{path}", "act_tracker", f"{partition_name}/{tracker_controller}",
                         str(tracker_macros * partition_index + local), str(partition_index)))
    offset = tracker_macros * len(partitions)
    for local, collar in top_collars:
        rows.append((f"{collar}/{path}", "act_top", top_controller, str(offset + local), str(len(partitions))))

    # scan ownership
    per_partition = constants["TRACKER_SCAN_CHAINS"]
    owners = []
    for index, name in partitions:
        owners.append((name, index * per_partition, (index + 1) * per_partition - 1))
    first_top = len(partitions) * per_partition
    owners.append(("act_top", first_top, first_top + constants["TOP_SCAN_CHAINS"] - 1))
    if owners[-1][2] != constants["SCAN_CHAINS"] - 1:
        fail("scan bits of the partitions and the top do not add up to SCAN_CHAINS")

    lengths = None
    if options.partition:
        partition_chains = chain_lengths(options.partition, None)
        lengths = {name: [partition_chains[f"scan_in[{i}]"]["length"] for i in range(per_partition)]
                   for name, _, _ in owners[:-1]}
        if options.top:
            top_chains = chain_lengths(options.top, partition_chains)
            lengths = {name: [top_chains[f"scan_in[{i}]"]["length"] for i in range(first, last + 1)]
                       for name, first, last in owners}

    command = "python3 scripts/bist_map.py"
    if options.partition:
        command += f" --partition {options.partition}"
    if options.top:
        command += f" --top {options.top}"

    out = []
    out += ["Memory BIST and scan map", "========================", ""]
    out += [f"This page is generated from the RTL and ``act_pkg`` by ``{command}``, so it is not edited by hand.", ""]
    out += ["Every register file sits behind a collar and is tested by the March C- controller of its own",
            "level. A partition's controller tests its four macros and the top's controller the two target",
            "count macros. The BIST index is the macro's bit in ``BIST_FAIL``, and the done bit is the",
            "controller's bit in ``BIST_DONE`` (Pambiche-ACT interface, AXI4-Lite registers).", ""]
    out += [".. list-table::", "   :header-rows: 1", "",
            "   * - Macro instance", "     - Level", "     - Controller", "     - BIST index", "     - Done bit"]
    for row in rows:
        out.append(f"   * - ``{row[0]}``")
        out += [f"     - ``{row[1]}``", f"     - ``{row[2]}``", f"     - {row[3]}", f"     - {row[4]}"]
    out.append("")
    out += ["Scan chains", "-----------", ""]
    out += ["Chains stay inside one level. Each partition's chains reach the top's scan ports through the",
            "partition instance, in the order of its own ``scan_in`` bits, and the top's own chains take",
            "the last ports.", ""]
    header = ["   * - Owner", "     - Top scan bits", "     - Chains"]
    if lengths:
        header += ["     - Flip-flops", "     - Longest chain"]
    out += [".. list-table::", "   :header-rows: 1", ""] + header
    for name, first, last in owners:
        out += [f"   * - ``{name}``", f"     - {first} to {last}", f"     - {last - first + 1}"]
        if lengths:
            if name in lengths:
                out += [f"     - {sum(lengths[name]):,}", f"     - {max(lengths[name])}"]
            else:
                out += ["     - not traced", "     - not traced"]
    out.append("")
    if lengths:
        sources = " and ".join(f"``{path}``" for path in (options.partition, options.top) if path)
        out += [f"Flip-flop counts are traced from the scan ports through the stitched chains of {sources}.",
                "A partition's figures hold for each of its copies."]
        over = [name for name, counts in lengths.items() if max(counts) > scan_shift.MAX_CHAIN]
        if over:
            out.append(f"The chains of {', '.join(f'``{name}``' for name in over)} are over the specification's "
                       f"limit of {scan_shift.MAX_CHAIN} flip-flops in this database.")
        out.append("")
    else:
        out += ["No stitched database was read, so chain lengths are not given.", ""]
    print("\n".join(out), end="")


if __name__ == "__main__":
    main()
