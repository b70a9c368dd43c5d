# python3 tests/cases/scan_enable_low.py GOOD.v BAD.v
# every thousandth scan flop with its scan enable tied low, so that it loads its functional input in shift
import re
import sys

source, target = sys.argv[1:3]
count = 0


def tie(match):
    global count
    count += 1
    if count % 1000:
        return match.group(0)
    return re.sub(r"\.SE\([^)]*\)", ".SE(1'b0)", match.group(0))


with open(source) as good:
    text = good.read()
text = re.sub(r"^\s*SDFH\w+\s+\S+\s*\(.*?\);", tie, text, flags=re.S | re.M)
with open(target, "w") as bad:
    bad.write(text)
print(f"{count // 1000} of {count} scan flops tied")
