# Picture of a placed or routed layout: python layout_picture.py DEF PNG [WIDTH HEIGHT [BLOCK.lef ...]]
# Run with the Python that has the klayout module.
import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png = sys.argv[1], sys.argv[2]
width, height = (int(value) for value in sys.argv[3:5]) if len(sys.argv) > 4 else (400, 800)
blocks = [os.path.abspath(path) for path in sys.argv[5:]]
platform = os.environ["FLOW_HOME"] + "/platforms/asap7/lef"

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [platform + "/asap7_tech_1x_201209.lef"] \
    + [platform + "/asap7sc7p5t_28_%s_1x_220121a.lef" % flavor for flavor in ("L", "R", "SL")] \
    + [platform + "/fakeram_256x64.lef"] + blocks
config.produce_cell_outlines = True

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
# The top's M8 and M9 mesh would hide everything under it.
hidden = ("M8", "M9", "V8", "V9", "Pad")
layer = view.begin_layers()
while not layer.at_end():
    if layer.current().source_name.split(".")[0] in hidden or layer.current().name.split(".")[0] in hidden:
        layer.current().visible = False
    layer.next()
view.zoom_fit()
view.save_image(png, width, height)
