"""Picture of the routed layout from its GDS: layout_picture.py GDS PNG [WIDTH]"""
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
gds, png = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1600

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
view.load_layer_props(f"{platform}/KLayout/asap7.lyp")
view.max_hier()

# Drawn routing layers and cell outlines only, so that the picture shows the wiring
shown = re.compile(r"\b(M[2-9]|BOUNDARY) drawing$")
for layer in view.each_layer():
    layer.visible = bool(shown.search(layer.name or ""))

view.zoom_fit()
box = view.box()
height = int(width * box.height() / box.width())
view.save_image(png, width, height)
print(f"wrote {png} ({width} x {height})")
