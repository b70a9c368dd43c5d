#!/usr/bin/env python3
"""Route a metal-only change without touching any other wire, and keep what still serves of the nets it touches.

hold BASE.def PATCHED.def TOUCHED OUT.def REPORT
    Each touched net takes the base's wiring less the segments that lead only to pins that the change disconnects;
    it stops if that removes or strands wiring above the change's top layer. Every other routed net moves to
    SPECIALNETS. A net whose kept wiring climbs above the change's top layer is held in its parts below it
    (OUT.parts.json), so that the router, kept to the change's layers, only adds the new branches.
splice BASE.def PATCHED.def ROUTED.def TOUCHED OUT.def REPORT
    The touched nets take their wiring from ROUTED.def, less any stub left dangling, and the kept wiring must stand in
    it unchanged above the change's top layer; every other line of PATCHED.def stays as it is.

LEFS in the environment lists the LEF files, and ECO_WIRE_LAYERS the layers on which new wires may lie.
"""
import json
import os
import re
import sys

from def_reader import (DefError, METALS, components, element_shapes, fail, net_parts, net_pins, net_text,
                        pin_shapes, port_shapes, read_lefs, read_lines, section, section_statements, statements,
                        touch)

TOOL = "eco_splice"


def read_touched(path):
    names = set(open(path).read().split())
    if not names:
        fail(TOOL, f"{path} lists no net")
    return names


def wire_layers():
    layers = os.environ.get("ECO_WIRE_LAYERS", "").split()
    if not layers or any(layer not in METALS for layer in layers):
        fail(TOOL, f"ECO_WIRE_LAYERS ({' '.join(layers)}) names no routing layers")
    return layers


def upper_layers(layers):
    """The layers that the change may not touch: every metal above its top one, and the cuts from that one up."""
    top = max(METALS.index(layer) for layer in layers)
    metals = METALS[top + 1:]
    return set(metals) | {f"V{index}" for index in range(top + 1, len(METALS))}


def special(name, text):
    """A routed regular net written as a special net with the same shapes."""
    head, elements = net_parts(text)
    if not elements:
        return None
    connections = re.sub(r"\+ (USE \w+|NONDEFAULTRULE \S+|SOURCE \w+)", "", head).strip()
    rects = []
    vias = []
    for element in elements:
        shapes, via, layer = element_shapes(name, element)
        rects.extend(shapes)
        if via is not None:
            vias.append((layer, point(element), via))
    lines = [f"\n      + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )" for layer, x1, y1, x2, y2 in rects]
    for number, (layer, (x, y), via) in enumerate(vias):
        word = "+ ROUTED" if number == 0 else "NEW"
        lines.append(f"\n      {word} {layer} 0 ( {x} {y} ) {via}")
    return f"{connections}{''.join(lines)} + USE SIGNAL ;\n"


class Layout:
    def __init__(self, patched_lines):
        self.macros, self.vias = read_lefs(os.environ.get("LEFS", "").split(), TOOL)
        if not self.macros:
            fail(TOOL, "LEFS names no LEF with cells")
        self.cells = components(patched_lines, TOOL)
        self.ports = port_shapes(patched_lines, TOOL)

    def pin(self, pin):
        instance, name = pin
        if instance == "PIN":
            if name not in self.ports:
                fail(TOOL, f"the port {name} has no shapes")
            return self.ports[name]
        return pin_shapes(self.cells, self.macros, instance, name, TOOL)


def connected(alive, adjacency, start):
    seen = {start}
    stack = [start]
    while stack:
        for other in adjacency[stack.pop()] & alive:
            if other not in seen:
                seen.add(other)
                stack.append(other)
    return seen


def prune(alive, adjacency, anchors, forced):
    """Drop every element that joins no two anchors, one at a time, so that the anchors stay joined as they were."""
    removed = set(alive)
    alive = set(alive)
    groups = []
    for anchor in anchors & alive:
        if not any(anchor in group for group in groups):
            groups.append(connected(alive, adjacency, anchor))
    alive = set().union(*groups) if groups else set()
    changed = True
    while changed:
        changed = False
        for element in sorted(alive - anchors):
            rest = alive - {element}
            group = next(group for group in groups if element in group)
            members = anchors & group
            start = next(iter(members))
            if members <= connected(rest, adjacency, start):
                alive = rest
                groups = [group - {element} for group in groups]
                changed = True
    # patches, pads and short joins that touch what is kept, and no cut pin, stay with it
    core = set(alive)
    for element in removed - core:
        if adjacency[element] & core and not adjacency[element] & forced:
            alive.add(element)
    return alive


def climbing(name, elements, layout, upper):
    """The elements that have a shape above the change's layers."""
    return [element for element in elements
            if any(shape[0] in upper for shape in element_shapes(name, element, layout.vias)[0])]


def centre(rects):
    return ((rects[0][1] + rects[0][3]) // 2, (rects[0][2] + rects[0][4]) // 2)


def point(element):
    """The last point of a wiring element, where a via stands."""
    return tuple(int(value) for value in re.findall(r"\( (-?\d+) (-?\d+)", element)[-1])


def distance(spot, shape):
    x, y = spot
    dx = max(shape[1] - x, 0, x - shape[3])
    dy = max(shape[2] - y, 0, y - shape[4])
    return dx + dy


def plan_net(name, base_text, new_text, layout, layers, upper):
    """The base wiring of a touched net that the change keeps, and a line for the report."""
    _, elements = net_parts(base_text)
    base_pins = set(net_pins(base_text))
    new_pins = set(net_pins(new_text))
    removed = base_pins - new_pins
    kept_pins = base_pins & new_pins
    added = new_pins - base_pins
    shapes = [element_shapes(name, element, layout.vias)[0] for element in elements]
    count = len(elements)
    adjacency = [set() for _ in range(count)]
    for first in range(count):
        for second in range(first + 1, count):
            if any(touch(a, b) for a in shapes[first] for b in shapes[second]):
                adjacency[first].add(second)
                adjacency[second].add(first)

    def on_pins(pins):
        found = set()
        for pin in pins:
            pin_rects = layout.pin(pin)
            found |= {index for index in range(count) if any(touch(a, b) for a in shapes[index] for b in pin_rects)}
        return found

    # a new pin joins the kept wiring where it is nearest on the change's layers
    anchors = on_pins(kept_pins)
    forced = on_pins(removed)
    for pin in sorted(added):
        pin_rects = layout.pin(pin)
        here = centre(pin_rects)
        reach = [(min(distance(here, shape) for shape in shapes[index] if shape[0] in layers), index)
                 for index in range(count) if index not in forced and any(shape[0] in layers for shape in shapes[index])]
        if reach:
            anchors.add(min(reach)[1])
    alive = set(range(count)) - forced
    if len(new_pins) < 2:
        alive = set()
    else:
        alive = prune(alive, [frozenset(neighbours) for neighbours in adjacency], anchors - forced, forced)
    high = [index for index in range(count) if any(shape[0] in upper for shape in shapes[index])]
    lost = [elements[index] for index in high if index not in alive]
    top = max((shape[0] for index in range(count) for shape in shapes[index] if shape[0] in METALS),
              key=METALS.index, default="none")
    line = (f"{name:40s} top {top:4s} kept {len(alive):3d} of {count:3d} elements, {len(high)} above the change's "
            f"layers; pins: {len(kept_pins)} kept, {len(removed)} cut, {len(added)} new")
    return [elements[index] for index in sorted(alive)], [elements[index] for index in high if index in alive], lost, line


def split_upper(name, kept, new_text, layout, layers, upper):
    """A net whose kept wiring climbs above the change's layers, cut into its parts below them: the upper wiring
    leaves the scratch copy, and every part becomes a net of its own with the pins that it reaches and the new pins
    nearest to it. A part gets a port on the pad of each via that climbs from it, so that the router joins the part
    to its upper wiring there: a part of two pins or more without one may be routed anew past the via."""
    top = layers[-1]
    high = climbing(name, kept, layout, upper)
    pads = []
    for element in high:
        shapes, via, layer = element_shapes(name, element, layout.vias)
        if via is not None and layer == top:
            x, y = point(element)
            for pad in (shape for shape in layout.vias[via] if shape[0] == top):
                pads.append(f"{top} ( {x} {y} ) RECT ( {pad[1]} {pad[2]} {pad[3]} {pad[4]} )")
    lower = [element for element in kept if element not in high] + pads
    shapes = [element_shapes(name, element, layout.vias)[0] for element in lower]
    parts = []
    for index in range(len(lower)):
        joined = [part for part in parts if any(touch(a, b) for other in part for a in shapes[index] for b in shapes[other])]
        merged = {index}.union(*joined)
        parts = [part for part in parts if part not in joined] + [merged]
    pins = [[] for _ in parts]
    for pin in net_pins(new_text):
        pin_rects = layout.pin(pin)
        touching = [number for number, part in enumerate(parts)
                    if any(touch(a, b) for index in part for a in shapes[index] for b in pin_rects)]
        if touching:
            pins[touching[0]].append(pin)
            continue
        here = centre(pin_rects)
        reach = [(min(distance(here, shape) for index in part for shape in shapes[index] if shape[0] in layers), number)
                 for number, part in enumerate(parts)]
        pins[min(reach)[1]].append(pin)
    # the base's own wires and patches that join a part to a climbing via; the router may drop them where they lie
    # under the joining port, and the splice puts them back
    links = {lower[pad]: [lower[index] for index in range(len(lower)) if lower[index] not in pads
                          and any(touch(a, b) for a in shapes[index] for b in shapes[pad])]
             for pad in range(len(lower)) if lower[pad] in pads}
    result = []
    for number, part in enumerate(parts):
        elements = [lower[index] for index in sorted(part) if lower[index] not in pads]
        part_pads = [lower[index] for index in sorted(part) if lower[index] in pads]
        if len(pins[number]) < 2 and (not pins[number] or not part_pads):
            fail(TOOL, f"{name}: a part of the kept wiring below {top} serves no pin")
        ports = []
        for pad in part_pads:
            x, y = (int(value) for value in re.findall(r"\( (-?\d+) (-?\d+)", pad)[0])
            box = [int(value) for value in re.findall(r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+)", pad)[0]]
            ports.append((top, x, y, box))
        result.append({"name": f"{name}__part{number}", "pins": pins[number], "elements": elements, "ports": ports})
    return result, pads, high, links


def hold(base, patched, touched_path, out, report):
    layers = wire_layers()
    upper = upper_layers(layers)
    touched = read_touched(touched_path)
    lines = read_lines(patched, TOOL)
    base_lines = read_lines(base, TOOL)
    base_nets = {name: text for name, text in section_statements(base_lines, "NETS", TOOL, base) if name in touched}
    layout = Layout(lines)
    start, end = section(lines, "NETS", TOOL, patched)
    nets = statements(lines, start, end, TOOL)
    missing = touched - {name for name, _ in nets}
    if missing:
        fail(TOOL, f"{len(missing)} touched nets are not in {patched}, such as {sorted(missing)[:3]}")

    routed = []
    moved = []
    ports = []
    lines_out = []
    losses = []
    splits = {}
    for name, text in nets:
        if name not in touched:
            converted = special(name, text)
            if converted is None:
                routed.append(text)
            else:
                moved.append(converted)
            continue
        head, _ = net_parts(text)
        if name not in base_nets or not net_parts(base_nets[name])[1]:
            routed.append(text)
            lines_out.append(f"{name:40s} new or unrouted in the base")
            continue
        kept, high, lost, line = plan_net(name, base_nets[name], text, layout, layers, upper)
        lines_out.append(line)
        losses.extend(f"{name}: {element}" for element in lost)
        if not high:
            routed.append(net_text(head, kept))
            continue
        parts, pads, upper_elements, links = split_upper(name, kept, text, layout, layers, upper)
        splits[name] = {"parts": [part["name"] for part in parts], "pads": pads, "upper": upper_elements,
                        "links": links}
        properties = head.partition("+")[2]
        for part in parts:
            connections = " ".join(f"( {instance} {pin} )" for instance, pin in part["pins"])
            for number, (layer, x, y, box) in enumerate(part["ports"]):
                port = f"{part['name']}__pad{number}"
                connections += f" ( PIN {port} )"
                ports.append(f"    - {port} + NET {part['name']} + DIRECTION INOUT + USE SIGNAL\n"
                             f"      + LAYER {layer} ( {box[0]} {box[1]} ) ( {box[2]} {box[3]} ) + FIXED ( {x} {y} ) N ;\n")
            routed.append(net_text(f"    - {part['name']} {connections} + {properties}".rstrip(), part["elements"]))
        lines_out.append(f"{name:40s} held in {len(parts)} parts below {layers[-1]}, {len(upper_elements)} elements "
                         f"above it kept as they are, {sum(len(part['ports']) for part in parts)} joining ports")

    with open(report, "w") as handle:
        handle.write("\n".join(lines_out) + "\n")
        for loss in losses:
            handle.write(f"loses {loss}\n")
    if losses:
        print("\n".join(f"eco_splice: {loss}" for loss in losses[:10]))
        fail(TOOL, f"FAIL {len(losses)} wires and vias above {layers[-1]} would be lost, on "
                   f"{len({loss.split(':')[0] for loss in losses})} nets")
    with open(out + ".parts.json", "w") as handle:
        json.dump(splits, handle, indent=1, sort_keys=True)

    pins_start, pins_end = section(lines, "PINS", TOOL, patched)
    special_start, special_end = section(lines, "SPECIALNETS", TOOL, patched)
    count = int(lines[special_start].split()[1]) + len(moved)
    pin_count = int(lines[pins_start].split()[1]) + len(ports)
    result = (lines[:pins_start] + [f"PINS {pin_count} ;\n"] + lines[pins_start + 1:pins_end] + ports
              + lines[pins_end:special_start] + [f"SPECIALNETS {count} ;\n"] + lines[special_start + 1:special_end]
              + moved + lines[special_end:start] + [f"NETS {len(routed)} ;\n"] + routed + lines[end:])
    open(out, "w").writelines(result)
    print(f"eco_splice: {len(moved)} nets held as special wiring, {len(routed)} left to route, {len(splits)} nets "
          f"held below {layers[-1]} in parts, with {len(ports)} joining ports")


def snap(element, upper, layout):
    """A wire that the router ended on a port, inside the pad of a via that climbs from there, ends at the via. A
    wire beside the via's axis is taken to the via's level along its own line and joined to the via by a jog that
    stays inside the pad and the wire."""
    match = re.fullmatch(r"(\S+) \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", element)
    if not match:
        return [element]
    layer, x1, y1, x2, y2 = match.groups()
    x1, y1 = int(x1), int(y1)
    x2 = x1 if x2 == "*" else int(x2)
    y2 = y1 if y2 == "*" else int(y2)
    jogs = []
    for via_element in upper:
        via = re.fullmatch(r"(\S+) \( (-?\d+) (-?\d+) \) (\S+)", via_element)
        if not via or via.group(1) != layer:
            continue
        x, y = int(via.group(2)), int(via.group(3))
        pad = next(shape for shape in layout.vias[via.group(4)] if shape[0] == layer)
        inside = [(px, py) for px, py in ((x1, y1), (x2, y2))
                  if x + pad[1] <= px <= x + pad[3] and y + pad[2] <= py <= y + pad[4] and (px, py) != (x, y)]
        for px, py in inside:
            if x1 == x2:
                y1, y2 = (y if (px, py) == (x1, y1) else y1), (y if (px, py) == (x2, y2) else y2)
                if x1 != x:
                    jogs.append(f"{layer} ( {x1} {y} ) ( {x} * )")
            elif y1 == y2:
                x1, x2 = (x if (px, py) == (x1, y1) else x1), (x if (px, py) == (x2, y2) else x2)
                if y1 != y:
                    jogs.append(f"{layer} ( {x} {y1} ) ( * {y} )")
    if x1 == x2:
        return [f"{layer} ( {x1} {y1} ) ( * {y2} )"] + jogs
    return [f"{layer} ( {x1} {y1} ) ( {x2} * )"] + jogs


def reaches(element, layer, x, y):
    """A wire of the layer that runs through or ends at the point."""
    match = re.fullmatch(r"(\S+) \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", element)
    if not match or match.group(1) != layer:
        return False
    x1, y1 = int(match.group(2)), int(match.group(3))
    x2 = x1 if match.group(4) == "*" else int(match.group(4))
    y2 = y1 if match.group(5) == "*" else int(match.group(5))
    return min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2)


def splice(base, patched, routed_path, touched_path, out, report):
    layers = wire_layers()
    upper = upper_layers(layers)
    lines = read_lines(patched, TOOL)
    touched = read_touched(touched_path)
    layout = Layout(lines)
    with open(routed_path.replace("_routed.def", ".def") + ".parts.json") as handle:
        splits = json.load(handle)
    base_nets = {name: text for name, text in section_statements(read_lines(base, TOOL), "NETS", TOOL, base)
                 if name in touched}
    routes = {name: text for name, text in section_statements(read_lines(routed_path, TOOL), "NETS", TOOL, routed_path)}

    # a net held in parts is put together again: the parts' wiring less the pads, and the upper wiring as it was
    for name, split in splits.items():
        pins = []
        elements = []
        for part in split["parts"]:
            if part not in routes:
                fail(TOOL, f"the part {part} of {name} is not in {routed_path}")
            pins.extend(pin for pin in net_pins(routes[part]) if pin[0] != "PIN")
            elements.extend(element for element in net_parts(routes[part])[1] if element not in split["pads"])
        connections = " ".join(f"( {instance} {pin} )" for instance, pin in pins)
        elements = [snapped for element in elements for snapped in snap(element, split["upper"], layout)]
        # a via whose point no new wire of its layer reaches gets the base's joining wires back
        for pad, pad_links in split["links"].items():
            layer = pad.split()[0]
            x, y = (int(value) for value in re.findall(r"\( (-?\d+) (-?\d+)", pad)[0])
            if not any(reaches(element, layer, x, y) for element in elements):
                elements.extend(pad_links)
        order = {element: index for index, element in enumerate(net_parts(base_nets[name])[1])}
        elements = sorted(set(elements + split["upper"]), key=lambda element: (order.get(element, len(order)), element))
        routes[name] = net_text(f"    - {name} {connections} + USE SIGNAL", elements)
    missing = touched - set(routes)
    if missing:
        fail(TOOL, f"{len(missing)} touched nets are not in {routed_path}, such as {sorted(missing)[:3]}")
    unrouted = [name for name in touched if not net_parts(routes[name])[1] and len(net_pins(routes[name])) > 1]
    if unrouted:
        fail(TOOL, f"{len(unrouted)} touched nets have no wires in {routed_path}, such as {unrouted[:3]}")

    start, end = section(lines, "NETS", TOOL, patched)
    result = []
    replaced = 0
    faults = []
    notes = []
    for name, text in statements(lines, start, end, TOOL):
        if name not in touched:
            result.append(text)
            continue
        if sorted(net_pins(text)) != sorted(net_pins(routes[name])):
            fail(TOOL, f"{name} joins other pins in {routed_path}")
        head, _ = net_parts(text)
        elements = net_parts(routes[name])[1]
        # stubs that the new branches left without a load
        if len(net_pins(text)) >= 2 and elements:
            kept, _, stranded, _ = plan_net(name, routes[name], text, layout, layers, upper)
        else:
            kept, stranded = [], climbing(name, elements, layout, upper)
        faults.extend(f"{name}: stranded {element}" for element in stranded)
        dropped = len(elements) - len(kept)
        # the base's upper wiring of the net, which must stand as it was
        base_upper = climbing(name, net_parts(base_nets[name])[1], layout, upper) if name in base_nets else []
        new_upper = climbing(name, kept, layout, upper)
        faults.extend(f"{name}: new above {layers[-1]}: {element}" for element in set(new_upper) - set(base_upper))
        faults.extend(f"{name}: lost above {layers[-1]}: {element}" for element in set(base_upper) - set(new_upper))
        if dropped:
            notes.append(f"{name}: {dropped} dangling elements dropped")
        result.append(net_text(head, kept))
        replaced += 1
    with open(report, "a") as handle:
        for line in notes + faults:
            handle.write(line + "\n")
    if faults:
        print("\n".join(f"eco_splice: {fault}" for fault in faults[:10]))
        fail(TOOL, f"FAIL {len(faults)} faults in the touched nets' upper wiring")
    open(out, "w").writelines(lines[:start + 1] + result + lines[end:])
    print(f"eco_splice: {replaced} nets take their new wiring, {len(result) - replaced} keep theirs; "
          f"{len(notes)} nets lost dangling stubs")


def main():
    arguments = sys.argv[1:]
    try:
        if len(arguments) == 6 and arguments[0] == "hold":
            hold(*arguments[1:])
        elif len(arguments) == 7 and arguments[0] == "splice":
            splice(*arguments[1:])
        else:
            sys.exit(__doc__)
    except DefError as error:
        sys.exit(str(error))


if __name__ == "__main__":
    main()
