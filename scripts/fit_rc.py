#!/usr/bin/env python3
import argparse
import math
import re
import sys

import numpy

ROUTING = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
VIAS = ["V1", "V2", "V3", "V4", "V5", "V6", "V7"]


class InputError(Exception):
    pass


def clean(name):
    return name.replace("\\", "")


# technology LEF: layer types and the cut layer of each via

def read_lef(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"{path}: {error}")
    cuts = set()
    for match in re.finditer(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
        if re.search(r"TYPE\s+CUT\s*;", match.group(2)):
            cuts.add(match.group(1))
    via_cut = {}
    for match in re.finditer(r"^VIA (\S+)[^\n]*\n(.*?)^END \1", text, re.M | re.S):
        layers = [layer for layer in re.findall(r"LAYER (\S+)", match.group(2)) if layer in cuts]
        if layers:
            via_cut[match.group(1)] = layers[0]
    if not cuts or not via_cut:
        raise InputError(f"{path}: no cut layers or vias found, not a technology LEF")
    return cuts, via_cut


# routed DEF: per net, routed length per layer in microns and vias per cut layer

def read_def(path, cuts, lef_vias):
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"{path}: {error}")
    via_cut = dict(lef_vias)
    nets = {}
    section = None
    statement = []
    scale = None
    ended = False
    with handle:
        for number, line in enumerate(handle, 1):
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    scale = float(stripped.split()[3])
                elif stripped.startswith("VIAS "):
                    section = "VIAS"
                elif stripped.startswith("NETS "):
                    section = "NETS"
                elif stripped == "END DESIGN":
                    ended = True
                continue
            if stripped == f"END {section}":
                if statement:
                    raise InputError(f"{path}:{number}: {section} ends inside a statement")
                section = None
                continue
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "VIAS":
                name = text.split()[1]
                layers = [word for word in re.findall(r"\+ LAYERS (\S+) (\S+) (\S+)", text)]
                found = [layer for group in layers for layer in group if layer in cuts]
                found += [layer for layer in re.findall(r"\+ RECT (\S+)", text) if layer in cuts]
                if not found:
                    raise InputError(f"{path}:{number}: via {name} has no cut layer")
                via_cut[name] = found[0]
            else:
                name, record = parse_net(text, via_cut, scale, path, number)
                nets[name] = record
    if scale is None or not ended:
        raise InputError(f"{path}: no distance unit or no END DESIGN, the file is cut short")
    if section is not None:
        raise InputError(f"{path}: section {section} is not closed")
    if not nets:
        raise InputError(f"{path}: no routed nets")
    return nets


def parse_net(text, via_cut, scale, path, number):
    words = text.split()
    if words[0] != "-":
        raise InputError(f"{path}:{number}: a net statement must start with '-'")
    name = clean(words[1])
    record = {"length": dict.fromkeys(ROUTING, 0.0), "vias": dict.fromkeys(VIAS, 0), "clock": False}
    index = 2
    layer = None
    point = None
    while index < len(words):
        word = words[index]
        if word == "+":
            keyword = words[index + 1]
            if keyword == "USE":
                record["clock"] = words[index + 2] == "CLOCK"
                index += 3
            elif keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                layer = words[index + 2]
                point = None
                index += 3
            else:
                layer = None
                index += 2
            continue
        if layer is None:
            index += 1
            continue
        if word == "NEW":
            layer = words[index + 1]
            point = None
            index += 2
        elif word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            x = point[0] if values[0] == "*" else float(values[0])
            y = point[1] if values[1] == "*" else float(values[1])
            if point is not None:
                if layer not in record["length"]:
                    raise InputError(f"{path}:{number}: net {name} has wire on layer {layer}")
                record["length"][layer] += (abs(x - point[0]) + abs(y - point[1])) / scale
            point = (x, y)
            index = close + 1
        elif word == "RECT":
            index = words.index(")", index) + 1
        elif word in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        elif word in ("TAPER", "VIRTUAL", ";"):
            index += 1
        elif word in via_cut:
            cut = via_cut[word]
            if cut in record["vias"]:
                record["vias"][cut] += 1
            index += 1
            if index < len(words) and words[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                index += 1
        else:
            raise InputError(f"{path}:{number}: net {name}: word '{word}' not understood")
    return name, record


# SPEF: per net, total capacitance in fF, the sum of its resistors in ohms, and its network on request

UNIT = {"PF": 1e3, "FF": 1.0, "NF": 1e6, "OHM": 1.0, "KOHM": 1e3}


def read_spef(path, networks=None):
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"{path}: {error}")
    names = {}
    nets = {}
    cap_scale = res_scale = None
    net = None
    section = None
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            head = words[0]
            if net is None:
                if head == "*C_UNIT":
                    cap_scale = float(words[1]) * UNIT[words[2].upper()]
                elif head == "*R_UNIT":
                    res_scale = float(words[1]) * UNIT[words[2].upper()]
                elif head in ("*NAME_MAP", "*PORTS"):
                    section = head
                elif head == "*D_NET":
                    if cap_scale is None or res_scale is None:
                        raise InputError(f"{path}:{number}: a net before the units")
                    name = clean(names.get(words[1], words[1]))
                    keep = networks is not None and name in networks
                    net = {"c": float(words[2]) * cap_scale, "r": 0.0, "driver": None, "sinks": [],
                           "caps": [] if keep else None, "res": [] if keep else None}
                    nets[name] = net
                    section = None
                elif section == "*NAME_MAP" and len(words) == 2 and head.startswith("*"):
                    names[head] = words[1]
                elif section == "*PORTS" and len(words) >= 2:
                    pass
                elif section is None and head.startswith("*"):
                    pass
                else:
                    raise InputError(f"{path}:{number}: line not understood: {line.strip()[:60]}")
                continue
            if head == "*CONN":
                section = "conn"
            elif head == "*CAP":
                section = "cap"
            elif head == "*RES":
                section = "res"
            elif head == "*END":
                nets_done = net
                net = None
                section = None
                if nets_done["caps"] is not None and nets_done["driver"] is None:
                    raise InputError(f"{path}:{number}: net without a driver")
            elif section == "conn" and head in ("*I", "*P"):
                node = resolve(words[1], names)
                direction = words[2]
                if (head == "*I" and direction == "O") or (head == "*P" and direction == "I"):
                    net["driver"] = node
                else:
                    net["sinks"].append(node)
            elif section == "cap" and len(words) in (3, 4):
                if net["caps"] is not None:
                    net["caps"].append((resolve(words[1], names), float(words[-1]) * cap_scale))
            elif section == "res" and len(words) == 4:
                value = float(words[3]) * res_scale
                net["r"] += value
                if net["res"] is not None:
                    net["res"].append((resolve(words[1], names), resolve(words[2], names), value))
            else:
                raise InputError(f"{path}:{number}: line not understood: {line.strip()[:60]}")
    if net is not None:
        raise InputError(f"{path}: ends inside net, the file is cut short")
    if not nets:
        raise InputError(f"{path}: no nets")
    return nets


def resolve(node, names):
    head, colon, tail = node.partition(":")
    return clean(names.get(head, head)) + colon + tail


def elmore(net):
    # couplings taken as grounded
    nodes = {net["driver"]: 0}
    for a, b, _ in net["res"]:
        for node in (a, b):
            nodes.setdefault(node, len(nodes))
    for node, _ in net["caps"]:
        nodes.setdefault(node, len(nodes))
    size = len(nodes)
    if size < 2:
        return {}
    conductance = numpy.zeros((size, size))
    for a, b, value in net["res"]:
        i, j = nodes[a], nodes[b]
        g = 1.0 / max(value, 1e-6)
        conductance[i, i] += g
        conductance[j, j] += g
        conductance[i, j] -= g
        conductance[j, i] -= g
    load = numpy.zeros(size)
    for node, value in net["caps"]:
        load[nodes[node]] += value
    # driver held at ground; ohm times fF gives fs
    solved = numpy.linalg.lstsq(conductance[1:, 1:], load[1:], rcond=None)[0]
    return {sink: solved[nodes[sink] - 1] * 1e-3 for sink in net["sinks"] if sink in nodes and nodes[sink] > 0}


# values of set_layer_rc and set_wire_rc in a Tcl file

def read_values(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"{path}: {error}")
    layers = {}
    vias = {}
    for match in re.finditer(r"^set_layer_rc (.*)$", text, re.M):
        options = dict(re.findall(r"-(\w+) (\S+)", match.group(1)))
        if "layer" in options:
            layers[options["layer"]] = (float(options["resistance"]), float(options["capacitance"]))
        elif "via" in options:
            vias[options["via"]] = float(options["resistance"])
    missing = [layer for layer in ROUTING if layer not in layers] + [via for via in VIAS if via not in vias]
    if missing:
        raise InputError(f"{path}: no values for {' '.join(missing)}")
    return layers, vias


def routed_totals(record, layers, vias):
    resistance = sum(record["length"][layer] * layers[layer][0] for layer in ROUTING)
    resistance += sum(record["vias"][via] * vias[via] for via in VIAS)
    capacitance = sum(record["length"][layer] * layers[layer][1] for layer in ROUTING)
    return resistance * 1e3, capacitance


# fit

def matched(routed, extracted, path):
    names = [name for name in routed if name in extracted and sum(routed[name]["length"].values()) > 0]
    if len(names) < 0.9 * len(routed):
        raise InputError(f"{path}: only {len(names)} of {len(routed)} routed nets found in the extraction")
    return names


def least_squares(rows, targets):
    matrix = numpy.array(rows)
    target = numpy.array(targets)
    used = [column for column in range(matrix.shape[1]) if matrix[:, column].sum() > 0]
    coefficients = numpy.zeros(matrix.shape[1])
    if used:
        coefficients[used] = numpy.linalg.lstsq(matrix[:, used], target, rcond=None)[0]
    return coefficients, matrix @ coefficients


def fit_group(samples, vias, min_length):
    # a layer with less wire than min_length is left at 0
    rows = [[record["length"][layer] for layer in ROUTING] for record, _ in samples]
    caps = [spef["c"] for _, spef in samples]
    # the via resistors are the extraction's own, set from the same values
    wires = [spef["r"] - sum(record["vias"][via] * vias[via] * 1e3 for via in VIAS) for record, spef in samples]
    totals = numpy.array(rows).sum(axis=0)
    for column, total in enumerate(totals):
        if total < min_length:
            for row in rows:
                row[column] = 0.0
    capacitance, cap_model = least_squares(rows, caps)
    resistance, res_model = least_squares(rows, wires)
    return {"c": capacitance, "r": resistance * 1e-3, "length": totals, "count": len(samples),
            "c_error": error_stats(cap_model, caps), "r_error": error_stats(res_model, wires)}


def error_stats(model, target):
    model = numpy.array(model)
    target = numpy.array(target)
    keep = target > 0
    relative = (model[keep] - target[keep]) / target[keep]
    residual = target - model
    total = ((target - target.mean()) ** 2).sum()
    return {"r2": 1 - (residual ** 2).sum() / total if total > 0 else float("nan"),
            "bias": model.sum() / target.sum() - 1, "median": float(numpy.median(numpy.abs(relative))),
            "p90": float(numpy.percentile(numpy.abs(relative), 90))}


def run_fit(args):
    cuts, lef_vias = read_lef(args.lef)
    platform_layers, platform_vias = read_values(args.platform)
    groups = {"signal": [], "clock": []}
    per_level = {}
    levels_routed = {}
    for name, def_path, spef_path in args.level:
        routed = read_def(def_path, cuts, lef_vias)
        levels_routed[name] = routed
        extracted = read_spef(spef_path)
        level = {"signal": [], "clock": []}
        for net in matched(routed, extracted, spef_path):
            kind = "clock" if routed[net]["clock"] else "signal"
            level[kind].append((routed[net], extracted[net]))
        for kind in level:
            groups[kind] += level[kind]
        per_level[name] = level
    for kind in groups:
        if len(groups[kind]) < 20:
            raise InputError(f"only {len(groups[kind])} {kind} nets to fit")

    fits = {kind: fit_group(groups[kind], platform_vias, args.min_length) for kind in groups}
    level_fits = {(name, kind): fit_group(level[kind], platform_vias, args.min_length)
                  for name, level in per_level.items() for kind in level if len(level[kind]) >= 20}

    # layer values by kind of net; a layer with too little wire of that kind takes the signal fit, and one
    # with no usable fit at all keeps the platform's values
    layers = {}
    for kind in groups:
        layers[kind] = {}
        for index, layer in enumerate(ROUTING):
            source = kind if fits[kind]["length"][index] >= args.kind_length else "signal"
            fit = fits[source]
            if fit["c"][index] > 0 and fit["r"][index] > 0:
                layers[kind][layer] = (fit["r"][index], fit["c"][index], source)
            else:
                layers[kind][layer] = platform_layers[layer] + ("platform",)
    # The clock block serves estimates on global routes, whose clock wires run longer than the routed ones
    # and on other layers; one factor on capacitance carries that over. Resistance is left as fitted, since
    # the wire delay of a clock net is a small share of its arrival.
    scale = 1.0
    if args.groute:
        extracted_total = estimated_total = 0.0
        for name, prefix, spef_path in args.groute:
            routed = levels_routed[name]
            extracted = read_spef(spef_path)
            estimated = {layer: read_spef(f"{prefix}_{layer}.spef") for layer in ROUTING}
            nets = [net for net in extracted if net in routed and routed[net]["clock"]
                    and all(net in estimated[layer] for layer in ROUTING)]
            if len(nets) < 20:
                raise InputError(f"{prefix}: only {len(nets)} clock nets with global routes")
            for net in nets:
                extracted_total += extracted[net]["c"]
                estimated_total += sum(estimated[layer][net]["c"] * layers["clock"][layer][1] for layer in ROUTING)
        scale = extracted_total / estimated_total
    layers["global"] = {layer: (values[0], values[1] * (scale if values[2] != "platform" else 1.0), values[2])
                        for layer, values in layers["clock"].items()}

    wire = {}
    for kind in groups:
        lengths = fits[kind]["length"]
        wire[kind] = tuple(sum(lengths[i] * layers[kind][layer][k] for i, layer in enumerate(ROUTING)) / lengths.sum()
                           for k in (0, 1))

    inputs = " ".join(f"{def_path} {spef_path}" for _, def_path, spef_path in args.level)
    inputs += "".join(f" {prefix}_*.spef {spef_path}" for _, prefix, spef_path in args.groute)
    lines = [f"# generated by scripts/fit_rc.py from {inputs}; do not edit",
             "# kohm/um and fF/um, the cell libraries' units", "", "# routing layers, fitted on signal nets"]

    def layer_lines(kind, indent):
        for layer in ROUTING:
            resistance, capacitance, source = layers[kind][layer]
            label = "" if source in (kind, "clock") else f"  ;# {source}"
            lines.append(f"{indent}set_layer_rc -layer {layer} -resistance {resistance:.5E} "
                         f"-capacitance {capacitance:.5E}{label}")

    layer_lines("signal", "")
    lines += ["", "# vias, as the extraction sets them"]
    for via in VIAS + ["V8"]:
        lines.append(f"set_layer_rc -via {via} -resistance {platform_vias[via]:.2E}")
    lines += ["", "# placement estimates"]
    for kind in ("signal", "clock"):
        lines.append(f"set_wire_rc -{kind} -resistance {wire[kind][0]:.5E} -capacitance {wire[kind][1]:.5E}")
    lines += ["", "# Clock nets are lighter per micron than signal nets, and global-route estimates take the layer",
              "# values for both. A stage that balances a clock tree on global routes sets clock_wire_rc before",
              "# it sources this file, to take the clock nets' fit, scaled for the global routes' own lengths",
              f"# (capacitance times {scale:.3f}).",
              "if {[info exists ::clock_wire_rc] && $::clock_wire_rc} {"]
    layer_lines("global", "  ")
    lines.append("}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    report = [f"nets fitted: signal {fits['signal']['count']}, clock {fits['clock']['count']}",
              f"global-route scale on the clock fit's capacitance: {scale:.4f}", ""]
    report.append(f"{'group':<16} {'layer':<5} {'length_um':>11} {'r_kohm_um':>11} {'c_ff_um':>9}")
    for label, fit in [(f"all {kind}", fits[kind]) for kind in fits] + \
                      [(f"{name} {kind}", fit) for (name, kind), fit in level_fits.items()]:
        for index, layer in enumerate(ROUTING):
            if fit["length"][index] > 0:
                report.append(f"{label:<16} {layer:<5} {fit['length'][index]:11.1f} {fit['r'][index]:11.5f} "
                              f"{fit['c'][index]:9.5f}")
        for quantity in ("c", "r"):
            stats = fit[f"{quantity}_error"]
            report.append(f"{label:<16} fit of {quantity}: r2 {stats['r2']:.4f}, bias {stats['bias']:+.2%}, "
                          f"median |error| {stats['median']:.1%}, p90 {stats['p90']:.1%}")
        report.append("")
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))
    print(f"wrote {args.out}")


# compare

def run_compare(args):
    cuts, lef_vias = read_lef(args.lef)
    routed = read_def(args.def_path, cuts, lef_vias)
    clock_nets = {name for name, record in routed.items() if record["clock"]}
    reference = read_spef(args.spef, clock_nets)
    names = matched(routed, reference, args.spef)
    estimates = {}
    for item in args.estimate:
        label, path = item.split("=", 1)
        estimates[label] = read_spef(path, clock_nets)
    values = {}
    for item in args.values:
        label, path = item.split("=", 1)
        values[label] = read_values(path)

    reference_delay = {name: elmore(reference[name]) for name in names if name in clock_nets}
    print(f"{'source':<22} {'kind':<6} {'nets':>6} {'C sum':>8} {'R sum':>8} {'C |err| med':>11} "
          f"{'R |err| med':>11} {'sink delay':>10}")
    for kind in ("signal", "clock"):
        group = [name for name in names if (name in clock_nets) == (kind == "clock")]
        caps = numpy.array([reference[name]["c"] for name in group])
        ress = numpy.array([reference[name]["r"] for name in group])
        print(f"{'extraction':<22} {kind:<6} {len(group):6d} {caps.sum() / 1e3:7.2f}p {ress.sum() / 1e6:7.2f}M")
        rows = []
        for label, (layers, vias) in values.items():
            pairs = [routed_totals(routed[name], layers, vias) for name in group]
            rows.append((f"routed x {label}", group, [p[1] for p in pairs], [p[0] for p in pairs], None))
        for label, spef in estimates.items():
            present = [name for name in group if name in spef]
            delays = None
            if kind == "clock":
                delays = []
                for name in present:
                    estimate_delay = elmore(spef[name])
                    for sink, delay in reference_delay[name].items():
                        if sink in estimate_delay:
                            delays.append(estimate_delay[sink] - delay)
            rows.append((f"{label}", present, [spef[name]["c"] for name in present],
                         [spef[name]["r"] for name in present], delays))
        for label, present, caps_model, ress_model, delays in rows:
            caps_ref = numpy.array([reference[name]["c"] for name in present])
            ress_ref = numpy.array([reference[name]["r"] for name in present])
            caps_model = numpy.array(caps_model)
            ress_model = numpy.array(ress_model)
            keep = (caps_ref > 0) & (ress_ref > 0)
            cap_error = numpy.median(numpy.abs(caps_model[keep] / caps_ref[keep] - 1))
            res_error = numpy.median(numpy.abs(ress_model[keep] / ress_ref[keep] - 1))
            delay_text = ""
            if delays:
                delay_text = f"{numpy.mean(delays):+.2f}ps"
            print(f"{label:<22} {kind:<6} {len(present):6d} {caps_model.sum() / caps_ref.sum() - 1:+7.1%} "
                  f"{ress_model.sum() / ress_ref.sum() - 1:+7.1%}  {cap_error:10.1%} {res_error:10.1%} "
                  f"{delay_text:>10}")
    if args.lengths:
        compare_lengths(args.lengths, routed, names, clock_nets)
    if args.sinks:
        with open(args.sinks, "w") as handle:
            for name in sorted(reference_delay):
                for sink, delay in sorted(reference_delay[name].items()):
                    others = []
                    for spef in estimates.values():
                        other = elmore(spef[name]).get(sink, math.nan) if name in spef else math.nan
                        others.append(f"{other:.3f}")
                    handle.write(f"{name} {sink} {delay:.3f} {' '.join(others)}\n")


def compare_lengths(prefix, routed, names, clock_nets):
    estimated = {layer: read_spef(f"{prefix}_{layer}.spef") for layer in ROUTING}
    vias = read_spef(f"{prefix}_vias.spef")
    print()
    print(f"{'kind':<6} {'layer':<5} {'routed_um':>11} {'groute_um':>11} {'ratio':>7}")
    for kind in ("signal", "clock"):
        group = [name for name in names if (name in clock_nets) == (kind == "clock")
                 and all(name in estimated[layer] for layer in ROUTING) and name in vias]
        for layer in ROUTING + ["all", "vias"]:
            if layer == "all":
                wire = sum(routed[name]["length"][other] for name in group for other in ROUTING)
                guess = sum(estimated[other][name]["c"] for name in group for other in ROUTING)
            elif layer == "vias":
                wire = sum(sum(routed[name]["vias"].values()) for name in group)
                guess = sum(vias[name]["r"] for name in group)
            else:
                wire = sum(routed[name]["length"][layer] for name in group)
                guess = sum(estimated[layer][name]["c"] for name in group)
            if wire > 0 or guess > 0:
                ratio = f"{guess / wire:7.3f}" if wire > 0 else "      -"
                print(f"{kind:<6} {layer:<5} {wire:11.1f} {guess:11.1f} {ratio}")


def run_table(args):
    rows = {}
    modes = []
    for path in args.files:
        design = re.sub(r"_(routed|groute)_(slow|fast)\.txt$", "", path.split("/")[-1])
        try:
            lines = open(path).read().split("\n")
        except OSError as error:
            raise InputError(f"{path}: {error}")
        for line in filter(None, lines):
            words = line.split()
            if len(words) != 6:
                raise InputError(f"{path}: line not understood: {line}")
            stage, corner, mode, group, _, mean = words
            rows.setdefault((design, stage, corner, group), {})[mode] = float(mean)
            if mode not in modes and mode != "extraction":
                modes.append(mode)
    if not rows:
        raise InputError("no arrivals")
    print(f"{'design':<9} {'stage':<7} {'corner':<6} {'group':<10} {'extraction':>10} " +
          " ".join(f"{mode:>19}" for mode in modes))
    for (design, stage, corner, group), means in sorted(rows.items()):
        if "extraction" not in means:
            raise InputError(f"{design} {stage} {corner} {group}: no extraction")
        reference = means["extraction"]
        print(f"{design:<9} {stage:<7} {corner:<6} {group:<10} {reference:10.1f} " +
              " ".join(f"{means[mode] - reference:+19.1f}" if mode in means else f"{'-':>19}" for mode in modes))


def main():
    parser = argparse.ArgumentParser(description="wire values fitted to an extraction")
    commands = parser.add_subparsers(dest="command", required=True)
    fit = commands.add_parser("fit")
    fit.add_argument("--lef", required=True)
    fit.add_argument("--platform", required=True, help="the platform's values, for vias and unused layers")
    fit.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "DEF", "SPEF"))
    fit.add_argument("--groute", nargs=3, action="append", default=[], metavar=("NAME", "PREFIX", "SPEF"),
                     help="a level's global routes, as estimates with unit values (see --lengths of compare), "
                          "and the extraction of the routing made from them")
    fit.add_argument("--out", required=True)
    fit.add_argument("--report", required=True)
    fit.add_argument("--min-length", type=float, default=200.0, help="least wire, um, for a layer to be fitted")
    fit.add_argument("--kind-length", type=float, default=1000.0,
                     help="least wire, um, for a layer to take the fit of its own kind of net")
    compare = commands.add_parser("compare")
    compare.add_argument("--lef", required=True)
    compare.add_argument("--def", dest="def_path", required=True)
    compare.add_argument("--spef", required=True)
    compare.add_argument("--values", action="append", default=[], metavar="LABEL=RC.tcl")
    compare.add_argument("--estimate", action="append", default=[], metavar="LABEL=SPEF")
    compare.add_argument("--lengths", metavar="PREFIX",
                         help="estimates with unit values, PREFIX_M1.spef to PREFIX_M7.spef and PREFIX_vias.spef")
    compare.add_argument("--sinks", help="file for the Elmore delay of every clock sink")
    table = commands.add_parser("table")
    table.add_argument("files", nargs="+", help="arrival files of scripts/rc_clock.tcl")
    args = parser.parse_args()
    try:
        {"fit": run_fit, "compare": run_compare, "table": run_table}[args.command](args)
    except (InputError, ValueError, KeyError, IndexError) as error:
        print(f"fit_rc: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
