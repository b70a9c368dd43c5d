#!/usr/bin/env python3
# python3 scripts/check_pins.py REVISION_A.def REVISION_B.def [--ceded UM]
# python3 scripts/check_pins.py REVISION_A.def DERIVATIVE.def --derivative
import argparse
import re
import sys

# a point (x, y) of a pin shape turned by the pin's orientation
TURNS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, flags=re.M).group(1))
    die = [int(value) for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text,
                                             flags=re.M).groups()]
    start = text.index("\nPINS ")
    section = text[start:text.index("\nEND PINS", start)]
    pins = {}
    for entry in section.split(";")[1:]:
        header = re.match(r"\s*-\s+(\S+)", entry)
        if not header:
            continue
        name = header.group(1).replace("\\", "")
        use = re.search(r"\+ USE (\w+)", entry)
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        layer = re.search(r"\+ LAYER (\S+)(?: \+ MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        pin = {"use": use.group(1) if use else "SIGNAL", "direction": direction.group(1) if direction else "",
               "layer": None, "box": None}
        if layer and placed:
            x, y, orientation = int(placed.group(1)), int(placed.group(2)), placed.group(3)
            turn = TURNS[orientation]
            corners = [turn(int(layer.group(2)), int(layer.group(3))), turn(int(layer.group(4)), int(layer.group(5)))]
            xs = [x + corner[0] for corner in corners]
            ys = [y + corner[1] for corner in corners]
            pin["layer"] = layer.group(1)
            pin["box"] = (min(xs), min(ys), max(xs), max(ys))
        pins[name] = pin
    return units, die, pins


def side(die, box):
    x_min, y_min, x_max, y_max = die
    if box[3] >= y_max:
        return "north"
    if box[1] <= y_min:
        return "south"
    if box[0] <= x_min:
        return "west"
    if box[2] >= x_max:
        return "east"
    return "inside"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("revised")
    parser.add_argument("--ceded", type=float, default=10.0, help="strip given up at the north edge, um")
    parser.add_argument("--derivative", action="store_true",
                        help="a die of another size: west pins in place, east pins on the east edge at their "
                             "heights, ring pins in their order and pitch under one shift")
    args = parser.parse_args()

    units, base_die, base = read_def(args.base)
    revised_units, revised_die, revised = read_def(args.revised)
    failures = []
    if revised_units != units:
        failures.append(f"units: {revised_units} per um in {args.revised}, {units} in {args.base}")
    ceded = round(args.ceded * units)

    wanted_die = [base_die[0], base_die[1], base_die[2], base_die[3] - ceded]
    if args.derivative:
        if revised_die[:2] != base_die[:2]:
            failures.append(f"outline: the die starts at {revised_die[:2]}, not at {base_die[:2]}")
    elif revised_die != wanted_die:
        failures.append(f"outline: the die is {revised_die}, {wanted_die} expected (the same width, "
                        f"{args.ceded} um lower at the north)")
    east_shift = revised_die[2] - base_die[2]
    north_shifts = set()

    def um(value):
        return f"{value / units:.3f}"

    def where_box(box):
        return f"({um(box[0])} {um(box[1])}) ({um(box[2])} {um(box[3])})"

    def where(pin):
        return f"{pin['layer']} {where_box(pin['box'])}"

    signal = {name for name, pin in base.items() if pin["use"] not in ("POWER", "GROUND")}
    revised_signal = {name for name, pin in revised.items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(signal - revised_signal):
        failures.append(f"{name}: missing from {args.revised}")
    for name in sorted(revised_signal - signal):
        failures.append(f"{name}: not in {args.base}")

    counts = {}
    for name in sorted(signal & revised_signal):
        old, new = base[name], revised[name]
        if old["box"] is None or new["box"] is None:
            failures.append(f"{name}: not placed")
            continue
        old_side = side(base_die, old["box"])
        new_side = side(revised_die, new["box"])
        counts[old_side] = counts.get(old_side, 0) + 1
        if new["direction"] != old["direction"]:
            failures.append(f"{name}: direction {new['direction']}, was {old['direction']}")
        if new["layer"] != old["layer"]:
            failures.append(f"{name}: moved from {old['layer']} to {new['layer']}")
        if new_side != old_side:
            failures.append(f"{name}: moved from the {old_side} edge to the {new_side} edge")
        if args.derivative and old_side in ("east", "north"):
            rise = revised_die[3] - base_die[3]
            if old_side == "east":
                shift = east_shift
            else:
                shift = new["box"][0] - old["box"][0]
                north_shifts.add(shift)
                rise = revised_die[3] - base_die[3]
            if old_side == "east":
                rise = 0
            wanted = (old["box"][0] + shift, old["box"][1] + rise, old["box"][2] + shift, old["box"][3] + rise)
            if new["box"] != wanted:
                failures.append(f"{name}: {old_side} pin at {where(new)}, expected {where_box(wanted)} from "
                                f"{where(old)}")
        elif old_side == "north":
            wanted = (old["box"][0], old["box"][1] - ceded, old["box"][2], old["box"][3] - ceded)
            if new["box"] != wanted:
                failures.append(f"{name}: ring pin moved to {where(new)}, expected {args.ceded} um below "
                                f"{where(old)}")
        else:
            if new["box"] != old["box"]:
                failures.append(f"{name}: moved from {where(old)} to {where(new)}")
            if not args.derivative and old["box"][3] > base_die[3] - ceded:
                failures.append(f"{name}: lies {um(base_die[3] - old['box'][3])} um below revision A's north "
                                f"edge, within the ceded {args.ceded} um")

    if len(north_shifts) > 1:
        failures.append(f"ring pins: moved by {len(north_shifts)} different steps in x, so their order or pitch "
                        f"changed: {', '.join(um(shift) for shift in sorted(north_shifts))} um")
    if args.derivative:
        print(f"derivative: east pins moved {um(east_shift)} um with the east edge, ring pins "
              + ", ".join(um(shift) for shift in sorted(north_shifts)) + f" um in x and "
              f"{um(revised_die[3] - base_die[3])} um with the north edge")
    print("pins compared: " + ", ".join(f"{count} on the {edge} edge" for edge, count in sorted(counts.items()))
          + f"; supply pins left out: {len(base) - len(signal)} and {len(revised) - len(revised_signal)}")
    for failure in failures[:40]:
        print("FAIL", failure)
    if len(failures) > 40:
        print(f"FAIL and {len(failures) - 40} more")
    print(f"check_pins: {args.revised} against {args.base}: {'FAIL' if failures else 'PASS'}, {len(failures)} faults")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
