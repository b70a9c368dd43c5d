#!/usr/bin/env python3
"""Map the cells of a netlist change onto free spare cells of their kinds.

usage: eco_map.py PROBLEM.json MAPPING.txt

PROBLEM.json holds the change's cells (name, kind, nets, and the nets that they drive), the fixed places of the
nets' existing pins, the cells' anchors, the late inputs, and the free spares (name, kind, x, y). Each cell takes
one spare of its kind. The mapping starts from the nearest free spare to each cell's place, cells with an anchor
first, and then moves and swaps cells while the total half-perimeter of the change's nets falls. Nets in the cone
of a late input count four times, so that the gates behind it stay short.
"""
import json
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    problem = json.load(open(sys.argv[1]))
    cells = problem["cells"]
    fixed = {net: [tuple(point) for point in points] for net, points in problem["fixed"].items()}
    anchors = {name: tuple(point) for name, point in problem["anchors"].items()}
    spares = problem["spares"]

    by_kind = {}
    for spare in spares:
        by_kind.setdefault(spare["kind"], []).append(spare["name"])
    place_of = {spare["name"]: (spare["x"], spare["y"]) for spare in spares}
    kind_of = {cell["name"]: cell["kind"] for cell in cells}
    for cell in cells:
        if len(by_kind.get(cell["kind"], [])) < sum(1 for other in cells if other["kind"] == cell["kind"]):
            sys.exit(f"eco_map: too few free spares of {cell['kind']}")

    nets = {}
    for cell in cells:
        for net in cell["nets"]:
            nets.setdefault(net, set()).add(cell["name"])
    cell_nets = {cell["name"]: set(cell["nets"]) for cell in cells}

    # the cones of the late inputs, through the change's cells; the outputs of existing registers count twice, so
    # that the gates that read them stay beside them and their loads stay short
    weight = {net: 2.0 for net in problem.get("registers", [])}
    front = set(problem.get("late", []))
    while front:
        net = front.pop()
        if weight.get(net, 1.0) >= 4.0:
            continue
        weight[net] = 4.0
        for cell in cells:
            if net in cell["nets"] and net not in cell["outputs"]:
                front |= set(cell["outputs"])

    # places before mapping: anchors, then the mean of each cell's neighbours, in rounds
    place = {name: anchors.get(name) for name in kind_of}
    for _ in range(60):
        for name in kind_of:
            if name in anchors:
                continue
            points = []
            for net in cell_nets[name]:
                points += fixed.get(net, [])
                points += [place[other] for other in nets[net] if other != name and place[other] is not None]
            if points:
                place[name] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    for name, point in place.items():
        if point is None:
            sys.exit(f"eco_map: {name} connects to nothing placed")

    def distance(first, second):
        return abs(first[0] - second[0]) + abs(first[1] - second[1])

    mapping = {}
    taken = set()
    order = [name for name in kind_of if name in anchors] + [name for name in kind_of if name not in anchors]
    for name in order:
        free = [spare for spare in by_kind[kind_of[name]] if spare not in taken]
        best = min(free, key=lambda spare: (distance(place_of[spare], place[name]), spare))
        mapping[name] = best
        taken.add(best)

    # an anchored cell also pulls toward its anchor, as if a pin stood there
    for name, point in anchors.items():
        net = f"anchor:{name}"
        nets[net] = {name}
        cell_nets[name].add(net)
        fixed[net] = [point]

    def net_length(net):
        points = list(fixed.get(net, [])) + [place_of[mapping[cell]] for cell in nets[net]]
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        return weight.get(net, 1.0) * (max(xs) - min(xs) + max(ys) - min(ys))

    def cost_of(names):
        touched = set()
        for name in names:
            touched |= cell_nets[name]
        return sum(net_length(net) for net in touched)

    def signal_length():
        total = 0.0
        for net in nets:
            if not net.startswith("anchor:"):
                total += net_length(net) / weight.get(net, 1.0)
        return total

    start = signal_length()
    owner_of = {spare: name for name, spare in mapping.items()}
    rounds = 0
    improved = True
    while improved and rounds < 100:
        improved = False
        rounds += 1
        for name in sorted(kind_of):
            here = mapping[name]
            best = (-1e-6, None)
            for spare in by_kind[kind_of[name]]:
                if spare == here:
                    continue
                owner = owner_of.get(spare)
                group = [name] if owner is None else [name, owner]
                before = cost_of(group)
                mapping[name] = spare
                if owner is not None:
                    mapping[owner] = here
                delta = cost_of(group) - before
                mapping[name] = here
                if owner is not None:
                    mapping[owner] = spare
                if delta < best[0]:
                    best = (delta, spare)
            if best[1] is not None:
                spare = best[1]
                owner = owner_of.get(spare)
                mapping[name] = spare
                owner_of[spare] = name
                del owner_of[here]
                if owner is not None:
                    mapping[owner] = here
                    owner_of[here] = owner
                improved = True
    end = signal_length()
    with open(sys.argv[2], "w") as out:
        for name in sorted(mapping):
            out.write(f"{name} {mapping[name]}\n")
    print(f"eco_map: {len(mapping)} cells on spares after {rounds} rounds of moves and swaps, the change's nets "
          f"{end / 1000.0:.1f} um in all against {start / 1000.0:.1f} um from the nearest spares")


if __name__ == "__main__":
    main()
