#!/usr/bin/env python3
"""Labelled layout picture of a placed or routed DEF: layout_picture.py DEF PNG [WIDTH]"""
import statistics
import sys

import klayout.db as db
import klayout.lay as lay

from placement_map import COLOURS, LANE_COLOURS, colour_of, read_def, unit_of

MARGIN = 2.0
LABEL_HEIGHT = 2.6
LEGEND_HEIGHT = 2.2
LEGEND_ROW = 4.4
PIN_DEPTH = 1.2
SWATCH = 4.0
CLOSE = 0.4

# Area labels: (unit, index), text, vertical
LABELS = [(("lane", lane), f"lane {lane}", False) for lane in range(8)] + [
    (("gather", None), "crossbar", False),
    (("mat_in", None), "matrix in", True),
    (("decoder", None), "decoder", True),
    (("xload", None), "x load", False),
    (("permute", None), "permutation", True),
    (("apb", None), "APB, registers", False),
]
LEGEND = [
    ("lane", "lane 0 to 7"),
    ("gather", "gather, crossbar"),
    ("mat_in", "matrix input"),
    ("decoder", "decoder"),
    ("xload", "x load"),
    ("permute", "permutation"),
    ("apb", "APB, CDC, resets"),
    ("ctrl", "window control"),
    ("other", "buffers, other"),
    ("bank", "SRAM macro"),
    ("pin", "signal pins"),
]
PIN_COLOUR = (0, 0, 0)


def hex_colour(rgb):
    return (rgb[0] << 16) | (rgb[1] << 8) | rgb[2]


def to_dbu(value):
    return int(round(value * 1000))


def box(x0, y0, x1, y1):
    return db.Box(to_dbu(x0), to_dbu(y0), to_dbu(x1), to_dbu(y1))


def text_region(text, height, centre, vertical=False):
    """Text polygons of the given cap height in um, centred on a point"""
    glyphs = db.TextGenerator.default_generator().text(text, 0.001, height / 0.8)
    if vertical:
        glyphs.transform(db.Trans(db.Trans.R90, 0, 0))
    bounds = glyphs.bbox()
    glyphs.move(to_dbu(centre[0]) - bounds.center().x, to_dbu(centre[1]) - bounds.center().y)
    return glyphs


def main():
    def_file, png_file = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 900
    die, cells, pins = read_def(def_file)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    styles = []

    def layer(fill, frame=None, hollow=False):
        number = len(styles) + 1
        styles.append((number, fill, frame if frame is not None else fill, hollow))
        return top.shapes(layout.layer(number, 0))

    # Cells by unit, lanes by number
    groups = {}
    for instance, master, x0, y0, x1, y1 in cells:
        unit, index = unit_of(instance)
        key = (unit, index if unit in ("lane", "bank", "result") else None)
        groups.setdefault(key, []).append((x0, y0, x1, y1))
    macros = [key for key in groups if key[0] in ("bank", "result")]
    if len(macros) != 10:
        sys.exit(f"expected ten SRAM macros, found {len(macros)}")

    # Cell areas closed over small gaps, the unassigned cells under the units
    for key, boxes in sorted(groups.items(), key=lambda item: (item[0][0] != "other", str(item[0]))):
        if key in macros:
            continue
        region = db.Region()
        for cell in boxes:
            region.insert(box(*cell))
        region = region.sized(to_dbu(CLOSE)).sized(-to_dbu(CLOSE))
        layer(hex_colour(colour_of(*key))).insert(region)

    # Die outline and macros
    layer(0xffffff, 0x000000, hollow=True).insert(box(*die))
    macro_shapes = layer(0x282828, 0x000000)
    macro_text = layer(0xffffff)
    for key in macros:
        x0, y0, x1, y1 = groups[key][0]
        macro_shapes.insert(box(x0, y0, x1, y1))
        name = f"bank {key[1]}" if key[0] == "bank" else f"result {key[1]}"
        macro_text.insert(text_region(name, LABEL_HEIGHT, ((x0 + x1) / 2, (y0 + y1) / 2), vertical=True))

    # Signal pins as ticks into the die from their edge
    pin_shapes = layer(hex_colour(PIN_COLOUR))
    for _, x, y in pins:
        edge = min((x - die[0], "west"), (die[2] - x, "east"), (y - die[1], "south"), (die[3] - y, "north"))[1]
        if edge in ("west", "east"):
            x0 = die[0] if edge == "west" else die[2] - PIN_DEPTH
            pin_shapes.insert(box(x0, y - 0.15, x0 + PIN_DEPTH, y + 0.15))
        else:
            y0 = die[1] if edge == "south" else die[3] - PIN_DEPTH
            pin_shapes.insert(box(x - 0.15, y0, x + 0.15, y0 + PIN_DEPTH))

    # Area labels on white boxes, at the median cell centre of each unit and on one row for the
    # lanes, moved down out of the way of a label already placed
    label_boxes = layer(0xffffff, 0x606060)
    label_text = layer(0x000000)
    placed = []
    lane_cells = [cell for key in groups if key[0] == "lane" for cell in groups[key]]
    for key, text, vertical in LABELS:
        if key not in groups:
            sys.exit(f"no cells of {key[0]} for the label {text}")
        centre_x = statistics.median((cell[0] + cell[2]) / 2 for cell in groups[key])
        members = lane_cells if key[0] == "lane" else groups[key]
        centre_y = statistics.median((cell[1] + cell[3]) / 2 for cell in members)
        glyphs = text_region(text, LABEL_HEIGHT, (centre_x, centre_y), vertical)
        frame = glyphs.bbox().enlarged(to_dbu(0.8), to_dbu(0.8))
        while any(frame.overlaps(other) for other in placed):
            glyphs.move(0, -to_dbu(1.0))
            frame.move(0, -to_dbu(1.0))
        placed.append(frame)
        label_boxes.insert(frame)
        label_text.insert(glyphs)

    # Legend below the die, in the fewest rows whose columns fit the die width
    legend_text = layer(0x000000)
    glyphs = [db.TextGenerator.default_generator().text(text, 0.001, LEGEND_HEIGHT / 0.8) for _, text in LEGEND]
    entry_widths = [SWATCH + 1.0 + region.bbox().width() / 1000 for region in glyphs]
    for rows in range(2, len(LEGEND) + 1):
        columns = -(-len(LEGEND) // rows)
        column_widths = [max(entry_widths[column::columns]) for column in range(columns)]
        gap = (die[2] - die[0] - sum(column_widths)) / max(1, columns - 1)
        if gap >= 2.0:
            break
    for number, (unit, text) in enumerate(LEGEND):
        column = number % columns
        x = die[0] + sum(column_widths[:column]) + gap * column
        y = die[1] - MARGIN - LEGEND_ROW * (1 + number // columns)
        if unit == "lane":
            for lane, rgb in enumerate(LANE_COLOURS):
                step = SWATCH / 8
                layer(hex_colour(rgb)).insert(
                    box(x + lane * step, y, x + (lane + 1) * step, y + LEGEND_HEIGHT * 1.2))
        else:
            rgb = PIN_COLOUR if unit == "pin" else COLOURS[unit]
            layer(hex_colour(rgb), 0x000000).insert(
                box(x, y, x + SWATCH, y + LEGEND_HEIGHT * 1.2))
        glyphs[number].move(to_dbu(x + SWATCH + 1.0), to_dbu(y + LEGEND_HEIGHT * 0.1))
        legend_text.insert(glyphs[number])

    # Render, each layer over the ones before it
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for number, fill, frame, hollow in styles:
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@1"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = 1 if hollow else 0
        node.width = 1
        view.insert_layer(view.end_layers(), node)

    canvas = db.DBox(die[0] - MARGIN, die[1] - MARGIN - LEGEND_ROW * rows - 1.0, die[2] + MARGIN, die[3] + MARGIN)
    height = int(round(width * canvas.height() / canvas.width()))
    view.save_image_with_options(png_file, width, height, 0, 3, 0, canvas, False)
    print(f"wrote {png_file} ({width} x {height}), generated by flow/layout_picture.py from {def_file}")


if __name__ == "__main__":
    main()
