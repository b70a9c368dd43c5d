"""DEF and LEF reading shared by the ECO scripts: sections, statements, nets with their pins and wiring, cells,
and the pin and via shapes that tell which wire touches what."""
import re
import sys

WIDTHS = {"M1": 18, "M2": 18, "M3": 18, "M4": 24, "M5": 24, "M6": 32, "M7": 32, "M8": 40, "M9": 40}
METALS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


class DefError(SystemExit):
    pass


def fail(tool, message):
    raise DefError(f"{tool}: {message}")


def read_lines(path, tool):
    try:
        with open(path) as handle:
            return handle.readlines()
    except OSError as error:
        fail(tool, f"{path} is missing ({error.strerror})")


def section(lines, name, tool="def_reader", path="the DEF"):
    """The line numbers of a section's head and of its END line."""
    start = next((i for i, line in enumerate(lines) if re.match(rf"^{name} \d+ ;", line)), None)
    if start is None:
        fail(tool, f"{path} has no {name} section")
    end = next((i for i in range(start, len(lines)) if lines[i].startswith(f"END {name}")), None)
    if end is None:
        fail(tool, f"{path}: the {name} section has no end")
    return start, end


def statements(lines, start, end, tool="def_reader"):
    """The statements of a section as (name, text) in order."""
    result = []
    current = []
    for line in lines[start + 1:end]:
        if not current and not line.strip().startswith("- "):
            fail(tool, f"unexpected line in the section: {line.strip()[:80]}")
        current.append(line)
        if line.rstrip().endswith(";"):
            result.append((current[0].split()[1], "".join(current)))
            current = []
    if current:
        fail(tool, "a statement is cut short")
    return result


def section_statements(lines, name, tool="def_reader", path="the DEF"):
    start, end = section(lines, name, tool, path)
    return statements(lines, start, end, tool)


def net_pins(text):
    """A net's connections as (instance, pin), PIN for a port."""
    return re.findall(r"\( (\S+) (\S+) \)", text.partition("+")[0])


def net_use(text):
    use = re.search(r"\+ USE (\w+)", text)
    return use.group(1) if use else "SIGNAL"


def net_parts(text):
    """A net's head (name, connections and properties) and its wiring lines after + ROUTED, one element a line."""
    head, marker, wiring = text.partition("+ ROUTED")
    if not marker:
        return text.rstrip().rstrip(";").rstrip(), []
    lines = ("+ ROUTED" + wiring).rstrip().rstrip(";").rstrip().split("\n")
    elements = []
    for line in lines:
        line = line.strip()
        if line.startswith("+ ROUTED "):
            line = line[len("+ ROUTED "):]
        elif line.startswith("NEW "):
            line = line[len("NEW "):]
        else:
            fail("def_reader", f"a wiring line is not understood: {line[:80]}")
        elements.append(line)
    return head.rstrip(), elements


def net_text(head, elements):
    """A net written back from its head and wiring elements."""
    if not elements:
        return f"{head} ;\n"
    body = "\n      ".join(("+ ROUTED " if number == 0 else "NEW ") + element
                            for number, element in enumerate(elements))
    return f"{head}\n      {body} ;\n"


def element_shapes(name, element, vias=None):
    """The shapes of one wiring element: [(layer, x1, y1, x2, y2)], and its via name or None."""
    tokens = re.findall(r"\(|\)|[^\s()]+", element)
    layer = tokens[0]
    index = 1
    points = []
    rects = []
    via = None
    while index < len(tokens):
        token = tokens[index]
        if token in ("TAPER",):
            index += 1
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif token == "VIRTUAL":
            index += 5
        elif token == "RECT":
            values = [int(value) for value in tokens[index + 2:index + 6]]
            if tokens[index + 1] != "(" or tokens[index + 6] != ")" or not points:
                fail("def_reader", f"{name}: a patch is not understood")
            x, y = points[-1][:2]
            rects.append((layer, x + values[0], y + values[1], x + values[2], y + values[3]))
            index += 7
        elif token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) not in (2, 3):
                fail("def_reader", f"{name}: a point is not understood: {values}")
            x = points[-1][0] if values[0] == "*" else int(values[0])
            y = points[-1][1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) == 3 else None
            points.append((x, y, extension))
            index = close + 1
        elif re.match(r"^[A-Za-z]", token) and points:
            via = token
            index += 1
        else:
            fail("def_reader", f"{name}: the token {token} is not understood")
    half = WIDTHS[layer] // 2
    for (x1, y1, extension1), (x2, y2, extension2) in zip(points, points[1:]):
        if (x1, y1) == (x2, y2):
            continue
        if x1 != x2 and y1 != y2:
            fail("def_reader", f"{name}: a diagonal wire")
        start = half if extension1 is None else extension1
        stop = half if extension2 is None else extension2
        if y1 == y2:
            low, high = sorted(((x1, start), (x2, stop)))
            rects.append((layer, low[0] - low[1], y1 - half, high[0] + high[1], y1 + half))
        else:
            low, high = sorted(((y1, start), (y2, stop)))
            rects.append((layer, x1 - half, low[0] - low[1], x1 + half, high[0] + high[1]))
    if via is not None:
        x, y = points[-1][:2]
        if vias is not None:
            if via not in vias:
                fail("def_reader", f"{name}: the via {via} is not known")
            rects.extend((via_layer, x + x1, y + y1, x + x2, y + y2) for via_layer, x1, y1, x2, y2 in vias[via])
    return rects, via, layer


def components(lines, tool="def_reader", path="the DEF"):
    """Each cell's master, and its placement as (x, y, orientation) or None."""
    cells = {}
    for name, text in section_statements(lines, "COMPONENTS", tool, path):
        words = text.split()
        if len(words) < 3:
            fail(tool, f"{path}: a component line is not understood: {text.strip()[:80]}")
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
        cells[name] = (words[2], (int(placed.group(2)), int(placed.group(3)), placed.group(4)) if placed else None)
    return cells


def port_shapes(lines, tool="def_reader", path="the DEF"):
    """Each signal port's shapes: {name: [(layer, x1, y1, x2, y2)]}."""
    ports = {}
    for name, text in section_statements(lines, "PINS", tool, path):
        if "+ SPECIAL" in text:
            continue
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if not placed or not shapes:
            continue
        x, y, orient = int(placed.group(2)), int(placed.group(3)), placed.group(4)
        result = []
        for layer, *values in shapes:
            x1, y1, x2, y2 = (int(value) for value in values)
            corners = [rotate(px, py, orient) for px, py in ((x1, y1), (x2, y2))]
            result.append((layer, x + min(c[0] for c in corners), y + min(c[1] for c in corners),
                           x + max(c[0] for c in corners), y + max(c[1] for c in corners)))
        ports[name] = result
    return ports


def rotate(x, y, orient):
    return {"N": (x, y), "S": (-x, -y), "E": (y, -x), "W": (-y, x),
            "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x)}[orient]


def read_lefs(paths, tool="def_reader"):
    """Macros' sizes and signal pin shapes in database units, and the vias' shapes, from LEF files."""
    macros = {}
    vias = {}
    for path in paths:
        lines = read_lines(path, tool)
        index = 0
        while index < len(lines):
            words = lines[index].split()
            if words[:1] == ["MACRO"]:
                body, index = block(lines, index, words[1])
                macros[words[1]] = read_macro(body)
            elif words[:1] == ["VIA"] and len(words) >= 2:
                body, index = block(lines, index, words[1])
                vias[words[1]] = read_via(body)
            else:
                index += 1
    return macros, vias


def block(lines, index, name):
    """The words of each line of the LEF block that starts at index, up to its END line, and the index after it."""
    body = []
    index += 1
    while index < len(lines):
        words = lines[index].replace(";", " ; ").split()
        if words[:2] == ["END", name]:
            break
        body.append(words)
        index += 1
    return body, index + 1


def microns(words):
    return [round(float(value) * 1000) for value in words[1:5]]


def read_macro(body):
    size = (0, 0)
    pins = {}
    pin = None
    layer = None
    in_port = False
    for words in body:
        if words[:1] == ["SIZE"]:
            size = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
        elif words[:1] == ["PIN"]:
            pin = words[1]
            pins[pin] = []
        elif words[:1] == ["OBS"]:
            pin = None
        elif words[:1] == ["PORT"]:
            in_port = True
        elif words[:1] == ["END"] and len(words) == 1 or words[:2] == ["END", ";"]:
            in_port = False
        elif in_port and pin is not None and words[:1] == ["LAYER"]:
            layer = words[1]
        elif in_port and pin is not None and words[:1] == ["RECT"]:
            pins[pin].append((layer, *microns(words)))
    return size, pins


def read_via(body):
    shapes = []
    layer = None
    for words in body:
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer is not None:
            shapes.append((layer, *microns(words)))
    return shapes


def pin_shapes(cells, macros, instance, pin, tool="def_reader"):
    """A placed cell's pin shapes in the layout's coordinates."""
    master, placement = cells[instance]
    if master not in macros or placement is None:
        fail(tool, f"the cell {instance} ({master}) has no placed LEF view")
    (width, height), pins = macros[master]
    if pin not in pins:
        fail(tool, f"{master} has no pin {pin}")
    x, y, orient = placement
    shapes = []
    for layer, x1, y1, x2, y2 in pins[pin]:
        corners = [rotate(px, py, orient) for px, py in ((x1, y1), (x2, y2), (0, 0), (width, height))]
        # the placement point is the lower left corner of the oriented outline
        offset_x = min(corners[2][0], corners[3][0])
        offset_y = min(corners[2][1], corners[3][1])
        shapes.append((layer, x + min(corners[0][0], corners[1][0]) - offset_x,
                       y + min(corners[0][1], corners[1][1]) - offset_y,
                       x + max(corners[0][0], corners[1][0]) - offset_x,
                       y + max(corners[0][1], corners[1][1]) - offset_y))
    return shapes


def touch(first, second):
    """Two shapes on one layer that overlap or abut."""
    return (first[0] == second[0] and first[1] <= second[3] and second[1] <= first[3]
            and first[2] <= second[4] and second[2] <= first[4])
