#!/usr/bin/env python3
import argparse
import fnmatch
import sys


def main():
    parser = argparse.ArgumentParser(description="one SPEF file a net, cut from a whole extraction")
    parser.add_argument("spef")
    parser.add_argument("prefix", help="each net goes to PREFIX_NET.spef")
    parser.add_argument("nets", nargs="+", help="net names or patterns")
    args = parser.parse_args()
    try:
        lines = open(args.spef).read().split("\n")
    except OSError as error:
        sys.exit(f"spef_nets: {error}")

    header = []
    names = {}
    blocks = {}
    index = 0
    while index < len(lines) and not lines[index].startswith("*D_NET"):
        header.append(lines[index])
        words = lines[index].split()
        if len(words) == 2 and words[0].startswith("*") and words[0][1:].isdigit():
            names[words[0]] = words[1].replace("\\", "")
        index += 1
    while index < len(lines):
        words = lines[index].split()
        if not words or words[0] != "*D_NET":
            index += 1
            continue
        name = names.get(words[1], words[1]).replace("\\", "")
        start = index
        while index < len(lines) and lines[index].strip() != "*END":
            index += 1
        if index == len(lines):
            sys.exit(f"spef_nets: {args.spef}: net {name} has no *END, the file is cut short")
        blocks[name] = lines[start:index + 1]
        index += 1

    for pattern in args.nets:
        matched = fnmatch.filter(blocks, pattern)
        if not matched:
            sys.exit(f"spef_nets: {args.spef}: no net {pattern}")
        for net in matched:
            with open(f"{args.prefix}_{net}.spef", "w") as handle:
                handle.write("\n".join(header + blocks[net]) + "\n")


if __name__ == "__main__":
    main()
