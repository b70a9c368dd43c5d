#!/usr/bin/env python3
"""Write a speed grade's design description: a copy of IN with the core clock's period and target and the flow's
constraints of the grade."""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("out")
    parser.add_argument("--period", type=float, required=True)
    parser.add_argument("--sdc", required=True)
    args = parser.parse_args()

    with open(args.source) as stream:
        design = json.load(stream)
    clocks = [clock for clock in design.get("clocks", []) if clock.get("port") == "clk"]
    if len(clocks) != 1 or "sdc" not in design.get("flow", {}):
        sys.exit(f"grade_design: {args.source} has no single clk clock or no flow constraints")
    clocks[0]["period_ns"] = args.period
    clocks[0]["target_ns"] = args.period
    design["flow"]["sdc"] = [args.sdc]
    with open(args.out, "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")


main()
