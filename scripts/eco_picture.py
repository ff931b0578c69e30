import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) < 5:
    sys.exit("usage: eco_picture.py LAYOUT.def CELLS.txt OUTPUT.png WIDTH [LEF ...]")

layout_file, cells_file, picture, width = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])
lefs = sys.argv[5:]

# new cells as boxes in microns, one "name x0 y0 x1 y1" a line
boxes = []
for line in open(cells_file):
    words = line.split()
    if len(words) != 5:
        sys.exit(f"{cells_file}: '{line.strip()}' is not a cell and a box")
    boxes.append([float(value) for value in words[1:]])
if not boxes:
    sys.exit(f"{cells_file} names no cell")

options = db.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = lefs

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(layout_file, options, True)
view.max_hier()

# outlines and M2 to M4, where the new cells and their wires lie
for layer in view.each_layer():
    name = layer.source
    layer.visible = any(key in name for key in ("OUTLINE", "M2", "M3", "M4", "COMP"))
    layer.dither_pattern = 1

# the new cells on a layer of their own, filled red
layout = view.active_cellview().layout()
top = view.active_cellview().cell
marker = layout.layer(db.LayerInfo(1000, 0, "ECO"))
for x0, y0, x1, y1 in boxes:
    top.shapes(marker).insert(db.DBox(x0, y0, x1, y1))
node = lay.LayerPropertiesNode()
node.source_layer = 1000
node.source_datatype = 0
node.fill_color = 0xff0000
node.frame_color = 0xff0000
node.dither_pattern = 0
view.insert_layer(view.end_layers(), node)

# the region around the new cells
region = db.DBox()
for x0, y0, x1, y1 in boxes:
    region += db.DBox(x0, y0, x1, y1)
region = region.enlarged(5.0, 5.0)
height = int(width * region.height() / region.width())
view.zoom_box(region)
view.save_image(picture, width, height)
print(f"{len(boxes)} new cells in a region of {region.width():.1f} x {region.height():.1f} um")
