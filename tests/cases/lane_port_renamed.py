# python3 tests/cases/lane_port_renamed.py GOOD.v BAD.v
# the lane's netlist with its lane_rdy port renamed, as a lane built apart from the top would be
import re
import sys

source, target = sys.argv[1:3]
with open(source) as good:
    text = good.read()
text, count = re.subn(r"\blane_rdy\b", "lane_ready", text)
if count < 2:
    sys.exit(f"lane_rdy appears {count} times in {source}")
with open(target, "w") as bad:
    bad.write(text)
print(f"lane_rdy renamed {count} times")
