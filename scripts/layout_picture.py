import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) < 4:
    sys.exit("usage: layout_picture.py LAYOUT OUTPUT.png WIDTH [LEF ...]")

layout_file, picture, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
lefs = sys.argv[4:]

# lef views for a def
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

# cell outlines and the upper metals only, so that placement reads at a glance
for layer in view.each_layer():
    name = layer.source
    layer.visible = any(key in name for key in ("OUTLINE", "M4", "M5", "M6", "M7", "M8", "M9", "COMP", "PIN"))
    layer.dither_pattern = 1

box = view.active_cellview().cell.dbbox()
if not box.width():
    sys.exit("empty layout")
height = int(width * box.height() / box.width())
view.zoom_box(box)
view.save_image(picture, width, height)
