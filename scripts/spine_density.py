#!/usr/bin/env python3
"""The top's cell area by zone of a placed or routed top: the spine between the two rows of lanes, and the
channels and strips round them. Tap, fill and decap cells are left out. With --synth, the spine height that a
derivative needs to hold its cells at the same spine density follows: its spine cells are the base's scaled by
the two synthesized areas of the top's own cells (the lanes left out), plus a spare pool, spread over its own die
width and rounded up to an even number of rows, as the north row's mirrored lanes need."""
import argparse
import math
import sys

from def_reader import components, read_lefs, read_lines

LEFT_OUT = ("TAPCELL", "FILLER", "DECAP")


def synth_area(path, block):
    """The synthesized area of the top's own cells: every cell less the hardened blocks."""
    total = None
    blocks = 0.0
    for line in read_lines(path, "spine_density"):
        words = line.split()
        if len(words) == 3 and words[2] == "cells" and total is None:
            total = float(words[1])
        elif len(words) == 3 and words[2] == block:
            blocks = float(words[1])
    if total is None or not blocks:
        sys.exit(f"spine_density: {path} gives no total area or no {block} line")
    return total - blocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--block", default="qse_lane")
    parser.add_argument("--synth", nargs=2, metavar=("BASE_CELLS_RPT", "DERIVED_CELLS_RPT"))
    parser.add_argument("--pool", type=float, default=0.0, help="the derivative's spare pool, um2")
    parser.add_argument("--width", type=float, help="the derivative's die width, um")
    parser.add_argument("--row", type=float, default=0.27)
    args = parser.parse_args()

    lines = read_lines(args.def_file, "spine_density")
    units = next((int(line.split()[3]) for line in lines if line.startswith("UNITS DISTANCE MICRONS")), None)
    die = next((line.split() for line in lines if line.startswith("DIEAREA")), None)
    if units is None or die is None:
        sys.exit(f"spine_density: {args.def_file} has no units or outline")
    width, height = int(die[6]) / units, int(die[7]) / units
    macros, _ = read_lefs(args.lefs, "spine_density")
    cells = components(lines, "spine_density", args.def_file)

    rows = {}
    for name, (master, place) in cells.items():
        if master == args.block:
            if place is None:
                sys.exit(f"spine_density: {name} is not placed")
            y = place[1] / units
            rows.setdefault("south" if y < height / 2 else "north", []).append(y)
    if set(rows) != {"south", "north"}:
        sys.exit(f"spine_density: no two rows of {args.block} in {args.def_file}")
    block_height = macros[args.block][0][1] / 1000
    spine_low = max(rows["south"]) + block_height
    spine_high = min(rows["north"])

    spine = 0.0
    outside = 0.0
    count = 0
    for name, (master, place) in cells.items():
        if master == args.block or master.startswith(LEFT_OUT):
            continue
        if master not in macros:
            sys.exit(f"spine_density: no LEF for {master}")
        if place is None:
            sys.exit(f"spine_density: {name} is not placed")
        size = macros[master][0]
        area = size[0] * size[1] / 1e6
        middle = place[1] / units + size[1] / 2000
        if spine_low <= middle <= spine_high:
            spine += area
        else:
            outside += area
        count += 1

    spine_height = spine_high - spine_low
    density = spine / (width * spine_height)
    print(f"die {width:.3f} x {height:.3f} um, spine {spine_low:.3f} to {spine_high:.3f} um ({spine_height:.3f} um)")
    print(f"cells {count}, {spine + outside:.1f} um2: {spine:.1f} um2 in the spine, {outside:.1f} um2 in the channels "
          f"and strips")
    print(f"spine density {100 * density:.2f}%")

    if args.synth:
        if args.width is None:
            sys.exit("spine_density: --synth needs --width")
        base, derived = (synth_area(path, args.block) for path in args.synth)
        cells_needed = spine * derived / base + args.pool
        needed = cells_needed / (density * args.width)
        rows_needed = 2 * math.ceil(needed / args.row / 2 - 1e-9)
        print(f"synthesized top cells {base:.1f} -> {derived:.1f} um2 ({100 * derived / base:.1f}%), "
              f"spare pool {args.pool:.1f} um2, spine cells {cells_needed:.1f} um2")
        print(f"derived spine {needed:.2f} um at {args.width:.3f} um, {rows_needed} rows: {rows_needed * args.row:.2f} um")


if __name__ == "__main__":
    main()
