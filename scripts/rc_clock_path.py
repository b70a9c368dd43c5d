#!/usr/bin/env python3
import argparse
import sys


def rows_of(paths, width):
    # the words of every line of the files, each line exactly width words
    for path in paths:
        try:
            lines = open(path).read().split("\n")
        except OSError as error:
            sys.exit(f"rc_clock_path: {error}")
        for line in filter(None, lines):
            words = line.split()
            if len(words) != width:
                sys.exit(f"rc_clock_path: {path}: line not understood: {line}")
            yield words


def read_rows(paths):
    # (stage, corner, mode) to pin to (kind, cell, arrival, slew, wire capacitance)
    table = {}
    for words in rows_of(paths, 11):
        stage, corner, mode, kind, name, pin, arrival, slew, _, wire, _ = words
        table.setdefault((stage, corner, mode), {})[pin.replace("\\", "")] = \
            (kind, name, float(arrival), float(slew), wire)
    if not table:
        sys.exit("rc_clock_path: no rows")
    return table


def arcs(rows):
    # cell arcs A to Y and net arcs from a driver to each sink, in path order
    found = []
    drivers = [pin for pin, row in rows.items() if row[0] == "out"]
    for driver in drivers:
        name = rows[driver][1]
        if driver.endswith("/Y") and f"{name}/A" in rows:
            found.append((f"{name} cell", f"{name}/A", driver))
        for pin, row in rows.items():
            if row[0] == "sink" and row[1] == name:
                label = "port, drive cell and net" if driver == "clk" else f"{name} net to {pin.split('/')[0]}"
                found.append((label, driver, pin))
    return found


def shares(paths):
    # each net's step in the lane pins' mean and the core root's arrival as its extraction replaces the estimate
    runs = {}
    for words in rows_of(paths, 6):
        stage, corner, mode, net, lanes, root = words
        runs.setdefault((stage, corner, mode), []).append((net, float(lanes), float(root)))
    order = sorted(runs, key=lambda key: (key[0], key[1] != "slow", key[2]))
    for stage, corner, mode in order:
        steps = runs[(stage, corner, mode)]
        if steps[0][0] != "none":
            sys.exit(f"rc_clock_path: {stage} {corner} {mode}: no starting row")
        print(f"{stage} {corner} {mode}: ps that each net's estimate leaves the arrival early")
        print(f"  {'net':<28} {'lane pins':>9} {'core root':>9}")
        for (_, lanes, root), (net, next_lanes, next_root) in zip(steps, steps[1:]):
            print(f"  {net:<28} {next_lanes - lanes:+9.2f} {next_root - root:+9.2f}")
        print(f"  {'total':<28} {steps[-1][1] - steps[0][1]:+9.2f} {steps[-1][2] - steps[0][2]:+9.2f}")
        print(f"  {'estimate, extraction':<28} {steps[0][1]:9.2f} {steps[0][2]:9.2f} / "
              f"{steps[-1][1]:.2f} {steps[-1][2]:.2f}")
        print()


def main():
    parser = argparse.ArgumentParser(description="clock arrivals along the common path, arc by arc")
    parser.add_argument("files", nargs="+", help="files of scripts/rc_clock_path.tcl")
    parser.add_argument("--reference", default="extract")
    parser.add_argument("--shares", action="store_true", help="the files are the .steps files")
    args = parser.parse_args()
    if args.shares:
        shares(args.files)
        return
    table = read_rows(args.files)
    runs = sorted({(stage, corner) for stage, corner, _ in table}, key=lambda run: (run[0], run[1] != "slow"))
    modes = []
    for _, _, mode in table:
        if mode not in modes and mode != args.reference:
            modes.append(mode)
    for stage, corner in runs:
        reference = table.get((stage, corner, args.reference))
        if reference is None:
            sys.exit(f"rc_clock_path: {stage} {corner}: no {args.reference} rows")
        print(f"{stage} {corner}: delay of each arc in ps, {args.reference} and each estimate less it")
        print(f"  {'arc':<44} {args.reference:>8} " + " ".join(f"{mode:>9}" for mode in modes))
        for label, start, end in arcs(reference):
            delay = reference[end][2] - reference[start][2]
            others = []
            for mode in modes:
                rows = table[(stage, corner, mode)]
                others.append(f"{rows[end][2] - rows[start][2] - delay:+9.2f}")
            print(f"  {label:<44} {delay:8.2f} " + " ".join(others))
        print(f"  {'arrival, slew at pins':<44}")
        for pin, row in reference.items():
            if row[0] == "sink" and (pin.endswith("/clk") or "feeder" in pin or "lanes" in pin
                                     or "core_delay" in pin or pin.endswith("_0_clk/A")):
                others = []
                for mode in modes:
                    other = table[(stage, corner, mode)][pin]
                    others.append(f"{other[2] - row[2]:+9.2f}")
                slews = " ".join(f"{table[(stage, corner, mode)][pin][3]:6.1f}" for mode in modes)
                print(f"  {pin:<44} {row[2]:8.2f} " + " ".join(others) + f"   slew {row[3]:6.1f} / {slews}")
        print()


if __name__ == "__main__":
    main()
