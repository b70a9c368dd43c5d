# klayout -zz -r scripts/picture.py -rd def=FILE -rd image=FILE.png [-rd blocks="A.lef B.lef"] [-rd width=PIXELS]
#   [-rd base=BASE.def]   logic cells that BASE.def lacks drawn as added
#   [-rd title=NAME]   caption, the DEF's design by default
#   [-rd block_label=NAME]   label of the macros that the blocks LEFs define, their master by default
#   [-rd used=FILE]   spare cells named in FILE drawn as used by the ECO
import os
import re
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from picture_view import layer_view, write_png


# KLayout ends with exit code 0 on a SystemExit that carries a message, so a failure is printed here and ends with
# code 1.
def fail(message):
    sys.stderr.write(f"picture: {message}\n")
    sys.exit(1)


platform = os.environ["FLOW_HOME"] + "/platforms/asap7/lef"
files = [platform + "/asap7_tech_1x_201209.lef",
        platform + "/asap7sc7p5t_28_R_1x_220121a.lef",
        platform + "/asap7sc7p5t_28_L_1x_220121a.lef",
        platform + "/asap7sc7p5t_28_SL_1x_220121a.lef"]
files += [platform + "/" + name + ".lef"
         for name in ("fakeram_256x64", "fakeregfile_128x64", "fakeram7_64x256", "fakeram7_64x28")]
block_files = globals().get("blocks", "").split()
files += block_files
def_file = globals()["def"]
image_width = int(globals().get("width", "1200"))
design_name = globals().get("title")
block_label = globals().get("block_label")

# read
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = files
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (1/0)"
config.produce_regions = True
config.region_layer = "REGION (2/0)"
config.produce_placement_blockages = True
config.placement_blockage_layer = "BLOCKAGE (3/0)"
config.produce_obstructions = False
config.produce_via_geometry = False
config.special_routing_suffix = ".POWER"
config.special_routing_datatype = 5
config.produce_lef_pins = False
config.instance_property_name = "name"
config.pin_property_name = "name"

layout = pya.Layout()
if not os.path.isfile(def_file):
    fail("no layout " + def_file)
layout.read(def_file, options)
top = layout.top_cell()
dbu = layout.dbu


def layer_region(layer, datatype):
    index = layout.find_layer(pya.LayerInfo(layer, datatype))
    return pya.Region() if index is None else pya.Region(top.begin_shapes_rec(index)).merged()


die = layer_region(1, 0).bbox()
regions = layer_region(2, 0)
blockages = layer_region(3, 0)

# cell and site sizes
sizes = {}
block_masters = set()
for file in files:
    master = None
    with open(file) as lef:
        for line in lef:
            words = line.split()
            if words[:1] in (["MACRO"], ["SITE"]):
                master = words[1]
                if file in block_files and words[0] == "MACRO":
                    block_masters.add(master)
            elif master and words[:1] == ["SIZE"]:
                sizes[master] = pya.Box(0, 0, round(float(words[1]) / dbu), round(float(words[3]) / dbu))
                master = None

# rows
# The keep-outs are where the floorplan cut the rows, so they are taken as the die less its rows and macros.
rows = pya.Region()
row_height = 0
with open(def_file) as def_text:
    for line in def_text:
        if line.startswith("COMPONENTS"):
            break
        match = re.match(r"ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", line)
        if match:
            site = sizes[match.group(1)]
            x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups()[1:])
            row_width = count_x * max(step_x, site.width())
            rows.insert(pya.Box(x, y, x + row_width, y + count_y * max(step_y, site.height())))
            row_height = site.height()
rows.merge()

# cells of the base layout, for an ECO's picture
base_names = set()
if globals().get("base"):
    with open(globals()["base"]) as base_text:
        inside = False
        for line in base_text:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*- (\S+) ", line)
                if match:
                    base_names.add(match.group(1).replace("\\", ""))
    if not base_names:
        fail("no cells in the base layout " + globals()["base"])

# cells and macros
logic = pya.Region()
slvt = pya.Region()
added = pya.Region()
used_names = set()
if globals().get("used"):
    with open(globals()["used"]) as used_text:
        used_names = set(used_text.read().split())
spare = pya.Region()
spare_used = pya.Region()
filler = pya.Region()
macros = []
for inst in top.each_inst():
    master = inst.cell.name
    if master not in sizes:
        continue
    box = sizes[master].transformed(inst.cplx_trans)
    if box.height() > 4 * row_height:
        macros.append((box, str(inst.property("name") or master), master))
    elif re.match(r"(FILLER|DECAP|TAPCELL)", master):
        filler.insert(box)
    elif str(inst.property("name") or "").startswith("spare_"):
        (spare_used if str(inst.property("name")) in used_names else spare).insert(box)
    elif base_names and str(inst.property("name") or "").replace("\\", "") not in base_names:
        added.insert(box)
    elif master.endswith("_SL"):
        slvt.insert(box)
    else:
        logic.insert(box)
logic.merge()
slvt.merge()
added.merge()
spare.merge()
spare_used.merge()
filler.merge()
macro_region = pya.Region([box for box, _, _ in macros])
empty = rows - logic - slvt - added - spare - spare_used - filler - macro_region
keepout = ((pya.Region(die) - rows - macro_region) + blockages).merged()

# signal and clock wires
# The power grid is read onto layers of its own and left out, as its straps would stripe the macros.
wires = pya.Region()
for index in layout.layer_indexes():
    if re.fullmatch(r"M[2-7]", layout.get_info(index).name):
        wires.insert(top.begin_shapes_rec(index))

# pins by edge and name prefix
pins = {}
buses = {}
for index in layout.layer_indexes():
    if not layout.get_info(index).name.endswith(".PIN"):
        continue
    for shape in top.shapes(index).each():
        name = str(shape.property("name") or "")
        if name in ("VDD", "VSS"):
            continue
        box = shape.bbox()
        distance = {"west": box.left - die.left, "east": die.right - box.right,
                    "south": box.bottom - die.bottom, "north": die.top - box.top}
        edge = min(distance, key=distance.get)
        key = (edge, re.match(r"[A-Za-z0-9]+", name).group(0))
        pins.setdefault(key, []).append(box)
        buses.setdefault(key, set()).add(name.split("[")[0])

# drawing scale
# Text and marks scale with the die, so that every level draws them at about the same size in pixels.
unit = max(die.width(), die.height() * 1.6) / 100.0
text_height = 1.5 * unit
tick = 1.2 * unit
margin = 2 * unit
texts = []


def text(string, x, y, height=text_height, halign=0, valign=2, color=0x111111, rotation=0):
    texts.append((string, round(x), round(y), round(height), halign, valign, rotation, color))
    width = 0.9 * height * len(string)
    left = x - width * halign / 2
    bottom = y - height * (2 - valign) / 2
    return pya.Box(round(left), round(bottom), round(left + width), round(bottom + height))


extent = pya.Box(die)

# pin marks and group labels
palette = [0xc0392b, 0x1f6fb2, 0x2e8b3e, 0x8e44ad, 0xd35400, 0x16a085, 0x9a7d0a, 0x6d4c41]
main_groups = sorted((key for key, boxes in pins.items() if len(boxes) >= 5), key=lambda key: -len(pins[key]))
group_marks = []
other_pins = pya.Region()
placed = {}
for key, boxes in sorted(pins.items()):
    edge, prefix = key
    marks = pya.Region()
    for box in boxes:
        if edge in ("north", "south"):
            half = max(box.width(), round(0.15 * unit)) // 2
            y = die.top if edge == "north" else die.bottom - tick
            marks.insert(pya.Box(box.center().x - half, round(y), box.center().x + half, round(y + tick)))
        else:
            half = max(box.height(), round(0.15 * unit)) // 2
            x = die.right if edge == "east" else die.left - tick
            marks.insert(pya.Box(round(x), box.center().y - half, round(x + tick), box.center().y + half))
    extent += marks.bbox()
    if key not in main_groups:
        other_pins += marks
        continue

    # labels step away until they clear the others on their edge
    color = palette[main_groups.index(key) % len(palette)]
    label = min(buses[key]) if len(buses[key]) == 1 else prefix + "_*"
    span = marks.bbox()
    step = {"north": 1, "south": -1, "east": -1, "west": -1}[edge]
    x = {"north": span.center().x, "south": span.center().x,
         "east": die.right + tick + margin / 2, "west": die.left - tick - margin / 2}[edge]
    y = {"north": die.top + tick + margin / 2, "south": die.bottom - tick - margin / 2,
         "east": span.center().y, "west": span.center().y}[edge]
    halign = {"north": 1, "south": 1, "east": 0, "west": 2}[edge]
    valign = {"north": 2, "south": 0, "east": 1, "west": 1}[edge]
    while True:
        box = text(label, x, y, halign=halign, valign=valign, color=color)
        if not any(box.enlarged(round(unit / 2), round(unit / 4)).overlaps(other) for other in placed.get(edge, [])):
            break
        texts.pop()
        y += step * 1.3 * text_height
    placed.setdefault(edge, []).append(box)
    extent += box
    group_marks.append((color, marks))

# macro names, the master below, upright in tall macros
# The grade's lane keeps the macro name of the 1,000 MHz lane, so block_label names the design that it was built as.
for box, name, master in macros:
    if block_label and master in block_masters:
        master = block_label
    name = re.sub(r"\.u_(macro|lane)$", "", name.replace("\\", ""))
    length, across, rotation = box.width(), box.height(), 0
    if box.height() > 1.5 * box.width():
        length, across, rotation = box.height(), box.width(), 1
    height = min(text_height, across / 6, length / max(len(name), len(master)))
    below = (0.5 * height * rotation, -0.5 * height * (1 - rotation))
    text(name, box.center().x, box.center().y, height, 1, 2, rotation=rotation)
    text(master, box.center().x + below[0], box.center().y + below[1], 0.75 * height, 1, 0, 0x444444, rotation)

# legend and caption under the die, in drawing order
wire_color = 0x3a3a3a
legend = [("empty rows", 0xf2f2f2, 0xf2f2f2, 0, 1, empty),
          ("fill, decap and tap cells", 0xd9cfb0, 0xd9cfb0, 0, 1, filler),
          ("logic cells", 0x2456a4, 0x2456a4, 0, 1, logic),
          ("SLVT logic cells", 0xe8a317, 0xe8a317, 0, 1, slvt),
          ("cells added by the ECO", 0xd0021b, 0xd0021b, 0, 1, added),
          ("spare cells", 0x12a39a, 0x12a39a, 0, 1, spare),
          ("spare cells used by the ECO", 0xd81b60, 0xd81b60, 0, 1, spare_used),
          ("macros", 0xeef3ea, 0x2f4f2f, 0, 2, macro_region),
          ("signal and clock wires, M2 to M7", wire_color, wire_color, 0, 0, wires),
          ("keep-out, no rows", 0xe07b39, 0xe07b39, 5, 1, keepout),
          ("placement region", 0xffffff, 0xb0008a, 1, 2, regions),
          ("other pins", 0x555555, 0x555555, 0, 1, other_pins)]
legend = [entry for entry in legend if not entry[-1].is_empty()]
swatches = []
x = extent.left
y = extent.bottom - margin - text_height
for title, *_ in legend:
    if x > extent.left and x + 3 * text_height + 0.9 * text_height * len(title) > extent.right:
        x = extent.left
        y -= 1.8 * text_height
    swatch = pya.Box(round(x), round(y), round(x + 2 * text_height), round(y + text_height))
    swatches.append(swatch)
    box = text(title, swatch.right + unit, swatch.center().y, valign=1)
    extent += swatch
    x = box.right + 2 * unit
caption = "%s, %.1f x %.1f um, %d macros" % (design_name or top.name, die.width() * dbu, die.height() * dbu, len(macros))
extent += text(caption, extent.left, y - 1.8 * text_height, valign=2)

# drawing
picture = pya.Layout()
picture.dbu = dbu
canvas = picture.create_cell(top.name)
styles = []


def draw(region, fill, frame, pattern, line_width=1):
    layer = picture.layer(len(styles) + 1, 0)
    canvas.shapes(layer).insert(region)
    styles.append((layer, fill, frame, pattern, line_width))
    return layer


wire_layer = None
for (title, fill, frame, pattern, line_width, region), swatch in zip(legend, swatches):
    layer = draw(region + pya.Region(swatch), fill, frame, pattern, line_width)
    if region is wires:
        wire_layer = layer
draw(macro_region, 0xeef3ea, 0x2f4f2f, 1, 2)
for color, marks in group_marks:
    draw(marks, color, color, 0)
draw(pya.Region(die), 0xffffff, 0x000000, 1, 2)

# The view draws text in thin strokes only, so every label is drawn nine times, a fraction of a pixel apart.
# Text layers get a line width of zero, or the view marks each text origin with a dot.
box = pya.DBox(extent.enlarged(round(margin), round(margin))) * dbu
pixel = box.width() / dbu / image_width
for color in sorted(set(entry[-1] for entry in texts)):
    layer = draw(pya.Region(), color, color, 0, 0)
    for string, x, y, height, halign, valign, rotation, _ in [entry for entry in texts if entry[-1] == color]:
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                offset = pya.Trans(round(x + 0.5 * dx * pixel), round(y + 0.5 * dy * pixel))
                shape = pya.Text(string, offset * pya.Trans(rotation, False, 0, 0), height, 2)
                shape.halign = halign
                shape.valign = valign
                canvas.shapes(layer).insert(shape)

view = layer_view(picture, styles)

# The view has no layer opacity, so the picture is drawn with and without the wires and the two are mixed.
# Every pixel that a wire changes gets the same tint, whatever its coverage, which keeps the file small.
image_height = int(round(image_width * box.height() / box.width()))
wired = view.get_pixels_with_options(image_width, image_height, 0, 2, 0, box)
for properties in view.each_layer():
    if properties.layer_index() == wire_layer:
        properties.visible = False
plain = view.get_pixels_with_options(image_width, image_height, 0, 2, 0, box)
opacity = 0.3
for y in range(image_height):
    for x in range(image_width):
        base = plain.pixel(x, y)
        if wired.pixel(x, y) != base:
            mixed = 0xff000000
            for shift in (0, 8, 16):
                channel = (base >> shift) & 0xff
                mixed |= round(channel + opacity * (((wire_color >> shift) & 0xff) - channel)) << shift
            plain.set_pixel(x, y, mixed)

write_png(plain, globals()["image"], "generated by scripts/picture.py from the DEF of " + top.name)
