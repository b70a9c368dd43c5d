# python3 tests/cases/fill_slvt.py GOOD.def BAD.def
# every fill and decap cell swapped for its SLVT twin: the logic cells keep their share, all cells go far over 35%
import re
import sys

source, target = sys.argv[1:3]
inside = False
with open(source) as good, open(target, "w") as bad:
    for line in good:
        if line.startswith("COMPONENTS "):
            inside = True
        elif line.startswith("END COMPONENTS"):
            inside = False
        if inside:
            line = re.sub(r"^(\s*- \S+ (?:FILLER|DECAP)\w*_ASAP7_75t_)(?:R|L) ", r"\1SL ", line)
        bad.write(line)
