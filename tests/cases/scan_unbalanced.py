# python3 tests/cases/scan_unbalanced.py GOOD.def BAD.def
# one element of the shortest chain spliced into the longest, which the balance check must refuse: a lane chain
# at the top, a flop in the lane; the element's neighbours in its own chain are joined, and it goes in between two
# elements of the other chain
import re
import sys

source, target = sys.argv[1:3]
with open(source) as handle:
    text = handle.read()
start = text.index("\nNETS ")
end = text.index("\nEND NETS", start)
entries = re.findall(r"^\s*- .*?;\s*$", text[start:end], flags=re.M | re.S)
nets = {}
texts = {}
for entry in entries:
    name = re.match(r"\s*- (\S+)", entry).group(1)
    nets[name] = re.findall(r"\( (\S+) (\S+) \)", entry.split(" + ")[0])
    texts[name] = entry
driven = {}
for name, pins in nets.items():
    for inst, pin in pins:
        port_input = inst == "PIN" and pin.startswith("scan_in")
        block_output = inst != "PIN" and pin.startswith("scan_out")
        if pin in ("QN", "Y") or port_input or block_output:
            driven[(inst, pin)] = name


def output_of(inst, pin):
    return "QN" if pin == "SI" else pin.replace("scan_in", "scan_out")


# each chain's elements in order, (instance, scan input, the net into it), from its scan_in port through buffers
chains = {}
for (inst, pin), net in driven.items():
    if inst != "PIN":
        continue
    elements = []
    seen = set()
    while net and net not in seen:
        seen.add(net)
        scan = [(load, pin) for load, pin in nets[net] if load != "PIN" and (pin == "SI" or pin.startswith("scan_in"))]
        buffers = [load for load, pin in nets[net] if load != "PIN" and pin == "A"]
        if scan:
            load, load_pin = scan[0]
            elements.append((load, load_pin, net))
            net = driven.get((load, output_of(load, load_pin)))
        elif len(buffers) == 1:
            net = driven.get((buffers[0], "Y"))
        else:
            net = None
    chains[pin] = elements
chains = {port: elements for port, elements in chains.items() if len(elements) > 2}
with_blocks = {port: elements for port, elements in chains.items() if any(pin != "SI" for _, pin, _ in elements[1:-1])}
if len(with_blocks) >= 2:
    chains = with_blocks
if len(chains) < 2:
    sys.exit(f"scan_unbalanced: fewer than two chains in {source}")
shortest = min(chains, key=lambda port: len(chains[port]))
longest = max((port for port in chains if port != shortest), key=lambda port: len(chains[port]))

# a hardened block's chain where the chain has one, else the middle flop
elements = chains[shortest]
index = next((i for i, element in enumerate(elements[1:-1], 1) if element[1] != "SI"), len(elements) // 2)
inst, in_pin, before = elements[index]
after_net = driven[(inst, output_of(inst, in_pin))]
next_inst, next_pin, next_net = elements[index + 1]
nets[before].remove((inst, in_pin))
nets[next_net].remove((next_inst, next_pin))
nets[before].append((next_inst, next_pin))

host, host_pin, host_net = chains[longest][len(chains[longest]) // 2]
nets[host_net].remove((host, host_pin))
nets[host_net].append((inst, in_pin))
nets[after_net].append((host, host_pin))

lines = []
for name, entry in texts.items():
    pins = " ".join(f"( {cell} {pin} )" for cell, pin in nets[name])
    tail = "+ " + entry.split(" + ", 1)[1] if " + " in entry else ";"
    lines.append(f"    - {name} {pins} {tail.strip()}")
text = text[:start] + f"\nNETS {len(lines)} ;\n" + "\n".join(lines) + text[end:]
with open(target, "w") as handle:
    handle.write(text)
print(f"scan_unbalanced: {inst} {in_pin} moved from the chain of {shortest} into that of {longest}")
