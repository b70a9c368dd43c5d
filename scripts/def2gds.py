# klayout -zz -r scripts/def2gds.py -rd def=FILE.def -rd out=FILE.gds -rd lefs="A.lef ..." -rd gds="A.gds ..."
#   [-rd empty=REGEX]
import os
import re
import sys

import pya

tech = pya.Technology()
tech.load(os.environ["FLOW_HOME"] + "/platforms/asap7/KLayout/asap7.lyt")
options = tech.load_layout_options
config = options.lefdef_config
# the reader takes relative LEF paths from the DEF's folder, and makes empty macros of what it does not find
config.lef_files = [os.path.abspath(name) for name in globals()["lefs"].split()]
config.read_lef_with_def = False

layout = pya.Layout()
layout.read(globals()["def"], options)
top = layout.top_cell()

# layouts of the cells: standard cells, memories and hardened blocks
sources = {}
libraries = []
for name in globals()["gds"].split():
    library = pya.Layout()
    library.read(name)
    libraries.append(library)
    for cell in library.each_cell():
        sources.setdefault(cell.name, cell)

# Each cell that the DEF places takes its drawn layout in place of the LEF abstract. A cell that no GDS holds
# stays empty only if its name matches the pattern, since the memories ship no layout and are black boxes.
masters = set()
for name in config.lef_files:
    with open(name) as lef:
        masters.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.M))
empty = re.compile(globals().get("empty", "^$"))
missing = []
for index in list(top.each_child_cell()):
    cell = layout.cell(index)
    if cell.name not in masters:
        continue
    cell.clear_shapes()
    cell.clear_insts()
    source = sources.get(cell.name)
    if source is not None:
        cell.copy_tree(source)
    elif not empty.match(cell.name):
        missing.append(cell.name)
if missing:
    print("def2gds: no layout for " + ", ".join(sorted(missing)))
    sys.exit(1)

# cells of the sources that the copies brought in under a second name
layout.cleanup()

if abs(layout.dbu - 0.00025) > 1e-9:
    print("def2gds: the layout's unit is %g um, where the kit's is 0.00025" % layout.dbu)
    sys.exit(1)
# no time stamps, so that the same layout always gives the same file
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(globals()["out"], save)
print("def2gds: wrote %s, %d cells" % (globals()["out"], layout.cells()))
