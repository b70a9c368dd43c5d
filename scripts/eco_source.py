#!/usr/bin/env python3
"""Copy the frozen RTL, bench and design.json to OUT, apply an ECO's patches in order, and write OUT/design.json
with its paths pointing into the copy."""
import argparse
import json
import os
import shutil
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("patches", nargs="+")
    args = parser.parse_args()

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
