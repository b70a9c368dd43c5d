#!/usr/bin/env python3
"""Spares by kind: in the base, used by an ECO, and left for the next change, with each cluster's kinds left.

usage: spare_use.py BASE.def USED.txt
"""
import collections
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    text = open(sys.argv[1]).read()
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, flags=re.M | re.S)
    if not components:
        sys.exit(f"spare_use: {sys.argv[1]} has no COMPONENTS section")
    spares = {}
    for name, master in re.findall(r"^\s*-\s+(spare_\S+)\s+(\S+)", components.group(1), flags=re.M):
        if "_tie_" in name:
            continue
        spares[name] = re.sub(r"_ASAP7_75t_[A-Z]+$", "", master)
    if not spares:
        sys.exit(f"spare_use: {sys.argv[1]} holds no spare cell")
    used = set(open(sys.argv[2]).read().split())
    unknown = used - set(spares)
    if unknown:
        sys.exit(f"spare_use: {len(unknown)} used cells are not spares of the base, such as {sorted(unknown)[:3]}")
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
