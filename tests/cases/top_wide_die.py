# python3 tests/cases/top_wide_die.py GOOD.def BAD.def
# the die made 20 um wider to the east: the east end strips and the aspect ratio must be refused
import re
import sys

source, target = sys.argv[1:3]
with open(source) as good, open(target, "w") as bad:
    for line in good:
        match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
        if match:
            x0, y0, x1, y1 = map(int, match.groups())
            line = f"DIEAREA ( {x0} {y0} ) ( {x1 + 20000} {y1} ) ;\n"
        bad.write(line)
