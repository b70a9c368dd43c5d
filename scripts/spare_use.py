#!/usr/bin/env python3
"""Spares by kind: in the base, used by an ECO, and left for the next change, with each cluster's kinds left.

usage: spare_use.py BASE.def USED.txt
"""
import collections
import re
import sys

from def_reader import components, fail, read_lines

TOOL = "spare_use"


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    base, used_list = sys.argv[1:]
    spares = {}
    for name, (master, placement) in components(read_lines(base, TOOL), TOOL, base).items():
        if name.startswith("spare_") and "_tie_" not in name:
            spares[name] = re.sub(r"_ASAP7_75t_[A-Z]+$", "", master)
    if not spares:
        fail(TOOL, f"{base} holds no spare cell")
    used = set("".join(read_lines(used_list, TOOL)).split())
    unknown = used - set(spares)
    if unknown:
        fail(TOOL, f"{len(unknown)} used cells are not spares of the base, such as {sorted(unknown)[:3]}")
    total = collections.Counter(spares.values())
    taken = collections.Counter(spares[name] for name in used)
    print(f"{'kind':10s} {'base':>5s} {'used':>5s} {'left':>5s}")
    for kind in sorted(total):
        print(f"{kind:10s} {total[kind]:5d} {taken[kind]:5d} {total[kind] - taken[kind]:5d}")
    print(f"{'all':10s} {sum(total.values()):5d} {sum(taken.values()):5d} {sum(total.values()) - sum(taken.values()):5d}")
    clusters = collections.defaultdict(collections.Counter)
    for name, kind in spares.items():
        if name not in used:
            clusters[name.split("_")[1]][kind] += 1
    for cluster in sorted(clusters):
        left = clusters[cluster]
        print(f"cluster {cluster}: {sum(left.values())} left, " + ", ".join(f"{kind} {count}" for kind, count in sorted(left.items())))


if __name__ == "__main__":
    main()
