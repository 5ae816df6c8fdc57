"""Picture of the routed layout from its GDS: layout_picture.py GDS PNG [WIDTH]"""
import re
import sys

import klayout.lay as lay

gds, png = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1600

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.load_layout(gds, False)
view.max_hier()

# Signal layers M2 to M7 in their own colours, blended. M1, the cell outlines and the
# M8 and M9 straps would hide the wiring.
colours = {"20/0": 0x6f9fff, "30/0": 0xff7f7f, "40/0": 0x7fdf7f,
           "50/0": 0xffbf40, "60/0": 0xc080ff, "70/0": 0x00c0c0}
cell_view = view.cellview(0)
layout = cell_view.layout()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    key = f"{info.layer}/{info.datatype}"
    if key not in colours:
        continue
    node = lay.LayerPropertiesNode()
    node.source = f"{key}@1"
    node.fill_color = colours[key]
    node.frame_color = colours[key]
    node.dither_pattern = 0
    node.transparent = True
    node.width = 0
    view.insert_layer(view.end_layers(), node)

box = cell_view.cell.dbbox()
view.zoom_box(box)
height = int(round(width * box.height() / box.width()))
view.save_image(png, width, height)
print(f"wrote {png} ({width} x {height})")
