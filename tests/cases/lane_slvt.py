# python3 tests/cases/lane_slvt.py GOOD.def BAD.def
# every other regular-threshold cell swapped for its SLVT twin, well over the 35% that the check allows
import re
import sys

source, target = sys.argv[1:3]
count = 0
inside = False
with open(source) as good, open(target, "w") as bad:
    for line in good:
        if line.startswith("COMPONENTS "):
            inside = True
        elif line.startswith("END COMPONENTS"):
            inside = False
        if inside and re.match(r"\s*- \S+ (?!TAPCELL|FILLER|DECAP)\w+_ASAP7_75t_R ", line):
            count += 1
            if count % 2:
                line = re.sub(r"_ASAP7_75t_R ", "_ASAP7_75t_SL ", line, count=1)
        bad.write(line)
