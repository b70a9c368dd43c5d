#!/usr/bin/env python3
# scripts/stamp.py check|write STAMP COMMAND_FILE INPUTS...
import hashlib
import sys


def digest(command, files):
    with open(command, "rb") as handle:
        total = hashlib.sha256(handle.read())
    for name in files:
        total.update(name.encode())
        with open(name, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                total.update(block)
    return total.hexdigest()


def main():
    mode, stamp, command, *files = sys.argv[1:]
    value = digest(command, sorted(set(files)))
    if mode == "check":
        try:
            with open(stamp) as handle:
                return 0 if handle.read().strip() == value else 1
        except FileNotFoundError:
            return 1
    with open(stamp, "w") as handle:
        handle.write(value + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
