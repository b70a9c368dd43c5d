# python3 tests/cases/pins_ring_step.py GOOD.def BAD.def
# ring_in[3] moved one M5 track (48 nm) east along the north edge, which breaks the ring pins' pitch
import re
import sys

source, target = sys.argv[1:3]
with open(source) as handle:
    text = handle.read()
pattern = re.compile(r"(- ring_in\[3\] \+ NET [^;]*?PLACED \( )(-?\d+) (-?\d+)( \) \w+ ;)")
text, count = pattern.subn(lambda match: f"{match.group(1)}{int(match.group(2)) + 48} {match.group(3)}{match.group(4)}",
                           text)
if count != 1:
    sys.exit(f"pins_ring_step: ring_in[3] found {count} times in {source}")
with open(target, "w") as handle:
    handle.write(text)
