#!/usr/bin/env python3
# usage: scan_chains.py trace LEVEL.json NETLIST [--block MASTER=LEVEL.json ...]
#        scan_chains.py bench LEVEL.json NETLIST OUT.sv
#        scan_chains.py judge LEVEL.json SHIFT.txt
#        scan_chains.py gates OUT.v NETLIST ...
import argparse
import json
import re
import sys
from collections import defaultdict

FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7")
INVERTER = re.compile(r"^(CK)?INV\w*_ASAP7")
CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}

TOKEN = re.compile(r"\\\S+|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*(?:\[\d+(?::\d+)?\])?|[{},]")


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def bits_of(expression, widths):
    """The nets of a connection, most significant bit first."""
    nets = []
    for token in TOKEN.findall(expression):
        if token in "{},":
            continue
        if re.match(r"\d+'", token):
            base = token.split("'")[1][0].lower()
            width = int(token.split("'")[0])
            value = token.split("'")[1][1:].replace("_", "")
            if base == "b":
                digits = value.rjust(width, "0")[-width:]
            else:
                digits = bin(int(value, 16 if base == "h" else 8 if base == "o" else 10))[2:].rjust(width, "0")
            nets.extend("const_" + digit for digit in digits)
            continue
        select = re.match(r"^([A-Za-z_][\w$]*)\[(\d+):(\d+)\]$", token)
        if select:
            high, low = int(select.group(2)), int(select.group(3))
            step = -1 if high >= low else 1
            nets.extend(f"{select.group(1)}[{index}]" for index in range(high, low + step, step))
            continue
        name = name_of(token)
        if name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            nets.extend(f"{name}[{index}]" for index in range(high, low + step, step))
        else:
            nets.append(name)
    return nets


def connections(body):
    """{pin: expression} of an instance's port list."""
    found = {}
    position = 0
    while True:
        start = body.find(".", position)
        if start < 0:
            return found
        open_at = body.find("(", start)
        pin = body[start + 1:open_at].strip()
        depth = 0
        for index in range(open_at, len(body)):
            if body[index] == "(":
                depth += 1
            elif body[index] == ")":
                depth -= 1
                if depth == 0:
                    break
        found[pin] = body[open_at + 1:index]
        position = index + 1


def read_netlist(path):
    """{module: {"ports": {name: (direction, msb, lsb or None)}, "insts": [(master, name, {pin: [nets]})]}}"""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*\((.*?)\);(.*?)\bendmodule", text, flags=re.S):
        name, body = match.group(1), match.group(3)
        ports = {}
        widths = {}
        insts = []
        for statement in re.split(r";\s*\n", body):
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r"^(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", statement, flags=re.S)
            if declaration:
                kind, high, low, names = declaration.groups()
                for item in re.split(r"\s*,\s*", names.strip().rstrip(";")):
                    item = name_of(item.strip())
                    if high is not None:
                        widths[item] = (int(high), int(low))
                    if kind != "wire":
                        ports[item] = (kind, int(high) if high else None, int(low) if low else None)
                continue
            instance = re.match(r"^(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;?$", statement, flags=re.S)
            if instance:
                master, inst, pins = instance.groups()
                insts.append((master, name_of(inst), {pin: bits_of(expression, widths)
                                                      for pin, expression in connections(pins).items()}))
        modules[name] = {"ports": ports, "insts": insts}
    return modules


def port_bits(ports, name):
    direction, high, low = ports[name]
    if high is None:
        return [name]
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


class Level:
    def __init__(self, module, blocks):
        self.loads = defaultdict(list)
        self.outputs = {}
        self.blocks = blocks
        self.flops = []
        for master, inst, pins in module["insts"]:
            if FLOP.match(master):
                self.flops.append(inst)
            for pin, nets in pins.items():
                if master in blocks:
                    ports = blocks[master]["ports"]
                    names = port_bits({pin: ports[pin]}, pin) if pin in ports else [pin] * len(nets)
                    outgoing = ports.get(pin, ("input",))[0] == "output"
                else:
                    names = [pin] if len(nets) == 1 else [f"{pin}[{len(nets) - 1 - index}]" for index in range(len(nets))]
                    outgoing = pin in CELL_OUTPUTS
                for bit, net in zip(names, nets):
                    if outgoing:
                        self.outputs[(inst, bit)] = net
                    else:
                        self.loads[net].append((master, inst, bit))

    def next_elements(self, net, parity, ends):
        """The chain elements and chain ends that a net reaches through buffers and inverters."""
        found = []
        pending = [(net, parity)]
        seen = set()
        while pending:
            net, parity = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in ends:
                found.append(("port", net, None, parity))
            for master, inst, pin in self.loads.get(net, []):
                if BUFFER.match(master) and pin == "A":
                    pending.append((self.outputs.get((inst, "Y")), parity))
                elif INVERTER.match(master) and pin == "A":
                    pending.append((self.outputs.get((inst, "Y")), parity ^ 1))
                elif FLOP.match(master) and pin == "SI":
                    found.append(("flop", inst, master, parity))
                elif master in self.blocks and pin in self.blocks[master]["chains"]:
                    found.append(("block", inst, (master, pin), parity))
        return found

    def trace(self, start, end, ends):
        """One chain from its input port: (length, parity, flops, blocks, fault)."""
        net = start
        parity = 0
        length = 0
        flops = []
        blocks = []
        visited = set()
        while True:
            found = self.next_elements(net, parity, ends)
            if len(found) != 1:
                reached = ", ".join(f"{kind} {name}" for kind, name, _, _ in found[:4]) or "nothing"
                return length, parity, flops, blocks, f"the chain forks or breaks after {length} flops at net {net} (reaches {reached})"
            kind, name, detail, parity = found[0]
            if kind == "port":
                if name != end:
                    return length, parity, flops, blocks, f"the chain ends at {name}, not at {end}"
                return length, parity, flops, blocks, None
            if (name, str(detail)) in visited:
                return length, parity, flops, blocks, f"the chain passes {name} twice"
            visited.add((name, str(detail)))
            if kind == "flop":
                flops.append(name)
                length += 1
                parity ^= 1
                net = self.outputs.get((name, "QN"))
            else:
                master, pin = detail
                chain = self.blocks[master]["chains"][pin]
                blocks.append(f"{name}/{pin}")
                length += chain["length"]
                parity ^= chain["parity"]
                net = self.outputs.get((name, chain["out"]))
            if net is None:
                return length, parity, flops, blocks, f"{name} drives nothing after {length} flops"


def trace_level(netlist, top, block_levels):
    modules = read_netlist(netlist)
    if top not in modules:
        sys.exit(f"scan: no module {top} in {netlist}")
    module = modules[top]
    blocks = {}
    for master, path in block_levels.items():
        with open(path) as handle:
            level = json.load(handle)
        blocks[master] = {"ports": {name: tuple(value) for name, value in level["ports"].items()},
                          "chains": {chain["in"]: chain for chain in level["chains"]},
                          "flops": level["flops"]}
    for master, inst, pins in module["insts"]:
        if master not in blocks:
            continue
        for pin, nets in pins.items():
            port = blocks[master]["ports"].get(pin)
            width = 1 if port is None or port[1] is None else abs(port[1] - port[2]) + 1
            if port is None or width != len(nets):
                sys.exit(f"scan: {inst} connects {len(nets)} bits to {pin}, which the {master} netlist has "
                         f"{'not' if port is None else f'as {width} bits'}: the top was built on another {master}")
    level = Level(module, blocks)
    ins = port_bits(module["ports"], "scan_in")
    outs = port_bits(module["ports"], "scan_out")
    chains = []
    faults = []
    covered = defaultdict(int)
    for scan_in, scan_out in zip(reversed(ins), reversed(outs)):
        length, parity, flops, through, fault = level.trace(scan_in, scan_out, set(outs))
        for flop in flops:
            covered[flop] += 1
        chains.append({"in": scan_in, "out": scan_out, "length": length, "parity": parity,
                       "flops": len(flops), "blocks": through})
        if fault:
            faults.append(f"{scan_in}: {fault}")
    twice = [flop for flop, count in covered.items() if count > 1]
    missed = [flop for flop in level.flops if flop not in covered]
    if twice:
        faults.append(f"{len(twice)} flops lie on two chains, such as {twice[0]}")
    if missed:
        faults.append(f"{len(missed)} flops lie on no chain, such as {missed[0]}")
    instances = defaultdict(int)
    for master, inst, pins in module["insts"]:
        if master in blocks:
            instances[master] += 1
    total = len(level.flops) + sum(count * blocks[master]["flops"] for master, count in instances.items())
    lengths = sum(chain["length"] for chain in chains)
    if not faults and lengths != total:
        faults.append(f"the chains hold {lengths} flops, the level {total}")
    return {"module": top, "netlist": netlist, "ports": module["ports"], "flops": total,
            "chains": chains, "faults": faults}


def write_bench(level, netlist, path):
    modules = read_netlist(netlist)
    ports = modules[level["module"]]["ports"]
    held = {"scan_en": "1'b1", "test_mode": "1'b1", "rst_n": "1'b1", "ring_rst_n": "1'b1"}
    clocks = [name for name in ("clk", "ring_clk") if name in ports]
    count = len(level["chains"])
    lines = ["`timescale 1ns/1ps", "module scan_bench;", "  reg clock = 1'b0;",
             f"  reg [{count - 1}:0] scan_in = '0;", f"  wire [{count - 1}:0] scan_out;", ""]
    pins = []
    for name, (direction, high, low) in sorted(ports.items()):
        if name in clocks:
            pins.append(f".{name}(clock)")
        elif name == "scan_in":
            pins.append(".scan_in(scan_in)")
        elif name == "scan_out":
            pins.append(".scan_out(scan_out)")
        elif direction == "input":
            pins.append(f".{name}({held.get(name, chr(39) + '0')})")
        else:
            pins.append(f".{name}()")
    lines.append(f"  {level['module']} dut (")
    lines.append(",\n".join("    " + pin for pin in pins))
    lines.append("  );")
    lines += ["",
              "  integer cycles;",
              "  integer seed;",
              "  integer file;",
              "  string path;",
              "  initial begin",
              "    if (!$value$plusargs(\"cycles=%d\", cycles) || !$value$plusargs(\"out=%s\", path))",
              "      $fatal(1, \"scan_bench: +cycles=N and +out=FILE are needed\");",
              "    if (!$value$plusargs(\"seed=%d\", seed))",
              "      seed = 1;",
              "    void'($urandom(seed));",
              "    file = $fopen(path, \"w\");",
              "    repeat (cycles) begin",
              f"      scan_in = {count}'($urandom);",
              "      #4;",
              "      $fwrite(file, \"%b %b\\n\", scan_in, scan_out);",
              "      clock = 1'b1;",
              "      #5;",
              "      clock = 1'b0;",
              "      #1;",
              "    end",
              "    $fclose(file);",
              "    $finish;",
              "  end",
              "",
              "endmodule",
              ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def judge(level, shift_path):
    """Each chain's output must repeat its input after the chain's length, inverted where its parity is odd."""
    ins = []
    outs = []
    with open(shift_path) as handle:
        for line in handle:
            text_in, text_out = line.split()
            ins.append(text_in[::-1])
            outs.append(text_out[::-1])
    faults = []
    for index, chain in enumerate(level["chains"]):
        length, parity = chain["length"], chain["parity"]
        sent = [int(bits[index]) if bits[index] in "01" else None for bits in ins]
        seen = [int(bits[index]) if bits[index] in "01" else None for bits in outs]
        compared = len(seen) - length
        if compared < 64:
            faults.append(f"{chain['in']}: {len(seen)} cycles shifted, too few for {length} flops")
            continue
        wrong = [cycle for cycle in range(length, len(seen)) if seen[cycle] is None or seen[cycle] != sent[cycle - length] ^ parity]
        polarity = "inverted" if parity else "upright"
        if not wrong:
            print(f"scan {chain['in']} -> {chain['out']}: {length} flops, {polarity}, {compared} bits intact")
            continue
        # where the stream does arrive, for the report
        best = None
        for delay in range(0, len(seen) - 64):
            for flip in (0, 1):
                misses = sum(seen[cycle] != sent[cycle - delay] ^ flip for cycle in range(delay, min(len(seen), delay + 256)))
                if misses == 0:
                    best = (delay, flip)
                    break
            if best:
                break
        arrival = (f"the pattern arrives after {best[0]} cycles, {'inverted' if best[1] else 'upright'}" if best
                   else "the pattern never arrives intact")
        faults.append(f"{chain['in']} -> {chain['out']}: {len(wrong)} of {compared} bits wrong from cycle {wrong[0]}, "
                      f"expected after {length} flops {polarity}; {arrival}")
    return faults


def write_gates(netlists, path):
    """Models of the clock gates, which a model read from Liberty leaves out: a latch open while the clock is low."""
    masters = set()
    for netlist in netlists:
        with open(netlist) as handle:
            masters.update(re.findall(r"^\s*(ICG\w+)\s", handle.read(), flags=re.M))
    lines = []
    for master in sorted(masters):
        lines += [f"module {master} (input CLK, input ENA, input SE, output GCLK);",
                  "  reg enable;",
                  "  always @(*)",
                  "    if (!CLK)",
                  "      enable = ENA | SE;",
                  "  assign GCLK = CLK & enable;",
                  "endmodule",
                  ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["trace", "bench", "judge", "gates"])
    parser.add_argument("level")
    parser.add_argument("inputs", nargs="+")
    parser.add_argument("--top")
    parser.add_argument("--block", action="append", default=[])
    arguments = parser.parse_args()

    if arguments.action == "gates":
        write_gates(arguments.inputs, arguments.level)
        return
    if arguments.action == "trace":
        blocks = dict(item.split("=", 1) for item in arguments.block)
        level = trace_level(arguments.inputs[0], arguments.top, blocks)
        with open(arguments.level, "w") as handle:
            json.dump(level, handle, indent=1)
        for chain in level["chains"]:
            print(f"scan {chain['in']} -> {chain['out']}: {chain['length']} flops ({chain['flops']} here, "
                  f"{len(chain['blocks'])} block chains), parity {chain['parity']}")
        longest = max((chain["length"] for chain in level["chains"]), default=0)
        print(f"scan chains {level['module']}: {len(level['chains'])}, longest {longest} flops, "
              f"{longest / 100:.2f} us a load at 100 MHz")
        for fault in level["faults"]:
            print("FAIL", fault)
        print(f"scan trace {level['module']}: {'FAIL' if level['faults'] else 'PASS'}, {level['flops']} flops")
        sys.exit(1 if level["faults"] else 0)

    with open(arguments.level) as handle:
        level = json.load(handle)
    if arguments.action == "bench":
        write_bench(level, arguments.inputs[0], arguments.inputs[1])
        print(max(chain["length"] for chain in level["chains"]))
        return
    faults = judge(level, arguments.inputs[0])
    for fault in faults:
        print("FAIL", fault)
    print(f"scan shift {level['module']}: {'FAIL' if faults else 'PASS'}, {len(level['chains'])} chains")
    sys.exit(1 if faults else 0)


main()
