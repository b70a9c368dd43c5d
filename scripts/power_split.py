#!/usr/bin/env python3
# usage: power_split.py SIGNOFF_DIR [SIGNOFF_DIR ...]
# The power figures of a sign-off run, its instances' power by kind, and the clock gates' enable activity.
import json
import re
import sys
from pathlib import Path

FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw"]
KINDS = [
    ("ECO 1 change", lambda name, cell: name.startswith(("u_recon_counts", "u_ring_master.count_clear", "eco1_"))),
    ("hold cells", lambda name, cell: name.startswith("hold") or cell.startswith("HB")),
    ("clock tree", lambda name, cell: name.startswith("clkbuf") or cell.startswith("ICG")),
    ("registers", lambda name, cell: cell.startswith("SDFH")),
    ("memories and blocks", lambda name, cell: cell.startswith("fake") or cell == "qse_lane"),
    ("port buffers", lambda name, cell: re.match(r"^(input|output)\d+$", name) is not None),
    ("repair buffers", lambda name, cell: re.match(r"^(rebuffer|load_slew|max_length|split|wire)\d+", name) is not None),
    ("fill and taps", lambda name, cell: re.match(r"^(FILLER|DECAP|TAPCELL)", cell) is not None),
    ("other logic", lambda name, cell: True),
]
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def split(folder):
    report = json.loads((folder / "report.json").read_text())
    figures = report.get("figures", {})
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        raise SystemExit(f"power_split: {folder}/report.json has no {', '.join(missing)}")
    print(f"{folder.name}: power figures of the sign-off run, mW")
    for name in FIGURES:
        print(f"  {name[:-3]:<24} {figures[name]:9.3f}")

    table = folder / "power" / "instances.tsv"
    lines = table.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise SystemExit(f"power_split: {table} has an unknown header")
    sums = {kind: [0, 0.0, 0.0, 0.0, 0.0] for kind, _ in KINDS}
    thresholds = {vt: [0, 0.0, 0.0] for vt in ("SLVT", "LVT", "RVT", "none")}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise SystemExit(f"power_split: {table}:{number}: unreadable line")
        name, cell = fields[0], fields[1]
        values = [float(value) for value in fields[2:]]
        suffix = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
        vt = {"SL": "SLVT", "L": "LVT", "R": "RVT"}[suffix.group(1)] if suffix else "none"
        thresholds[vt][0] += 1
        thresholds[vt][1] += values[2] * 1e3
        thresholds[vt][2] += values[3] * 1e3
        for kind, test in KINDS:
            if test(name, cell):
                entry = sums[kind]
                entry[0] += 1
                for index in range(4):
                    entry[index + 1] += values[index] * 1e3
                break
    total = sum(entry[4] for entry in sums.values())
    print(f"{folder.name}: instances by kind, mW (instances.tsv, sum {total:.3f}; the macro figure adds "
          f"{figures['power_mw'] - total:.3f} mW that no instance carries)")
    print(f"  {'kind':<20} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9} {'share':>6}")
    for kind, _ in KINDS:
        count, internal, switching, leakage, whole = sums[kind]
        print(f"  {kind:<20} {count:7d} {internal:9.4f} {switching:9.4f} {leakage:9.4f} {whole:9.4f} "
              f"{100 * whole / total if total else 0:5.2f}%")

    leakage = sum(entry[1] for entry in thresholds.values())
    print(f"{folder.name}: leakage and total by threshold voltage, mW (macros and blocks under none)")
    for vt, (count, leak, whole) in thresholds.items():
        print(f"  {vt:<6} {count:7d} cells, leakage {leak:8.4f} ({100 * leak / leakage if leakage else 0:5.1f}%), "
              f"total {whole:9.4f}")

    activity = folder / "activity" / "activity.tcl"
    gates = []
    for number, line in enumerate(activity.read_text().splitlines(), 1):
        if line.startswith("foreach "):
            break
        match = ACTIVITY.match(line)
        if not match:
            raise SystemExit(f"power_split: {activity}:{number}: unreadable line")
        if match.group(1).endswith("u_icg.ENA"):
            gates.append((float(match.group(2)), float(match.group(3))))
            if match.group(1).startswith("u_recon_counts"):
                print(f"{folder.name}: {match.group(1)} high {float(match.group(3)):.4f} of the time")
    if not gates:
        raise SystemExit(f"power_split: {activity} sets no clock gate's enable")
    print(f"{folder.name}: {len(gates)} clock gate enables in the workload, mean probability high "
          f"{sum(gate[1] for gate in gates) / len(gates):.4f}, mean toggle rate "
          f"{sum(gate[0] for gate in gates) / len(gates) / 1e6:.2f} per us")


for argument in sys.argv[1:]:
    split(Path(argument))
if len(sys.argv) < 2:
    raise SystemExit("usage: power_split.py SIGNOFF_DIR [SIGNOFF_DIR ...]")
