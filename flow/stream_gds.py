# Routed DEF to GDS, with the kit's cell layouts, in KLayout:
#   klayout -zz -r flow/stream_gds.py -rd def=D -rd out=G -rd tech=LYT -rd lefs=A,B -rd cells=X.gds,Y.gds
#       [-rd blocks=B.gds] [-rd empty=REGEX]
import re
import sys

import pya

names = dict(globals())
def_file = names["def"]
out_file = names["out"]
lef_files = [path for path in names["lefs"].split(",") if path]
cell_files = [path for path in names["cells"].split(",") if path]
block_files = [path for path in names.get("blocks", "").split(",") if path]
allow_empty = re.compile(names.get("empty", "") or "$^")

technology = pya.Technology()
technology.load(names["tech"])
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# cell views
# The DEF reader draws each cell from its LEF. Those shapes go, apart from
# the vias that the routes use, and the kit's layouts take their place.
placed = set()
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    placed.add(cell.name)
    if not cell.name.startswith("VIA"):
        cell.clear()

# A hardened block's GDS comes first and fills its own cell and the
# standard cells it holds. The kit's cells then fill only the cells still
# empty, so no cell gets its shapes twice.
for path in block_files:
    block = pya.Layout()
    block.read(path)
    for source in block.each_cell():
        if source.name.startswith("VIA") and layout.has_cell(source.name):
            layout.cell(source.name).clear()
    layout.read(path)
for path in cell_files:
    library = pya.Layout()
    library.read(path)
    for source in library.each_cell():
        if not layout.has_cell(source.name):
            continue
        target = layout.cell(source.name)
        if target.cell_index() == top.cell_index() or source.name.startswith("VIA") or not target.is_empty():
            continue
        if source.child_instances():
            print("stream_gds: %s in %s is not flat" % (source.name, path))
            sys.exit(1)
        scale = pya.ICplxTrans(library.dbu / layout.dbu)
        for index in library.layer_indexes():
            info = library.get_info(index)
            target.shapes(layout.layer(info)).insert(source.shapes(index), scale)

missing = sorted(name for name in placed
                 if not name.startswith("VIA") and layout.cell(name).is_empty() and not allow_empty.match(name))
if missing:
    print("stream_gds: no layout for " + ", ".join(missing))
    sys.exit(1)

# Only the design's own tree goes out, without the libraries' spare cells.
result = pya.Layout()
result.dbu = layout.dbu
copy = result.create_cell(top.name)
copy.copy_tree(top)
result.write(out_file)
print("stream_gds: wrote %s, top cell %s" % (out_file, top.name))
