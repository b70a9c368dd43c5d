#!/usr/bin/env python3
"""Write a speed grade's design description: a copy of IN with the core clock's period and target and the flow's
constraints of the grade. Each bench run gets the ring clock offset that keeps ring_clk where the run has it at
1.0 ns, since the bench derives ring_clk from the core period."""
import argparse
import json
import sys

# the bench's own ring clock offsets by run, in ppm of four core periods (tb/qse_bench.sv); the rest run at 0
BENCH_RING_OFFSETS = {"ring_reset": 3100, "random": -1700}


def ring_offset(run, period):
    """The offset that gives the run's ring_clk of 4.0 ns x (1 + its own offset) at the given core period."""
    own = BENCH_RING_OFFSETS.get(run, 0)
    return round(((1.0 + own * 1.0e-6) / period - 1.0) * 1.0e6)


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
    runs = []
    for entry in design["bench"]["plusargs"]:
        if not entry.startswith("+test=") or " " in entry:
            sys.exit(f"grade_design: unexpected bench entry '{entry}' in {args.source}")
        runs.append(f"{entry} +ring_offset_ppm={ring_offset(entry[len('+test='):], args.period)}")
    design["bench"]["plusargs"] = runs
    with open(args.out, "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")


main()
