# python3 scripts/check_lane_budgets.py MEASURED.txt LANE.toml
# each lane port's top side, as scripts/lane_budgets.tcl measured it, against the lane's budget for that port
# The scan ports are left out: in functional mode scan_en holds every flop on its D input, so what reaches a
# scan input is never captured, and the shift mode's 10 ns times their real use.
import fnmatch
import sys
import tomllib

measured_file, config_file = sys.argv[1:3]
with open(config_file, "rb") as handle:
    config = tomllib.load(handle)
budgets = {"input": [], "output": []}
for port in config.get("timing", {}).get("port", []):
    if "func" not in port.get("modes", []):
        continue
    for side in budgets:
        if side + "_ns" in port:
            budgets[side].append((port["name"], 1000.0 * port[side + "_ns"][1]))
if not budgets["input"] or not budgets["output"]:
    sys.exit(f"FAIL check_lane_budgets: {config_file} gives no functional port budgets")

rows = []
with open(measured_file) as handle:
    lines = handle.read().splitlines()
if not lines or not lines[0].startswith("reference "):
    sys.exit(f"FAIL check_lane_budgets: {measured_file} has no reference line")
for line in lines[2:]:
    words = line.split()
    if len(words) != 4 or words[0] not in budgets:
        sys.exit(f"FAIL check_lane_budgets: unreadable line '{line}'")
    if not words[1].startswith("scan_"):
        rows.append((words[0], words[1], float(words[2]), words[3]))
if not rows:
    sys.exit(f"FAIL check_lane_budgets: {measured_file} lists no lane pin")

faults = []
worst = {}
for side, port, top_ps, pin in rows:
    # the first entry that names the port other than by '*' alone, as the configuration lists them
    matches = [(name, budget) for name, budget in budgets[side] if name != "*" and fnmatch.fnmatchcase(port, name)]
    if not matches:
        faults.append(f"{side} {port}: no budget in {config_file}")
        continue
    name, budget = matches[0]
    if top_ps > budget:
        faults.append(f"{side} {port}: the top takes {top_ps:.1f} ps, over the lane's budget of {budget:.0f} ps for {name} ({pin})")
    if name not in worst or budget - top_ps < worst[name][0]:
        worst[name] = (budget - top_ps, side, top_ps, budget)
for name, (margin, side, top_ps, budget) in sorted(worst.items()):
    print(f"{side:6} {name:10} budget {budget:5.0f} ps, top side up to {top_ps:6.1f} ps, {margin:6.1f} ps in hand")
for fault in faults[:20]:
    print("FAIL " + fault)
status = "FAIL, %d faults" % len(faults) if faults else "PASS, 0 faults"
print(f"check_lane_budgets: {len(rows)} lane ports of {measured_file} against {config_file}: {status}")
sys.exit(1 if faults else 0)
