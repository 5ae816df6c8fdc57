#!/usr/bin/env python3
"""Layout picture of an ECO'd block with the ECO's cells ringed in red.

Usage: picture.py BASE_DEF ECO_DEF PNG [WIDTH]

The picture is flow/layout_picture.py's, drawn from ECO_DEF. The cells that ECO_DEF has and
BASE_DEF lacks, fill aside, get a red ring and a label before the picture is saved.
"""
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', 'flow'))
import klayout.db as db  # noqa: E402
import klayout.lay as lay  # noqa: E402
import layout_picture  # noqa: E402

RING = 3.0
CLUSTER = 12.0
RING_WIDTH = 0.6
RED = 0xd00000


def components(path):
    text = open(path).read()
    section = re.search(r'\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS', text, re.S)
    units = re.search(r'UNITS DISTANCE MICRONS (\d+)', text)
    if not section or not units:
        sys.exit(f'picture: {path} has no COMPONENTS section')
    scale = float(units.group(1))
    found = {}
    for match in re.finditer(r'-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)',
                             section.group(1)):
        name, master, x, y = match.groups()
        found[name] = (master, int(x) / scale, int(y) / scale)
    return found


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    base_def, eco_def, png = sys.argv[1:4]
    width = sys.argv[4] if len(sys.argv) > 4 else '900'
    base = components(base_def)
    added = [(x, y) for name, (master, x, y) in components(eco_def).items()
             if name not in base and not master.startswith(('FILLER', 'DECAP'))]
    if not added:
        sys.exit('picture: the ECO DEF adds no cell')

    # Rings over clusters of the added cells, drawn into the picture's layout just before saving
    clusters = []
    for x, y in added:
        for cluster in clusters:
            if abs(cluster[0] - x) < CLUSTER and abs(cluster[1] - y) < CLUSTER:
                cluster[2].append((x, y))
                break
        else:
            clusters.append([x, y, [(x, y)]])
    save = lay.LayoutView.save_image_with_options

    def save_with_rings(view, *arguments):
        layout = view.active_cellview().layout()
        top = view.active_cellview().cell
        rings = top.shapes(layout.layer(900, 0))
        frames = top.shapes(layout.layer(901, 0))
        texts = top.shapes(layout.layer(902, 0))
        for _, _, members in clusters:
            xs = [point[0] for point in members]
            ys = [point[1] for point in members]
            outer = db.Region(layout_picture.box(min(xs) - RING, min(ys) - RING, max(xs) + RING, max(ys) + RING))
            inner = outer.sized(-layout_picture.to_dbu(RING_WIDTH))
            rings.insert(outer - inner)

            # Label on a white box above the ring
            glyphs = layout_picture.text_region(f'ECO, {len(members)} cells', layout_picture.LABEL_HEIGHT,
                                                ((min(xs) + max(xs)) / 2, max(ys) + RING + 3.0))
            frames.insert(glyphs.bbox().enlarged(layout_picture.to_dbu(0.8), layout_picture.to_dbu(0.8)))
            texts.insert(glyphs)
        for number, fill in ((900, RED), (901, 0xffffff), (902, RED)):
            node = lay.LayerPropertiesNode()
            node.source = f'{number}/0@1'
            node.fill_color = fill
            node.frame_color = RED
            node.dither_pattern = 0
            view.insert_layer(view.end_layers(), node)
        return save(view, *arguments)

    lay.LayoutView.save_image_with_options = save_with_rings
    sys.argv = ['layout_picture.py', eco_def, png, width]
    layout_picture.main()
    print(f'picture: {len(added)} ECO cells in {len(clusters)} rings')


if __name__ == '__main__':
    main()
