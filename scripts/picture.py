# klayout -zz -r scripts/picture.py -rd def=FILE -rd image=FILE.png [-rd blocks="A.lef B.lef"] [-rd size=WxH]
import os
import pya

platform = os.environ["FLOW_HOME"] + "/platforms/asap7/lef"
files = [platform + "/asap7_tech_1x_201209.lef",
        platform + "/asap7sc7p5t_28_R_1x_220121a.lef",
        platform + "/asap7sc7p5t_28_L_1x_220121a.lef"]
files += [platform + "/" + name + ".lef"
         for name in ("fakeram_256x64", "fakeregfile_128x64", "fakeram7_64x256", "fakeram7_64x28")]
files += globals().get("blocks", "").split()

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = files
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (1/0)"

view = pya.LayoutView()
view.load_layout(globals()["def"], options, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-text-transform", "false")
view.set_config("cell-box-visible", "true")
view.max_hier()
view.zoom_fit()
width, height = (int(n) for n in globals().get("size", "1600x1000").split("x"))
view.save_image(globals()["image"], width, height)
