# klayout -zz -r scripts/change_picture.py -rd base=BASE.def -rd def=FINAL.def -rd touched=TOUCHED.txt -rd used=USED.txt
#   -rd lefs="A.lef B.lef ..." -rd image=FILE.png [-rd width=PIXELS] [-rd title=NAME]
import collections
import os
import re
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import def_reader
from def_reader import components, element_shapes, net_parts, read_lefs, read_lines, section_statements
from picture_view import layer_view, write_png

TOOL = "change_picture"


# KLayout ends with exit code 0 on a SystemExit that carries a message, which is how the reader fails, so its
# failures are printed here and end with code 1.
def fail(tool, message):
    sys.stderr.write(f"{tool}: {message}\n")
    sys.exit(1)


def_reader.fail = fail

UPPER = {"M6", "M7", "M8", "M9", "Pad", "V5", "V6", "V7", "V8", "V9"}
CONTEXT = {"M2", "M3", "M4", "M5", "M6", "M7"}
MARGIN = 3000


def option(name):
    value = globals().get(name)
    if not value:
        fail(TOOL, f"no -rd {name}=... given")
    return value


def read_nets(lines, path):
    return {name: [" ".join(element.split()) for element in net_parts(text)[1]]
            for name, text in section_statements(lines, "NETS", TOOL, path)}


def upper(shapes):
    return any(shape[0] in UPPER for shape in shapes)


# inputs
base_path = option("base")
final_path = option("def")
touched_path = option("touched")
used_path = option("used")
image_path = option("image")
lef_paths = option("lefs").split()
image_width = int(globals().get("width") or 1600)

touched_names = " ".join(read_lines(touched_path, TOOL)).split()
used_names = " ".join(read_lines(used_path, TOOL)).split()
base_lines = read_lines(base_path, TOOL)
final_lines = read_lines(final_path, TOOL)
macros, vias = read_lefs(lef_paths, TOOL)
if not macros:
    fail(TOOL, "the LEF files define no cells")

header = "".join(final_lines[:100])
design = re.search(r"^DESIGN (\S+) ;", header, re.M)
die_area = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", header, re.M)
if not design or not die_area:
    fail(TOOL, f"{final_path} has no DESIGN or DIEAREA line")
design_name = globals().get("title") or design.group(1)
die = pya.Box(*(int(value) for value in die_area.groups()))

# generated vias that are drawn as rectangles
for name, text in section_statements(final_lines, "VIAS", TOOL, final_path):
    rects = re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if rects:
        vias.setdefault(name, [(layer, *(int(value) for value in values)) for layer, *values in rects])

base_nets = read_nets(base_lines, base_path)
final_nets = read_nets(final_lines, final_path)
del base_lines

# nets of the change
touched_nets = [name for name in touched_names if name in final_nets]
if not touched_nets:
    fail(TOOL, f"{touched_path} names no net of {final_path}")
if len(touched_nets) < len(touched_names):
    print(f"{TOOL}: {len(touched_names) - len(touched_nets)} touched nets are not in {final_path}")
change_nets = touched_nets + [name for name in final_nets if name not in base_nets and name not in touched_nets]
new_nets = [name for name in change_nets if name not in base_nets]

# wiring by class
kept = pya.Region()
kept_upper = pya.Region()
branches = pya.Region()
counts = collections.Counter()
upper_nets = collections.defaultdict(pya.Region)
faults = []
for name in change_nets:
    remaining = collections.Counter(base_nets.get(name, []))
    for element in final_nets[name]:
        shapes = element_shapes(name, element, vias)[0]
        boxes = [pya.Box(x1, y1, x2, y2) for _, x1, y1, x2, y2 in shapes]
        if remaining[element] > 0:
            remaining[element] -= 1
            if upper(shapes):
                kept_upper.insert(boxes)
                upper_nets[name].insert(boxes)
                counts["upper"] += 1
            else:
                kept.insert(boxes)
                counts["kept"] += 1
        elif upper(shapes):
            faults.append(f"{name} has wiring above M5 that the base lacks: {element}")
        else:
            branches.insert(boxes)
            counts["new"] += 1
    for element, count in remaining.items():
        if count > 0 and upper(element_shapes(name, element, vias)[0]):
            faults.append(f"{name} lost the base's wiring above M5: {element}")
        counts["removed"] += count
if faults:
    fail(TOOL, f"{len(faults)} faults in the kept upper wiring, such as {faults[0]}")
if branches.is_empty():
    fail(TOOL, f"the nets of {touched_path} have no new wiring in {final_path}")

# cells
cells = components(final_lines, TOOL, final_path)
del final_lines
missing = [name for name in used_names if name not in cells]
if missing:
    fail(TOOL, f"{used_path} names {len(missing)} cells that {final_path} lacks, such as {missing[0]}")


def outline(name):
    master, placement = cells[name]
    if placement is None or master not in macros:
        return None
    x, y, orient = placement
    width, height = macros[master][0]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return pya.Box(x, y, x + width, y + height)


used_set = set(used_names)
used_boxes = [outline(name) for name in used_names]
if any(box is None for box in used_boxes):
    fail(TOOL, "a used spare cell is not placed or has no LEF view")

# region of the change, with the whole of the kept wiring above M5
area = branches.bbox() + kept_upper.bbox()
for box in used_boxes:
    area += box
area = area.enlarged(MARGIN, MARGIN) & die
window = pya.Region(area)

logic = pya.Region()
spare = pya.Region()
spare_used = pya.Region()
macro_region = pya.Region()
row_height = min(size[1] for size, _ in macros.values() if size[1] > 0)
for name in cells:
    box = outline(name)
    if box is None or not box.overlaps(area):
        continue
    master = cells[name][0]
    if box.height() > 4 * row_height and box.width() > 4 * row_height:
        macro_region.insert(box)
    elif re.match(r"(FILLER|DECAP|TAPCELL)", master):
        continue
    elif name in used_set:
        spare_used.insert(box)
    elif name.startswith("spare_"):
        spare.insert(box)
    else:
        logic.insert(box)
logic = logic.merged() & window
spare = spare.merged() & window
spare_used = spare_used.merged() & window
macro_region = macro_region.merged() & window

# other nets, faintly
context = pya.Region()
change_set = set(change_nets)
for name, elements in final_nets.items():
    if name in change_set:
        continue
    for element in elements:
        for layer, x1, y1, x2, y2 in element_shapes(name, element)[0]:
            if layer in CONTEXT and x1 < area.right and x2 > area.left and y1 < area.top and y2 > area.bottom:
                context.insert(pya.Box(x1, y1, x2, y2))
context = context.merged() & window

kept = kept.merged() & window
kept_upper = kept_upper.merged() & window
branches = branches.merged() & window

# drawing scale
# Sizes are set in pixels of the final image, since the region and its wires are far smaller than the die.
pixel = area.width() * 1.04 / image_width
unit = 10 * pixel
text_height = 1.6 * unit
texts = []


def text(string, x, y, height=text_height, halign=0, valign=2, color=0x111111):
    texts.append((string, round(x), round(y), round(height), halign, valign, color))
    width = 0.9 * height * len(string)
    left = x - width * halign / 2
    bottom = y - height * (2 - valign) / 2
    return pya.Box(round(left), round(bottom), round(left + width), round(bottom + height))


extent = pya.Box(area)

# The spare cells are only a few pixels across, so they are drawn larger, the used ones most.
spare = spare.sized(round(pixel)).merged() & window
spare_used = spare_used.sized(round(3 * pixel)).merged() & window

# names of the nets with kept upper wiring
backdrops = pya.Region()
for name, region in sorted(upper_nets.items()):
    inside = region.merged() & window
    if inside.is_empty():
        continue
    longest = max(inside.each_merged(), key=lambda polygon: polygon.bbox().width() + polygon.bbox().height())
    spot = longest.bbox()
    label = text(name, spot.center().x, spot.top + unit / 2, height=1.3 * unit, halign=1, valign=2, color=0xb35900)
    if not label.inside(area):
        texts.pop()
        label = text(name, spot.center().x, spot.bottom - unit / 2, height=1.3 * unit, halign=1, valign=0,
                     color=0xb35900)
    backdrops.insert(pya.Box(label.left - round(unit / 3), label.bottom - round(unit / 2),
                             label.right + round(unit / 3), label.top + round(unit / 4)))

# legend and caption under the region, in drawing order
legend = [("logic cells", 0xd6d6d6, 0xd6d6d6, 0, 1, logic),
          ("macros", 0xeef3ea, 0x2f4f2f, 0, 2, macro_region),
          ("other nets' wires, M2 to M7", 0xeef1f5, 0xeef1f5, 0, 0, context),
          ("spare cells", 0x12a39a, 0x12a39a, 0, 2, spare),
          ("base wiring kept, M1 to M5 (%d)" % counts["kept"], 0x1f5fbf, 0x1f5fbf, 0, 2, kept),
          ("new branches, M1 to M5 (%d)" % counts["new"], 0xe8000b, 0xe8000b, 0, 2, branches),
          ("base wiring kept above M5 (%d)" % counts["upper"], 0xff8c00, 0xc05a00, 0, 5, kept_upper),
          ("spare cells used by the change (%d)" % len(used_names), 0xd81b60, 0x4a0820, 0, 1, spare_used)]
legend = [entry for entry in legend if not entry[-1].is_empty()]
swatches = []
x = area.left
y = area.bottom - 2 * unit - text_height
for title, *_ in legend:
    if x > area.left and x + 3 * text_height + 0.9 * text_height * len(title) > area.right:
        x = area.left
        y -= 1.8 * text_height
    swatch = pya.Box(round(x), round(y), round(x + 2 * text_height), round(y + text_height))
    swatches.append(swatch)
    box = text(title, swatch.right + unit, swatch.center().y, valign=1)
    extent += swatch
    x = box.right + 3 * unit
caption = "%s, change region %.1f x %.1f um at (%.1f, %.1f) um, %d nets touched, %d of them new" % (
    design_name, area.width() / 1000, area.height() / 1000, area.left / 1000, area.bottom / 1000,
    len(change_nets), len(new_nets))
extent += text(caption, area.left, y - 1.8 * text_height, valign=2)

# drawing
picture = pya.Layout()
picture.dbu = 0.001
canvas = picture.create_cell(design.group(1))
styles = []


def draw(region, fill, frame, pattern, line_width=1):
    layer = picture.layer(len(styles) + 1, 0)
    canvas.shapes(layer).insert(region)
    styles.append((layer, fill, frame, pattern, line_width))


for (title, fill, frame, pattern, line_width, region), swatch in zip(legend, swatches):
    draw(region + pya.Region(swatch), fill, frame, pattern, line_width)
draw(backdrops & window, 0xffffff, 0xffffff, 0, 1)
draw(window, 0xffffff, 0x000000, 1, 1)

# The view draws text in thin strokes only, so every label is drawn nine times, a fraction of a pixel apart.
box = pya.DBox(extent.enlarged(round(2 * unit), round(2 * unit))) * picture.dbu
pixel = box.width() / picture.dbu / image_width
for color in sorted(set(entry[-1] for entry in texts)):
    layer = picture.layer(len(styles) + 1, 0)
    styles.append((layer, color, color, 0, 0))
    for string, x, y, height, halign, valign, _ in [entry for entry in texts if entry[-1] == color]:
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                shape = pya.Text(string, pya.Trans(round(x + 0.5 * dx * pixel), round(y + 0.5 * dy * pixel)), height, 2)
                shape.halign = halign
                shape.valign = valign
                canvas.shapes(layer).insert(shape)

view = layer_view(picture, styles)

image_height = int(round(image_width * box.height() / box.width()))
pixels = view.get_pixels_with_options(image_width, image_height, 0, 2, 0, box)

write_png(pixels, image_path, "generated by scripts/change_picture.py from %s against %s" % (final_path, base_path))
print("%s: %s, region %.3f %.3f %.3f %.3f um, %d used spares, wiring elements kept %d, kept above M5 %d, new %d, "
      "removed %d" % (TOOL, image_path, area.left / 1000, area.bottom / 1000, area.right / 1000, area.top / 1000,
                      len(used_names), counts["kept"], counts["upper"], counts["new"], counts["removed"]))
