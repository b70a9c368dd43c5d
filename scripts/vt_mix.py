# python3 scripts/vt_mix.py LANE.def TOP.def [--lanes N]
# SLVT, LVT and RVT cells by level, kind and unit, and over the chip (N lanes and the top)
import collections
import re
import sys

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
VT = re.compile(r"_ASAP7_75t_(SL|L|R)$")
OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}
REPAIR = re.compile(r"^(load_slew|rebuffer|max_length|remap|split|wire|input|output|clone|gate_clone|place)\d*")


def read(path):
    cells = {}
    nets = []
    section = None
    with open(path) as text:
        net = None
        for line in text:
            if line.startswith("COMPONENTS"):
                section = "cells"
            elif line.startswith("NETS"):
                section = "nets"
            elif line.startswith("END "):
                section = None
            elif section == "cells":
                match = re.match(r"\s*- (\S+) (\S+)", line)
                if match:
                    cells[match.group(1).replace("\\", "")] = match.group(2)
            elif section == "nets":
                if line.lstrip().startswith("- "):
                    net = []
                    nets.append(net)
                if net is not None:
                    net += [(name.replace("\\", ""), pin) for name, pin in re.findall(r"\( (\S+) (\S+) \)", line)
                            if name != "PIN"]
    if not cells:
        sys.exit(f"vt_mix: no cells in {path}")
    return cells, nets


def kind(name, master):
    if PHYSICAL.match(master):
        return None
    if master.startswith(("SDFH", "DFF")):
        return "flops"
    if master.startswith("ICG") or name.startswith(("clkbuf", "clkload", "clknet", "cts")):
        return "clock tree"
    if master.startswith("HB") or name.startswith("hold"):
        return "hold"
    if REPAIR.match(name):
        return "repair buffers"
    return "logic"


def units(cells, nets):
    """Each cell's unit: its own name's first level, or that of the first named cell that its output reaches."""
    loads = collections.defaultdict(list)
    for net in nets:
        drivers = [name for name, pin in net if pin in OUTPUTS]
        for driver in drivers:
            loads[driver] += [name for name, pin in net if pin not in OUTPUTS and name != driver]
    own = {name: ("lane pins" if master == "qse_lane" else name.split(".")[0])
           for name, master in cells.items() if "." in name and not name.startswith("clkbuf")}
    found = {}
    for name in cells:
        if name in own:
            found[name] = own[name]
            continue
        seen = {name}
        frontier = [name]
        unit = None
        for _ in range(64):
            reached = [load for cell in frontier for load in loads.get(cell, []) if load not in seen]
            hits = sorted({own[load] for load in reached if load in own})
            if hits:
                unit = hits[0]
                break
            if not reached:
                break
            seen.update(reached)
            frontier = reached
        found[name] = unit or "ports"
    return found


def table(title, counts):
    total = sum(counts.values())
    shares = {vt: counts.get(vt, 0) for vt in ("SL", "L", "R")}
    print(f"{title:28} {total:8d} " + " ".join(f"{shares[vt]:7d} {100.0 * shares[vt] / max(total, 1):5.1f}%" for vt in shares))


args = sys.argv[1:]
lanes = 8
if "--lanes" in args:
    index = args.index("--lanes")
    lanes = int(args[index + 1])
    del args[index:index + 2]
if len(args) != 2:
    sys.exit(__doc__ if __doc__ else "usage: vt_mix.py LANE.def TOP.def [--lanes N]")
chip = collections.Counter()
print(f"{'cells':28} {'count':>8} {'SLVT':>14} {'LVT':>14} {'RVT':>14}")
for level, path, copies in (("lane", args[0], lanes), ("top", args[1], 1)):
    cells, nets = read(path)
    unit_of = units(cells, nets)
    by_kind = collections.defaultdict(collections.Counter)
    by_unit = collections.defaultdict(collections.Counter)
    level_counts = collections.Counter()
    for name, master in cells.items():
        group = kind(name, master)
        match = VT.search(master)
        if group is None or not match:
            continue
        by_kind[group][match.group(1)] += 1
        by_unit["clock tree" if group == "clock tree" else unit_of[name]][match.group(1)] += 1
        level_counts[match.group(1)] += 1
    print(f"== {level} ({path})")
    table(level, level_counts)
    for group in ("flops", "logic", "repair buffers", "hold", "clock tree"):
        table("  " + group, by_kind.get(group, collections.Counter()))
    for unit in sorted(by_unit, key=lambda unit: -sum(by_unit[unit].values())):
        table("  unit " + unit, by_unit[unit])
    for vt, count in level_counts.items():
        chip[vt] += copies * count
print("== chip")
table(f"{lanes} lanes and the top", chip)
