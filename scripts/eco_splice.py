#!/usr/bin/env python3
"""Route a metal-only change without touching any other wire.

hold PATCHED.def TOUCHED OUT.def
    Every routed net that TOUCHED does not list moves to SPECIALNETS, its wires and vias written as special shapes,
    so that the router routes the listed nets alone and keeps clear of the rest as it finds them.
splice PATCHED.def ROUTED.def TOUCHED OUT.def
    The listed nets take their wiring from ROUTED.def; every other line of PATCHED.def stays as it is.
"""
import re
import sys

WIDTHS = {"M1": 18, "M2": 18, "M3": 18, "M4": 24, "M5": 24, "M6": 32, "M7": 32, "M8": 40, "M9": 40}


def section(lines, name):
    start = next(i for i, line in enumerate(lines) if re.match(rf"^{name} \d+ ;", line))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith(f"END {name}"))
    return start, end


def statements(lines, start, end):
    """The statements of a DEF section as (name, text) in order."""
    result = []
    current = []
    for line in lines[start + 1:end]:
        if not current and not line.strip().startswith("- "):
            raise SystemExit(f"eco_splice: unexpected line in the section: {line.strip()[:80]}")
        current.append(line)
        if line.rstrip().endswith(";"):
            name = current[0].split()[1]
            result.append((name, "".join(current)))
            current = []
    if current:
        raise SystemExit("eco_splice: a statement is cut short")
    return result


def read_touched(path):
    names = set(open(path).read().split())
    if not names:
        raise SystemExit(f"eco_splice: {path} lists no net")
    return names


def special(name, text):
    """A routed regular net written as a special net with the same shapes."""
    head, _, wiring = text.partition("+ ROUTED")
    if not wiring:
        return None
    connections = re.sub(r"\+ (USE \w+|NONDEFAULTRULE \S+|SOURCE \w+)", "", head).strip()
    tokens = re.findall(r"\(|\)|[^\s()]+", wiring.replace(";", " "))
    rects = []
    vias = []
    layer = None
    point = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "NEW":
            layer = tokens[index + 1]
            point = None
            index += 2
            continue
        if layer is None:
            layer = token
            index += 1
            continue
        if token in ("TAPER", "VIRTUAL"):
            index += 1
            if token == "VIRTUAL":
                index += 4
                point = None
            continue
        if token in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
            continue
        if token == "RECT":
            values = [int(value) for value in tokens[index + 2:index + 6]]
            if tokens[index + 1] != "(" or tokens[index + 6] != ")" or point is None:
                raise SystemExit(f"eco_splice: {name}: a patch is not understood")
            rects.append((layer, point[0] + values[0], point[1] + values[1], point[0] + values[2], point[1] + values[3]))
            index += 7
            continue
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) not in (2, 3):
                raise SystemExit(f"eco_splice: {name}: a point is not understood: {values}")
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            half = WIDTHS[layer] // 2
            extension = int(values[2]) if len(values) == 3 else half
            if point is not None and (x, y) != point:
                if x != point[0] and y != point[1]:
                    raise SystemExit(f"eco_splice: {name}: a diagonal wire")
                low_x, high_x = sorted((point[0], x))
                low_y, high_y = sorted((point[1], y))
                if y == point[1]:
                    rects.append((layer, low_x - extension, low_y - half, high_x + extension, high_y + half))
                else:
                    rects.append((layer, low_x - half, low_y - extension, high_x + half, high_y + extension))
            point = (x, y)
            index = close + 1
            continue
        if re.match(r"^[A-Za-z]", token) and point is not None:
            vias.append((layer, point, token))
            index += 1
            continue
        raise SystemExit(f"eco_splice: {name}: the token {token} is not understood")
    shapes = [f"\n      + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )" for layer, x1, y1, x2, y2 in rects]
    for number, (layer, point, via) in enumerate(vias):
        word = "+ ROUTED" if number == 0 else "NEW"
        shapes.append(f"\n      {word} {layer} 0 ( {point[0]} {point[1]} ) {via}")
    return f"{connections}{''.join(shapes)} + USE SIGNAL ;\n"


def hold(patched, touched_path, out):
    lines = open(patched).readlines()
    touched = read_touched(touched_path)
    start, end = section(lines, "NETS")
    kept = []
    moved = []
    for name, text in statements(lines, start, end):
        converted = None if name in touched else special(name, text)
        if converted is None:
            kept.append(text)
        else:
            moved.append(converted)
    missing = touched - {name for name, _ in statements(lines, start, end)}
    if missing:
        raise SystemExit(f"eco_splice: {len(missing)} touched nets are not in {patched}, such as {sorted(missing)[:3]}")
    special_start, special_end = section(lines, "SPECIALNETS")
    count = int(lines[special_start].split()[1]) + len(moved)
    result = (lines[:special_start] + [f"SPECIALNETS {count} ;\n"] + lines[special_start + 1:special_end] + moved
              + lines[special_end:start] + [f"NETS {len(kept)} ;\n"] + kept + lines[end:])
    open(out, "w").writelines(result)
    print(f"eco_splice: {len(moved)} nets held as special wiring, {len(kept)} left to route")


def splice(patched, routed, touched_path, out):
    lines = open(patched).readlines()
    touched = read_touched(touched_path)
    routed_lines = open(routed).readlines()
    start, end = section(routed_lines, "NETS")
    routes = {name: text for name, text in statements(routed_lines, start, end) if name in touched}
    missing = touched - set(routes)
    if missing:
        raise SystemExit(f"eco_splice: {len(missing)} touched nets are not in {routed}, such as {sorted(missing)[:3]}")
    unrouted = [name for name, text in routes.items()
                if "+ ROUTED" not in text and len(re.findall(r"\( \S+ \S+ \)", text.partition("+")[0])) > 1]
    if unrouted:
        raise SystemExit(f"eco_splice: {len(unrouted)} touched nets have no wires in {routed}, such as {unrouted[:3]}")
    start, end = section(lines, "NETS")
    result = []
    replaced = 0
    for name, text in statements(lines, start, end):
        if name in touched:
            old_pins = sorted(re.findall(r"\( (\S+ \S+) \)", text.partition("+")[0]))
            new_pins = sorted(re.findall(r"\( (\S+ \S+) \)", routes[name].partition("+")[0]))
            if old_pins != new_pins:
                raise SystemExit(f"eco_splice: {name} joins other pins in {routed}")
            result.append(routes[name])
            replaced += 1
        else:
            result.append(text)
    open(out, "w").writelines(lines[:start + 1] + result + lines[end:])
    print(f"eco_splice: {replaced} nets take their new wiring, {len(result) - replaced} keep theirs")


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "hold":
        hold(*sys.argv[2:])
    elif len(sys.argv) == 6 and sys.argv[1] == "splice":
        splice(*sys.argv[2:])
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main()
