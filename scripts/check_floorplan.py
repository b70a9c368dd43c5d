# openroad -python -exit scripts/check_floorplan.py CONFIG.json LAYOUT.def
import fnmatch
import json
import os
import re
import sys

import odb

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
MEMORIES = ["fakeram_256x64", "fakeregfile_128x64", "fakeram7_64x256", "fakeram7_64x28"]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VT = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def load(config, layout):
    db = odb.dbDatabase.create()
    lef = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
    odb.read_lef(db, lef + "asap7_tech_1x_201209.lef")
    for name in ["asap7sc7p5t_28_R_1x_220121a", "asap7sc7p5t_28_L_1x_220121a", "asap7sc7p5t_28_SL_1x_220121a"] + MEMORIES:
        odb.read_lef(db, lef + name + ".lef")
    for path in config.get("block_lefs", []):
        odb.read_lef(db, path)
    return odb.read_def(db.getTech(), layout).getBlock()


def settings(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            for key, value in re.findall(r"(\w+)=('[^']*'|\S+)", line):
                values[key] = value.strip("'")
    return values


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def check_settings(config, block, failures):
    flow = settings(config["settings"])
    for key, expected in config["flow"].items():
        if flow.get(key) != str(expected):
            failures.append(f"settings: {key} is {flow.get(key)} in {config['settings']}, the target is {expected}")


def check_outline(config, block, failures):
    die = block.getDieArea()
    height = um(block, die.dy())
    rows = round(height / 0.27)
    if config.get("even_rows") and (abs(rows * 0.27 - height) > 1e-6 or rows % 2):
        failures.append(f"outline: height {height:.3f} um is not an even number of 0.27 um rows")
    core = block.getCoreArea()
    used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts())
    percent = 100.0 * used / (core.dx() * core.dy())
    print(f"outline {um(block, die.dx()):.3f} x {height:.3f} um, utilization {percent:.1f}%")
    if config.get("utilization_pct"):
        low, high = config["utilization_pct"]
        if not low <= percent <= high:
            failures.append(f"utilization: {percent:.1f}% lies outside {low} to {high}%")
    if config.get("aspect_ratio"):
        low, high = config["aspect_ratio"]
        ratio = die.dx() / die.dy()
        print(f"aspect ratio {ratio:.3f}")
        if not low <= ratio <= high:
            failures.append(f"outline: aspect ratio {ratio:.3f} lies outside {low} to {high}")


def check_macros(config, block, failures):
    die = block.getDieArea()
    halo = round(config["halo_um"] * block.getDbUnitsPerMicron())
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    for inst in macros:
        box = inst.getBBox()
        name = inst.getName()
        if not inst.isPlaced():
            failures.append(f"macro: {name} is not placed")
            continue
        if box.xMin() < die.xMin() or box.yMin() < die.yMin() or box.xMax() > die.xMax() or box.yMax() > die.yMax():
            failures.append(f"macro: {name} leaves the die")
        for other in macros:
            edge = other.getBBox()
            if (other.getName() > name and box.xMin() < edge.xMax() and edge.xMin() < box.xMax()
                    and box.yMin() < edge.yMax() and edge.yMin() < box.yMax()):
                failures.append(f"macro: {name} overlaps {other.getName()}")
        if inst.getMaster().getName() not in MEMORIES:
            continue
        # memory pins lie on the LEF's left edge: mirrored (MY) in the west half, upright in the east half
        west = (box.xMin() + box.xMax()) / 2 < (die.xMin() + die.xMax()) / 2
        wanted = "MY" if west else "R0"
        if inst.getOrient() != wanted:
            failures.append(f"macro orientation: {name} is {inst.getOrient()}, its pins must face the logic ({wanted})")
        core = block.getCoreArea()
        near = round(0.1 * block.getDbUnitsPerMicron())
        if not (box.yMin() - core.yMin() < near or box.xMin() - core.xMin() < near or core.xMax() - box.xMax() < near):
            failures.append(f"macro: {name} stands against neither the south edge of the core nor a side")
    for inst in block.getInsts():
        if inst.getMaster().getType() != "CORE" or inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for macro in macros:
            edge = macro.getBBox()
            if (box.xMax() > edge.xMin() - halo and box.xMin() < edge.xMax() + halo
                    and box.yMax() > edge.yMin() - halo and box.yMin() < edge.yMax() + halo):
                failures.append(f"keep-out: {inst.getName()} lies within {config['halo_um']} um of {macro.getName()}")
                break


def check_blocks(config, block, failures):
    rows = config.get("block_rows")
    if not rows:
        return
    die = block.getDieArea()
    middle = (die.yMin() + die.yMax()) / 2
    widest = round(config["max_channel_um"] * block.getDbUnitsPerMicron())
    for master, orientations in rows.items():
        placed = [inst for inst in block.getInsts() if inst.getMaster().getName() == master]
        for side, wanted in orientations.items():
            row = [inst for inst in placed
                   if ((inst.getBBox().yMin() + inst.getBBox().yMax()) / 2 < middle) == (side == "south")]
            row.sort(key=lambda inst: inst.getBBox().xMin())
            edges = [die.xMin()] + [x for inst in row for x in (inst.getBBox().xMin(), inst.getBBox().xMax())] + [die.xMax()]
            for inst in row:
                if inst.getOrient() != wanted:
                    failures.append(f"block orientation: {inst.getName()} is {inst.getOrient()} in the {side} row, not {wanted}")
            gaps = [high - low for low, high in zip(edges[0::2], edges[1::2])]
            if gaps:
                print(f"channels: {side} row, end strips {um(block, gaps[0]):.3f} and {um(block, gaps[-1]):.3f} um, "
                      f"widest channel {um(block, max(gaps[1:-1] or [0])):.3f} um")
            for low, high in zip(edges[0::2], edges[1::2]):
                if high - low > widest:
                    failures.append(f"channel: {um(block, high - low):.3f} um between {um(block, low):.3f} and "
                                    f"{um(block, high):.3f} in the {side} row, over {config['max_channel_um']} um")
            if row:
                strip = die.yMax() - max(i.getBBox().yMax() for i in row) if side == "north" else \
                    min(i.getBBox().yMin() for i in row) - die.yMin()
                print(f"channels: {side} strip {um(block, strip):.3f} um")
                if strip > widest:
                    failures.append(f"channel: the {side} strip is {um(block, strip):.3f} um, over {config['max_channel_um']} um")


def pin_edge(block, box):
    die = block.getDieArea()
    if box.yMax() >= die.yMax():
        return "north"
    if box.yMin() <= die.yMin():
        return "south"
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    return "inside"


def check_pins(config, block, failures):
    die = block.getDieArea()
    clearance = config.get("north_clearance")
    sides = {}
    nearest = None
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        edges = next((rule["edges"] for rule in config["pins"] if fnmatch.fnmatchcase(name, rule["name"])), None)
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                edge = pin_edge(block, box)
                sides[edge] = sides.get(edge, 0) + 1
                if edges is not None and edge not in edges:
                    failures.append(f"pin side: {name} is on the {edge} edge, not on the {' or '.join(edges)}")
                if clearance and any(fnmatch.fnmatchcase(name, pattern) for pattern in clearance["names"]):
                    gap = um(block, die.yMax() - box.yMax())
                    nearest = gap if nearest is None else min(nearest, gap)
                    if gap < clearance["um"]:
                        failures.append(f"pin side: {name} lies {gap:.2f} um from the north edge, within {clearance['um']} um")
        if not bterm.getBPins():
            failures.append(f"pin side: {name} is not placed")
    print("pins: " + ", ".join(f"{count} on the {edge} edge" for edge, count in sorted(sides.items()))
          + (f", the clearance pins {nearest:.2f} um or more below the north edge" if nearest is not None else ""))


def check_layers(config, block, failures):
    highest = LAYER_ORDER.index(config["top_layer"])

    def above(layer):
        return layer is not None and layer.getName() in LAYER_ORDER and LAYER_ORDER.index(layer.getName()) > highest

    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if above(box.getTechLayer()):
                    failures.append(f"routing layers: pin {bterm.getName()} is on {box.getTechLayer().getName()}")
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia() and above(box.getTechLayer()):
                    failures.append(f"routing layers: {net.getName()} has a strap on {box.getTechLayer().getName()}")
                    break
        wire = net.getWire()
        if wire is not None:
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            while True:
                code = decoder.next()
                if code == odb.dbWireDecoder.END_DECODE:
                    break
                layer = decoder.getLayer()
                if above(layer):
                    failures.append(f"routing layers: {net.getName()} is routed on {layer.getName()}")
                    break


def loads(net):
    """The input pins that a net reaches through the buffers and inverters that repair put in, each with
    the number of inversions on the way."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inversions = pending.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        for term in current.getITerms():
            if not term.isInputSignal():
                continue
            master = term.getInst().getMaster().getName()
            kind = re.match(r"(?:CK)?(BUF|INV|HB)\w*_ASAP7", master)
            if kind:
                for out in term.getInst().getITerms():
                    if out.isOutputSignal():
                        pending.append((out.getNet(), inversions + (kind.group(1) == "INV")))
            else:
                found.append((term, inversions))
        for bterm in current.getBTerms():
            found.append((bterm, inversions))
    return found


def scan_ports(block):
    """{chain: (scan_in, scan_out)} of a level's ports."""
    chains = {}
    for bterm in block.getBTerms():
        match = re.fullmatch(r"scan_in\[(\d+)\]", bterm.getName())
        if match:
            chains[int(match.group(1))] = (bterm, block.findBTerm(f"scan_out[{match.group(1)}]"))
    return chains


def trace_chain(block, chain, pins, lengths, visited):
    """One chain from its input port: (elements, flops, fault). A block chain counts the flops that its own
    layout holds, or None where that is unknown."""
    start, end = pins
    if end is None:
        return 0, 0, f"chain {chain} has no port scan_out[{chain}]"
    net = start.getNet()
    elements = 0
    flops = 0
    while True:
        terms = [term for term, inversions in loads(net)
                 if isinstance(term, odb.dbBTerm) and term.getName() == end.getName()
                 or isinstance(term, odb.dbITerm) and (term.getMTerm().getName() == "SI"
                                                       or term.getMTerm().getName().startswith("scan_in"))]
        if len(terms) != 1:
            return elements, flops, f"chain {chain} forks or breaks after {elements} elements"
        term = terms[0]
        if isinstance(term, odb.dbBTerm):
            return elements, flops, None
        inst = term.getInst()
        pin = term.getMTerm().getName()
        if (inst.getName(), pin) in visited:
            return elements, flops, f"chain {chain} passes {inst.getName()} twice"
        visited.add((inst.getName(), pin))
        elements += 1
        if pin == "SI":
            flops = None if flops is None else flops + 1
            net = inst.findITerm("QN").getNet()
            continue
        chains = lengths.get(inst.getMaster().getName(), {})
        if pin not in chains:
            return elements, flops, f"chain {chain} enters {inst.getName()} at {pin}, which is no chain of its layout"
        length, out_pin = chains[pin]
        flops = None if flops is None or length is None else flops + length
        net = inst.findITerm(out_pin).getNet()


def block_chain_lengths(config, failures):
    """{master: {input pin: (flops, output pin)}} of the hardened blocks, traced in each block's own layout."""
    found = {}
    for master, pins in config.get("block_chains", {}).items():
        found[master] = {in_pin: (None, out_pin) for in_pin, out_pin in pins.items()}
        path = config.get("block_layouts", {}).get(master)
        if path is None:
            continue
        if not os.path.exists(path):
            failures.append(f"scan: the {master} layout {path} is missing")
            continue
        block = load({}, path)
        visited = set()
        for chain, ports in sorted(scan_ports(block).items()):
            elements, flops, fault = trace_chain(block, chain, ports, {}, visited)
            if fault:
                failures.append(f"scan: {master} {fault}")
            in_pin = ports[0].getName()
            if in_pin in found[master]:
                found[master][in_pin] = (None if fault else flops, found[master][in_pin][1])
        print(f"scan {master}: " + ", ".join(f"{pin} {flops} flops" for pin, (flops, out) in sorted(found[master].items())))
    return found


def check_scan(config, block, failures):
    scan = config["scan"]
    flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
    plain = [inst.getName() for inst in block.getInsts()
             if inst.getMaster().isSequential() and not inst.getMaster().isBlock()
             and not inst.getMaster().getName().startswith(("SDFH", "ICG"))]
    if plain:
        failures.append(f"scan: {len(plain)} flops are no scan flops, such as {plain[0]}")
    enable = block.findBTerm("scan_en").getNet()
    enabled = {term.getInst().getName() for term, inversions in loads(enable)
               if isinstance(term, odb.dbITerm) and term.getMTerm().getName() == "SE" and inversions % 2 == 0}
    for name in sorted(flops - enabled)[:5]:
        failures.append(f"scan: {name} has its scan enable off scan_en")

    ports = scan_ports(block)
    if sorted(ports) != sorted(scan["chains"]):
        failures.append(f"scan: the level has {len(ports)} chains ({', '.join(map(str, sorted(ports)))}), "
                        f"the target is {len(scan['chains'])}")
    lengths = block_chain_lengths(config, failures)
    visited = set()
    measured = {}
    for chain in scan["chains"]:
        if chain not in ports:
            failures.append(f"scan: no port scan_in[{chain}]")
            continue
        elements, length, fault = trace_chain(block, chain, ports[chain], lengths, visited)
        if fault:
            failures.append(f"scan: {fault}")
            continue
        measured[chain] = length
        print(f"scan chain {chain}: {elements} elements, {length if length is not None else 'unknown'} flops")
    missed = flops - {name for name, pin in visited if pin == "SI"}
    if missed:
        failures.append(f"scan: {len(missed)} flops on no chain, such as {sorted(missed)[0]}")
    for inst in block.getInsts():
        for pin in lengths.get(inst.getMaster().getName(), {}):
            if (inst.getName(), pin) not in visited:
                failures.append(f"scan: the {inst.getMaster().getName()} chain at {inst.getName()}/{pin} lies on no chain")

    # balance: chains of one group equal within a number of flops, or the longest within a share of their mean
    for group in scan.get("balance", []):
        chains = group["chains"]
        values = [measured.get(chain) for chain in chains]
        if None in values:
            failures.append(f"scan: the balance of chains {chains[0]} to {chains[-1]} is unknown")
            continue
        mean = sum(values) / len(values)
        longest = max(values)
        over = 100.0 * (longest - mean) / mean
        print(f"scan balance, chains {chains[0]} to {chains[-1]}: {min(values)} to {longest} flops, mean {mean:.1f}, "
              f"longest {over:.2f}% over the mean")
        if "within_flops" in group and longest - min(values) > group["within_flops"]:
            failures.append(f"scan: chains {chains[0]} to {chains[-1]} hold {min(values)} to {longest} flops, "
                            f"more than {group['within_flops']} apart")
        if "within_pct" in group and over > group["within_pct"]:
            chain = chains[values.index(longest)]
            failures.append(f"scan: chain {chain} holds {longest} flops, {over:.2f}% over their mean of {mean:.1f}, "
                            f"over {group['within_pct']}%")


def master_counts(path, physical=False):
    """{master: count} of the logic cells of a netlist or a DEF, read as text, with fill, decap and tap cells too
    where physical is set."""
    counts = {}
    with open(path) as handle:
        text = handle.read()
    if path.endswith(".def"):
        section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
        masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section, flags=re.M)
    else:
        masters = re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(", text, flags=re.M)
    for master in masters:
        if master not in ("module", "input", "output", "wire") and (physical or not PHYSICAL.match(master)):
            counts[master] = counts.get(master, 0) + 1
    return counts


def vt_shares(counts):
    shares = {}
    for master, count in counts.items():
        match = VT.search(master)
        if match:
            shares[match.group(1)] = shares.get(match.group(1), 0) + count
    return shares


def check_vt(config, block, failures):
    """The share of each threshold among the logic cells, and among all cells with fill, decap and tap cells, at
    this level and with its blocks' cells."""
    limits = config.get("vt_max_pct")
    if not limits:
        return
    own = {}
    every = {}
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if inst.getMaster().isBlock():
            continue
        every[master] = every.get(master, 0) + 1
        if not PHYSICAL.match(master):
            own[master] = own.get(master, 0) + 1
    levels = {"level": own, "level, all cells": every}
    for master, path in config.get("vt_blocks", {}).items():
        if not os.path.exists(path):
            failures.append(f"vt: the block layout {path} is missing")
            return
        copies = sum(1 for inst in block.getInsts() if inst.getMaster().getName() == master)
        for label, counts, physical in (("with blocks", own, False), ("with blocks, all cells", every, True)):
            total = dict(counts)
            for cell, count in master_counts(path, physical).items():
                total[cell] = total.get(cell, 0) + copies * count
            levels[label] = total
    phrases = {"level": "the level's logic cells", "level, all cells": "all the level's cells",
               "with blocks": "the logic cells with the blocks'", "with blocks, all cells": "all cells with the blocks'"}
    for label, counts in levels.items():
        shares = vt_shares(counts)
        cells = sum(shares.values())
        print(f"vt {label}: {cells} cells, " + ", ".join(f"{vt} {100.0 * shares.get(vt, 0) / cells:.1f}%" for vt in ("SL", "L", "R")))
        for vt, limit in limits.items():
            percent = 100.0 * shares.get(vt, 0) / cells
            if percent > limit:
                failures.append(f"vt: {vt} cells are {percent:.1f}% of {phrases[label]}, over {limit}%")


def check_density(config, block, failures):
    """Cells and macros over the core: the synthesized netlist, which sized the outline, and the final cells."""
    target = config.get("cell_utilization_pct")
    if not target:
        return
    core = block.getCoreArea()
    core_area = core.dx() * core.dy()
    areas = {}
    macros = 0
    cells = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight()
        areas[master.getName()] = area
        if master.isBlock():
            macros += area
        elif not PHYSICAL.match(master.getName()):
            cells += area
    print(f"density: final cells and macros {100.0 * (cells + macros) / core_area:.1f}% of the core")
    netlist = config["synth_netlist"]
    if not os.path.exists(netlist):
        failures.append(f"utilization: the synthesized netlist {netlist} is missing")
        return
    db = block.getDataBase()
    synthesized = 0
    for master, count in master_counts(netlist).items():
        found = db.findMaster(master)
        if found is None:
            failures.append(f"utilization: no LEF for {master} of {netlist}")
            return
        if not found.isBlock():
            synthesized += count * found.getWidth() * found.getHeight()
    percent = 100.0 * (synthesized + macros) / core_area
    print(f"utilization: synthesized cells {um(block, um(block, synthesized)):.1f} um2 and macros "
          f"{um(block, um(block, macros)):.1f} um2 are {percent:.1f}% of the core")
    low, high = target
    if not low <= percent <= high:
        failures.append(f"utilization: {percent:.1f}% of the core lies outside {low} to {high}%")


def read_config(path):
    with open(path) as handle:
        config = json.load(handle)
    base = config.pop("include", None)
    if base is None:
        return config
    merged = read_config(base)
    merged.update(config)
    return merged


def main():
    config_path, layout = sys.argv[1], sys.argv[2]
    config = read_config(config_path)
    if not os.path.exists(layout):
        print(f"FAIL the layout {layout} is missing")
        print(f"check_floorplan: {layout}: FAIL, 1 faults")
        sys.exit(1)
    block = load(config, layout)
    failures = []
    for check in (check_settings, check_outline, check_macros, check_blocks, check_pins, check_layers, check_scan,
                  check_vt, check_density):
        check(config, block, failures)
    for failure in failures[:40]:
        print("FAIL", failure)
    if len(failures) > 40:
        print(f"FAIL and {len(failures) - 40} more")
    print(f"check_floorplan: {layout}: {'FAIL' if failures else 'PASS'}, {len(failures)} faults")
    sys.exit(1 if failures else 0)


main()
