#!/usr/bin/env python3
"""Copy the frozen RTL, bench and design.json to OUT, apply an ECO's patches in order, and write OUT/design.json
with its paths pointing into the copy. --lanes N sets the default lane count of the top and of the bench's ready
check in the copy, since the sign-off bench instantiates the top without parameters."""
import argparse
import json
import os
import shutil
import subprocess
import re
import sys

# the files whose default lane count --lanes sets: each declares it exactly once
LANE_DEFAULTS = ("rtl/qse_top.v", "tb/qse_ready_check.sv")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("patches", nargs="+")
    parser.add_argument("--lanes", type=int, help="default lane count of the top and the bench's ready check")
    args = parser.parse_args()
    if args.lanes is not None and not 6 <= args.lanes <= 8:
        sys.exit(f"eco_source: {args.lanes} lanes is outside the specification's 6 to 8")

    source = os.path.join(args.out, "src")
    if os.path.exists(source):
        shutil.rmtree(source)
    os.makedirs(source)
    for folder in ("rtl", "tb"):
        shutil.copytree(folder, os.path.join(source, folder))
    shutil.copy("design.json", source)

    for patch in args.patches:
        with open(patch) as stream:
            result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-d", source],
                                    stdin=stream, capture_output=True, text=True)
        if result.returncode != 0 or "FAILED" in result.stdout or "offset" in result.stdout or "fuzz" in result.stdout:
            sys.exit(f"eco_source: {patch} does not apply cleanly to the frozen files:\n{result.stdout}{result.stderr}")

    if args.lanes is not None:
        for name in LANE_DEFAULTS:
            path = os.path.join(source, name)
            with open(path) as stream:
                text = stream.read()
            text, count = re.subn(r"^(\s*parameter\s+LANES\s*=\s*)8\b", rf"\g<1>{args.lanes}", text, flags=re.M)
            if count != 1:
                sys.exit(f"eco_source: {name} declares the default lane count {count} times, expected once")
            with open(path, "w") as stream:
                stream.write(text)

    with open(os.path.join(source, "design.json")) as stream:
        design = json.load(stream)

    def moved(path):
        if path.split("/")[0] in ("rtl", "tb"):
            return os.path.join(source, path)
        return path

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"])
    for path in design["files"] + design["bench"]["files"] + [design["model"]]:
        if not os.path.exists(path):
            sys.exit(f"eco_source: {path} is missing after the patches")
    with open(os.path.join(args.out, "design.json"), "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")
    with open(os.path.join(args.out, "rtl.f"), "w") as stream:
        stream.write(" ".join(design["files"]) + "\n")


if __name__ == "__main__":
    main()
