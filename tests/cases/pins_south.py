# python3 tests/cases/pins_south.py GOOD.def BAD.def
# every signal pin moved to the south edge, which the floorplan check must refuse
import re
import sys

source, target = sys.argv[1:3]
inside_pins = False
supply = False
with open(source) as good, open(target, "w") as bad:
    for line in good:
        if line.startswith("PINS "):
            inside_pins = True
        elif line.startswith("END PINS"):
            inside_pins = False
        if inside_pins and line.lstrip().startswith("- "):
            supply = "USE POWER" in line or "USE GROUND" in line
        if inside_pins and not supply:
            line = re.sub(r"PLACED \( (-?\d+) (-?\d+) \) (\w+)", r"PLACED ( \1 42 ) \3", line)
        bad.write(line)
