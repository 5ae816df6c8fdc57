"""Layout read back by KLayout against the abstract: python3 views_gds.py VIEWS_DIR"""
import re
import sys

import klayout.db as db

DIE = (191.808, 137.160)
M7 = (70, 0)
M9 = (90, 0)

views = sys.argv[1]
failures = 0


def check(condition, message):
    global failures
    print(("PASS: " if condition else "FAIL: ") + message)
    failures += 0 if condition else 1


# Rectangles of the abstract by layer: supply pins and obstructions
def lef_rects(text, dbu):
    pins, obstructions = [], []
    target, layer = None, None
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            target = pins if words[1] in ("VDD", "VSS") else None
        elif words[0] == "OBS":
            target = obstructions
        elif words[0] == "END" and len(words) == 1 and target is obstructions:
            target = None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and target is not None:
            x1, y1, x2, y2 = (round(float(value) / dbu) for value in words[1:5])
            target.append((layer, db.Box(x1, y1, x2, y2)))
    return pins, obstructions


layout = db.Layout()
try:
    layout.read(f"{views}/mealhada_spmv.gds")
except RuntimeError as error:
    check(False, f"gds: not read ({error})")
    print(f"FINISHED: {failures} failures")
    sys.exit(1)
tops = [cell.name for cell in layout.top_cells()]
check(tops == ["mealhada_spmv"], f"gds: top cells {' '.join(tops)}")
top = layout.cell("mealhada_spmv")
if top is None:
    print(f"FINISHED: {failures} failures")
    sys.exit(1)
box = top.dbbox()
size = (round(box.width(), 3), round(box.height(), 3))
check(box.left == 0 and box.bottom == 0 and size == DIE,
      f"gds: bounding box {box.left:.3f} {box.bottom:.3f} {size[0]:.3f} x {size[1]:.3f} um, die {DIE[0]:.3f} x {DIE[1]:.3f}")

with open(f"{views}/mealhada_spmv.lef") as stream:
    pins, obstructions = lef_rects(stream.read(), layout.dbu)


def shapes(layer):
    index = layout.find_layer(*layer)
    return db.Region() if index is None else db.Region(top.begin_shapes_rec(index))


# Every M7 shape of the layout lies under the abstract's M7 obstruction, so the open tracks are free
m7_shapes = shapes(M7)
m7_cover = db.Region([box for layer, box in obstructions if layer == "M7"])
outside = m7_shapes - m7_cover
check(m7_shapes.count() > 0 and m7_cover.count() > 0 and outside.is_empty(),
      f"gds: {m7_shapes.count()} M7 shapes, {outside.count()} outside the abstract's M7 obstruction")

# Every M9 shape of the layout lies on a supply pin of the abstract
m9_shapes = shapes(M9)
m9_pins = db.Region([box for layer, box in pins if layer == "M9"])
outside = m9_shapes - m9_pins
check(m9_shapes.count() > 0 and m9_pins.count() > 0 and outside.is_empty(),
      f"gds: {m9_shapes.count()} M9 shapes, {outside.count()} outside the abstract's supply pins")

print(f"FINISHED: {failures} failures")
sys.exit(1 if failures else 0)
