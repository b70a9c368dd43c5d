#!/usr/bin/env python3
# python3 scripts/lane_area.py NETLIST [NETLIST ..]
# python3 scripts/lane_area.py --placed FINAL.def --synth NETLIST [--stages STAGE.def ..]
import argparse
import os
import re
import sys

LEF_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
LEFS = ["asap7sc7p5t_28_R_1x_220121a", "asap7sc7p5t_28_L_1x_220121a", "asap7sc7p5t_28_SL_1x_220121a",
        "fakeram_256x64", "fakeregfile_128x64", "fakeram7_64x256", "fakeram7_64x28"]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FILL = re.compile(r"^(FILLER|DECAP)")
MEMORY = re.compile(r"^fake(ram7?|regfile)_")
ANONYMOUS = re.compile(r"^_\d+_$")

# units by register name, first match wins
ADDED = "R14/R15 additions"
UNITS = [
    ("memory wrappers", r"^u_(theo_ram|curve_ram|fee_ram|pos_rf|quote_rf)\."),
    (ADDED, r"^u_sched\.(fresh|first_due|prio_credit|unmoved_return|pass_at_first)(?!\w)"),
    (ADDED, r"^u_fifo\.(g_prio\[[1-8]\]|prio_write|prio_read|prio_count|removal_index)(?!\w)"),
    (ADDED, r"^u_pipe\.(mon_first_flag|mon_last_flag|mon_first|mon_class|mon_last)(?!\w)"),
    ("rounding", r"^u_pipe\.(round[4-7]|quote8)(?!\w)"),
    ("exposure update", r"^u_exposure\."),
    ("requote pipe", r"^u_pipe\."),
    ("requote scheduler", r"^u_sched\."),
    ("output fifo", r"^u_fifo\."),
    ("ring node", r"^u_ring\."),
    ("walker and lane top", r"^(u_walker\.|reset\b)"),
]
PORTS = [
    ("exposure update", r"^exp_"),
    (ADDED, r"^(mon_|qt_urgent)"),
    ("output fifo", r"^qt_"),
    ("ring node", r"^rn_out"),
    ("walker and lane top", r"^(lane_rdy|scan_out)"),
]
# The head bit is bit 25 of the 28-bit range entry of 1.0. The freeze's entry had 27 bits, and its bit 25 was
# the expiry flag, so the rule holds only where bit 27 exists.
HEAD_BIT = re.compile(r"^u_sched\.g_class\[\d+\]\.range_entry\[25\]")
CLOCK_GATES = "clock gates"
ORDER = ["exposure update", "requote scheduler", "requote pipe", "rounding", "output fifo", "ring node",
         ADDED, "memory wrappers", CLOCK_GATES, "walker and lane top", "unread"]


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_lefs():
    """{master: (area um2, {pin: direction})} from the platform's LEF files."""
    masters = {}
    for name in LEFS:
        path = os.path.join(LEF_DIR, name + ".lef")
        if not os.path.exists(path):
            fail(f"the LEF {path} is missing")
        master = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    masters[master] = [0.0, {}]
                elif words[0] == "SIZE" and master and pin is None:
                    masters[master][0] = float(words[1]) * float(words[3])
                elif words[0] == "PIN" and master:
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                elif words[0] == "DIRECTION" and master and pin:
                    masters[master][1][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if re.sub(r"\[\d+\]$", "", words[1]) == pin:
                        pin = None
                    elif words[1] == master:
                        master = pin = None
    return {name: (area, pins) for name, (area, pins) in masters.items()}


def read_netlist(path, lefs):
    """Instances {name: (master, {pin: [nets]})} and output ports of a flat netlist."""
    if not os.path.exists(path):
        fail(f"the netlist {path} is missing")
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    modules = re.findall(r"^module\s", text, flags=re.M)
    if len(modules) != 1:
        fail(f"{path} holds {len(modules)} modules, a flat netlist has one")
    if re.search(r"^\s*assign\s", text, flags=re.M):
        fail(f"{path} holds assign statements, which this reading does not follow")
    outputs = set()
    for declaration in re.findall(r"^\s*output\s+([^;]+);", text, flags=re.M):
        outputs.update(name.strip() for name in re.sub(r"\[[^\]]*\]", "", declaration).split(","))
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", flags=re.M | re.S)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "wire"):
            continue
        if master not in lefs:
            fail(f"no LEF for {master} of {path}")
        pins = {}
        for pin, nets in re.findall(r"\.(\w+)\s*\((.*?)\)\s*(?=,|$)", body.strip(), flags=re.S):
            pins[pin] = [net.strip() for net in nets.strip().strip("{}").split(",") if net.strip()]
        instances[name.lstrip("\\")] = (master, pins)
    if not instances:
        fail(f"no instances read from {path}")
    return instances, outputs


def unit_of(name, rules, head_bit):
    if head_bit and HEAD_BIT.match(name):
        return ADDED
    for unit, pattern in rules:
        if re.match(pattern, name):
            return unit
    return None


def breakdown(path, lefs):
    """{unit: [cells, register um2, logic um2]} of a synthesized netlist; logic goes to the units it feeds."""
    instances, outputs = read_netlist(path, lefs)
    head_bit = any(name.startswith("u_sched.g_class[0].range_entry[27]") for name in instances)
    readers = {}
    for name, (master, pins) in instances.items():
        directions = lefs[master][1]
        for pin, nets in pins.items():
            if directions.get(pin) == "INPUT":
                for net in nets:
                    readers.setdefault(net.lstrip("\\"), []).append(name)
    port_owner = {}
    for port in outputs:
        port_owner[port] = unit_of(port, PORTS, False)
        if port_owner[port] is None:
            fail(f"output port {port} of {path} belongs to no unit")

    owners = {}

    def owners_of(name):
        if name in owners:
            return owners[name]
        master, pins = instances[name]
        if not ANONYMOUS.match(name):
            unit = unit_of(name, UNITS, head_bit)
            if unit is None:
                fail(f"{name} ({master}) of {path} belongs to no unit")
            owners[name] = {unit}
            return owners[name]
        found = set()
        owners[name] = found
        for pin, nets in pins.items():
            if lefs[master][1].get(pin) != "OUTPUT":
                continue
            for net in nets:
                net = net.lstrip("\\")
                base = re.sub(r"\[\d+\]$", "", net)
                if base in port_owner:
                    found.add(port_owner[base])
                for reader in readers.get(net, []):
                    found |= owners_of(reader)
        return found

    sys.setrecursionlimit(200000)
    table = {unit: [0.0, 0.0, 0.0] for unit in ORDER}
    macros = 0.0
    for name, (master, pins) in instances.items():
        area = lefs[master][0]
        if MEMORY.match(master):
            macros += area
            continue
        if master.startswith("ICG"):
            row = table[CLOCK_GATES]
            row[0] += 1
            row[2] += area
            continue
        units = owners_of(name)
        if not ANONYMOUS.match(name):
            row = table[next(iter(units))]
            row[0] += 1
            row[1 if master.startswith("DFF") else 2] += area
            continue
        if not units:
            units = {"unread"}
        for unit in units:
            table[unit][0] += 1.0 / len(units)
            table[unit][2] += area / len(units)
    return table, macros


def number(value, digits=1):
    return f"{value:,.{digits}f}"


def report_synthesis(paths, lefs):
    results = [breakdown(path, lefs) for path in paths]
    header = ["unit"] + [f"{label} {index + 1}" for index in range(len(paths)) for label in ("cells", "um2")]
    print("synthesized area by unit (cells split evenly where they feed several units)")
    for index, path in enumerate(paths):
        print(f"  netlist {index + 1}: {path}")
    print("  " + "  ".join(f"{cell:>12}" if column else f"{cell:<22}" for column, cell in enumerate(header)))
    totals = [[0.0, 0.0, 0.0] for _ in paths]
    for unit in ORDER:
        cells = [unit]
        for index, (table, _) in enumerate(results):
            row = table[unit]
            cells += [number(row[0], 0), number(row[1] + row[2])]
            totals[index] = [total + value for total, value in zip(totals[index], row)]
        print("  " + "  ".join(f"{cell:>12}" if column else f"{cell:<22}" for column, cell in enumerate(cells)))
    cells = ["total cells"]
    for total in totals:
        cells += [number(total[0], 0), number(total[1] + total[2])]
    print("  " + "  ".join(f"{cell:>12}" if column else f"{cell:<22}" for column, cell in enumerate(cells)))
    for index, ((table, macros), total) in enumerate(zip(results, totals)):
        print(f"netlist {index + 1}: registers {number(total[1])} um2, logic {number(total[2])} um2, "
              f"macros {number(macros)} um2")
        for unit in ORDER:
            row = table[unit]
            if row[0]:
                print(f"  {unit}: registers {number(row[1])} um2, logic and gates {number(row[2])} um2")


def read_def(path, lefs):
    """{instance: master} of a DEF's components."""
    if not os.path.exists(path):
        fail(f"the layout {path} is missing")
    with open(path) as handle:
        text = handle.read()
    if "\nCOMPONENTS" not in text:
        fail(f"{path} has no COMPONENTS section")
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    components = {}
    for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section, flags=re.M):
        if master not in lefs:
            fail(f"no LEF for {master} of {path}")
        components[name.replace("\\", "")] = master
    return components


PLACED_KINDS = [
    ("ties", lambda name, master: master.startswith(("TIEHI", "TIELO"))),
    ("clock tree", lambda name, master: name.startswith(("clkbuf_", "clkinv_", "clkload"))),
    ("hold cells", lambda name, master: re.match(r"^hold\d+$", name)),
    ("repair buffers", lambda name, master: re.match(r"^(rebuffer|input|output|load_slew|split|wire|max_length)\d+$",
                                                     name)),
    ("repair remapping", lambda name, master: re.match(r"^remap\d+$", name)),
]


def logic_area(components, lefs):
    cells = [master for master in components.values() if not PHYSICAL.match(master) and not MEMORY.match(master)]
    return len(cells), sum(lefs[master][0] for master in cells)


def report_placed(layout, netlist, stages, lefs):
    instances, _ = read_netlist(netlist, lefs)
    synthesized = {name: master for name, (master, _) in instances.items() if not MEMORY.match(master)}
    placed = read_def(layout, lefs)
    kinds = {label: [0, 0.0] for label in ["scan swap", "resized by repair", "removed by repair"]}
    kinds.update({label: [0, 0.0] for label, _ in PLACED_KINDS})
    excluded = {"taps": [0, 0.0], "fill": [0, 0.0]}
    for name, master in placed.items():
        area = lefs[master][0]
        if MEMORY.match(master):
            continue
        if PHYSICAL.match(master):
            row = excluded["fill" if FILL.match(master) else "taps"]
            row[0] += 1
            row[1] += area
            continue
        if name in synthesized:
            before = synthesized[name]
            if before == master:
                continue
            label = "scan swap" if before.startswith("DFFHQN") and master.startswith("SDFH") else "resized by repair"
            kinds[label][0] += 1
            kinds[label][1] += area - lefs[before][0]
            continue
        for label, test in PLACED_KINDS:
            if test(name, master):
                kinds[label][0] += 1
                kinds[label][1] += area
                break
        else:
            fail(f"placed cell {name} ({master}) is of no known kind")
    for name, master in synthesized.items():
        if name not in placed:
            kinds["removed by repair"][0] -= 1
            kinds["removed by repair"][1] -= lefs[master][0]
    before = sum(lefs[master][0] for master in synthesized.values())
    count, after = logic_area(placed, lefs)
    print(f"placed additions: {layout} against {netlist}")
    print(f"  synthesized cells {len(synthesized):,}, {number(before)} um2")
    for label, (cells, area) in kinds.items():
        print(f"  {label:<20} {cells:>+8,} cells {area:>+10.1f} um2")
    print(f"  final cells {count:,}, {number(after)} um2")
    for label, (cells, area) in excluded.items():
        print(f"  {label:<20} {cells:>8,} cells {area:>10.1f} um2, excluded")
    # the kinds must account for every final cell
    if abs(before + sum(area for _, area in kinds.values()) - after) > 0.05:
        fail(f"the kinds add up to {before + sum(area for _, area in kinds.values()):.1f} um2, not {after:.1f}")
    for stage in stages:
        count, area = logic_area(read_def(stage, lefs), lefs)
        print(f"  stage {os.path.basename(stage)}: {count:,} cells, {number(area)} um2")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="*")
    parser.add_argument("--placed", help="a final DEF, whose additions over --synth are counted by kind")
    parser.add_argument("--synth", help="the synthesized netlist of the layout")
    parser.add_argument("--stages", nargs="*", default=[], help="stage DEFs, for cells and area after each")
    args = parser.parse_args()
    if not args.netlists and not args.placed:
        fail("no netlist and no layout given")
    lefs = read_lefs()
    if args.netlists:
        report_synthesis(args.netlists, lefs)
    if args.placed:
        if not args.synth:
            fail("--placed needs --synth")
        report_placed(args.placed, args.synth, args.stages, lefs)


if __name__ == "__main__":
    main()
