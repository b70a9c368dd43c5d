#!/usr/bin/env python3
"""Compare an ECO's final DEF with its start: the start's signal and clock nets whose connections and routing are
kept, and the cells added, removed and moved, logic apart from fill and decap."""
import argparse
import re
import sys

FILL = re.compile(r"^(FILLER|DECAP)")


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, flags=re.M | re.S)
    if not match:
        sys.exit(f"eco_routes: {path} has no {name} section")
    return match.group(1)


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"eco_routes: the layout {path} is missing ({error.strerror})")
    cells = {}
    for statement in section(text, "COMPONENTS", path).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            sys.exit(f"eco_routes: {path}: a component line is not understood: {statement.strip()[:80]}")
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        cells[words[1]] = (words[2], placed.groups()[1:] if placed else None)
    nets = {}
    for statement in re.split(r";\s*\n", section(text, "NETS", path)):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"^- (\S+)(.*)$", statement, flags=re.S)
        if not match:
            sys.exit(f"eco_routes: {path}: a net is not understood: {statement[:80]}")
        name, body = match.groups()
        use = re.search(r"\+ USE (\w+)", body)
        head, _, routing = body.partition("+ ROUTED")
        pins = tuple(sorted(re.findall(r"\( (\S+) (\S+) \)", head)))
        nets[name] = (use.group(1) if use else "SIGNAL", pins, " ".join(routing.split()))
    if not cells or not nets:
        sys.exit(f"eco_routes: {path} holds no cells or no nets")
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

    signal = [name for name, (use, pins, routing) in start_nets.items() if use in ("SIGNAL", "CLOCK")]
    kept = [name for name in signal if final_nets.get(name) == start_nets[name]]
    unrouted = [name for name in signal if not start_nets[name][2]]
    share = 100.0 * len(kept) / len(signal)
    new = [name for name in final_nets if name not in start_nets]
    print(f"nets: {len(kept)} of the start's {len(signal)} signal and clock nets kept with their connections and "
          f"routing ({share:.2f}%), {len(signal) - len(kept)} changed, {len(new)} new; "
          f"{len(unrouted)} of the start's were unrouted")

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
