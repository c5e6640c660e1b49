# ==============================================================================
# gds_picture.py    Picture of the routed GDS
# ==============================================================================
#
# Usage: python3 gds_picture.py LAYOUT.gds OUT.png [WIDTH]

import sys

import klayout.db as db
import klayout.lay as lay

gds_path, png_path = sys.argv[1:3]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 800

view = lay.LayoutView()
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("background-color", "#000000")
cellview = view.cellview(view.load_layout(gds_path, False))
view.max_hier()

# The upper routing layers only, each in a colour of its own: the rails and
# the lower layers would hide everything else at this scale.
colours = [
    (40, 0x3060ff, "M4"),
    (50, 0xe0a020, "M5"),
    (60, 0xc040e0, "M6"),
    (70, 0x40e0e0, "M7"),
    (235, 0xffffff, "outline"),
]
for layer, colour, name in colours:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layer}/0@1"
    properties.name = name
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if layer != 235 else 1
    properties.transparent = False
    view.insert_layer(view.end_layers(), properties)

box = cellview.cell.dbbox()
height = int(width * box.height() / box.width())
view.zoom_box(box)
view.save_image(png_path, width, height)
print(f"wrote {png_path} ({width} x {height})")
