#!/usr/bin/env python3
"""Placement map of a DEF as a PNG, cells coloured by unit: placement_map.py DEF PNG [WIDTH]"""
import os
import re
import struct
import sys
import zlib

PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
LEFS = [f"{PLATFORM}/lef/asap7sc7p5t_28_{tag}_1x_220121a.lef" for tag in ("L", "R", "SL")] + \
    [f"{PLATFORM}/lef/fakeram7_256x32.lef"]
SKIPPED = ("TAPCELL", "FILLER", "DECAP")

# Units by instance name, first match wins
UNITS = [
    (r"u_gather\.g_bank\[(\d)\].*u_ram", "bank"),
    (r"u_permute\.g_buffer\[(\d)\].*u_ram", "result"),
    (r"g_lane\[(\d)\]", "lane"),
    (r"u_gather", "gather"),
    (r"u_decoder", "decoder"),
    (r"u_mat_in", "mat_in"),
    (r"u_xload", "xload"),
    (r"u_permute", "permute"),
    (r"u_apb|u_cdc|u_pclk_reset|u_clk_reset", "apb"),
    (r"u_ctrl", "ctrl"),
]
COLOURS = {
    "bank": (40, 40, 40),
    "result": (40, 40, 40),
    "gather": (230, 120, 30),
    "decoder": (60, 120, 220),
    "mat_in": (20, 170, 200),
    "xload": (120, 200, 240),
    "permute": (200, 50, 160),
    "apb": (150, 150, 40),
    "ctrl": (240, 200, 0),
    "other": (200, 200, 200),
}
LANE_COLOURS = [(214, 39, 40), (44, 160, 44), (148, 103, 189), (140, 86, 75),
                (227, 119, 194), (23, 190, 207), (188, 189, 34), (255, 127, 14)]


def macro_sizes():
    sizes = {}
    for path in LEFS:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def unit_of(instance):
    """Unit key and index (lane, bank or result buffer number, else None)"""
    for pattern, unit in UNITS:
        match = re.search(pattern, instance)
        if match:
            return unit, int(match.group(1)) if match.groups() else None
    return "other", None


def colour_of(unit, index):
    return LANE_COLOURS[index % 8] if unit == "lane" else COLOURS[unit]


def read_def(def_file):
    """Die box, placed cells (instance, master, x0, y0, x1, y1) without fillers and taps, and signal
    pin positions (name, x, y), in microns"""
    sizes = macro_sizes()
    text = open(def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    placed = re.finditer(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components)
    cells = []
    for match in placed:
        instance, master, x, y, orientation = match.groups()
        if master.startswith(SKIPPED):
            continue
        if master not in sizes:
            sys.exit(f"no LEF size for {master} ({instance})")
        w, h = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            w, h = h, w
        x0, y0 = float(x) / units, float(y) / units
        cells.append((instance.replace("\\", ""), master, x0, y0, x0 + w, y0 + h))
    if not cells:
        sys.exit(f"no placed cells in {def_file}")

    pins = []
    section = text[text.index("\nPINS"):text.index("END PINS")]
    for pin in section.split("\n    - ")[1:]:
        match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", pin)
        if match and "+ SPECIAL" not in pin:
            pins.append((pin.split()[0], float(match.group(1)) / units, float(match.group(2)) / units))
    return die, cells, pins


def main():
    def_file, png_file = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 800
    die, cells, _ = read_def(def_file)
    scale = width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale)
    image = [[(255, 255, 255)] * width for _ in range(height)]

    for instance, master, x0, y0, x1, y1 in cells:
        colour = colour_of(*unit_of(instance))
        column0 = int((x0 - die[0]) * scale)
        row0 = int((y0 - die[1]) * scale)
        column1 = max(column0 + 1, int((x1 - die[0]) * scale))
        row1 = max(row0 + 1, int((y1 - die[1]) * scale))
        for row in range(max(0, row0), min(height, row1)):
            line = image[height - 1 - row]
            for column in range(max(0, column0), min(width, column1)):
                line[column] = colour

    raw = b"".join(b"\x00" + bytes(v for pixel in line for v in pixel) for line in image)
    chunk = lambda kind, data: struct.pack(">I", len(data)) + kind + data + \
        struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(png_file, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))
    print(f"wrote {png_file} ({width} x {height}), generated by flow/placement_map.py")


if __name__ == "__main__":
    main()
