#!/usr/bin/env python3
"""Compare an ECO's final DEF with its start: the start's signal and clock nets whose connections and routing are
kept, how much routing the changed ones keep, and the cells added, removed and moved, logic apart from fill and
decap."""
import argparse
import collections
import re
import sys

from def_reader import components, fail, net_parts, net_pins, net_use, read_lines, section_statements

TOOL = "eco_routes"
FILL = re.compile(r"^(FILLER|DECAP)")


def read_def(path):
    lines = read_lines(path, TOOL)
    cells = components(lines, TOOL, path)
    nets = {}
    for name, text in section_statements(lines, "NETS", TOOL, path):
        wiring = tuple(" ".join(element.split()) for element in net_parts(text)[1])
        nets[name] = (net_use(text), tuple(sorted(net_pins(text))), wiring)
    if not cells or not nets:
        fail(TOOL, f"{path} holds no cells or no nets")
    return cells, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--kept-min", type=float, default=90.0, help="least share of the start's nets kept, percent")
    parser.add_argument("--added-max", type=int, default=2000, help="most logic cells added")
    args = parser.parse_args()

    start_cells, start_nets = read_def(args.start)
    final_cells, final_nets = read_def(args.final)

    added = [name for name in final_cells if name not in start_cells]
    removed = [name for name in start_cells if name not in final_cells]
    moved = [name for name in start_cells if name in final_cells and start_cells[name] != final_cells[name]]
    logic_added = [name for name in added if not FILL.match(final_cells[name][0])]
    logic_removed = [name for name in removed if not FILL.match(start_cells[name][0])]
    logic_moved = [name for name in moved if not FILL.match(start_cells[name][0])]
    print(f"cells: {len(logic_added)} logic and {len(added) - len(logic_added)} fill or decap added, "
          f"{len(logic_removed)} logic and {len(removed) - len(logic_removed)} fill or decap removed, "
          f"{len(logic_moved)} logic and {len(moved) - len(logic_moved)} fill or decap moved or resized")

    signal = [name for name, (use, pins, wiring) in start_nets.items() if use in ("SIGNAL", "CLOCK")]
    kept = [name for name in signal if final_nets.get(name) == start_nets[name]]
    unrouted = [name for name in signal if not start_nets[name][2]]
    share = 100.0 * len(kept) / len(signal)
    new = [name for name in final_nets if name not in start_nets]
    print(f"nets: {len(kept)} of the start's {len(signal)} signal and clock nets kept with their connections and "
          f"routing ({share:.2f}%), {len(signal) - len(kept)} changed, {len(new)} new; "
          f"{len(unrouted)} of the start's were unrouted")

    # routing kept on the changed nets, no threshold
    kept_names = set(kept)
    partly = 0
    elements_kept = 0
    elements_all = 0
    for name in signal:
        if name in kept_names:
            continue
        wiring = start_nets[name][2]
        final_wiring = final_nets[name][2] if name in final_nets else ()
        common = sum((collections.Counter(wiring) & collections.Counter(final_wiring)).values())
        if common:
            partly += 1
            elements_kept += common
            elements_all += len(wiring)
    percent = 100.0 * elements_kept / elements_all if elements_all else 0.0
    print(f"nets: {partly} of the changed nets keep part of their routing "
          f"({elements_kept} of their {elements_all} wiring elements, {percent:.2f}%)")

    failures = []
    if share < args.kept_min:
        failures.append(f"{share:.2f}% of the start's nets kept, below {args.kept_min}%")
    if len(logic_added) > args.added_max:
        failures.append(f"{len(logic_added)} logic cells added, above {args.added_max}")
    if logic_moved or logic_removed:
        failures.append(f"{len(logic_moved)} start cells moved or resized and {len(logic_removed)} removed, "
                        f"such as {(logic_moved + logic_removed)[:3]}")
    for failure in failures:
        print(f"FAIL eco_routes: {failure}")
    print(f"eco_routes: {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
