# python3 tests/cases/pins_west_moved.py GOOD.def BAD.def
# prc_valid moved 0.54 um north along the west edge, which the pin check must refuse
import re
import sys

source, target = sys.argv[1:3]
with open(source) as handle:
    text = handle.read()
pattern = re.compile(r"(- prc_valid \+ NET [^;]*?PLACED \( )(-?\d+) (-?\d+)( \) \w+ ;)")
text, count = pattern.subn(lambda match: f"{match.group(1)}{match.group(2)} {int(match.group(3)) + 540}{match.group(4)}",
                           text)
if count != 1:
    sys.exit(f"pins_west_moved: prc_valid found {count} times in {source}")
with open(target, "w") as handle:
    handle.write(text)
