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

# Units by instance name, first match wins
UNITS = [
    (r"u_gather\.g_bank.*u_ram", (40, 40, 40)),
    (r"u_permute\.g_buffer.*u_ram", (40, 40, 40)),
    (r"g_lane\[(\d)\]", None),
    (r"u_gather", (230, 120, 30)),
    (r"u_decoder|dec_", (60, 120, 220)),
    (r"u_mat_in", (20, 170, 200)),
    (r"u_xload", (120, 200, 240)),
    (r"u_permute", (200, 50, 160)),
    (r"u_apb|u_cdc|round_|u_pclk_reset|u_clk_reset", (150, 150, 40)),
    (r"u_ctrl", (240, 200, 0)),
]
LANE_COLOURS = [(214, 39, 40), (44, 160, 44), (148, 103, 189), (140, 86, 75),
                (227, 119, 194), (23, 190, 207), (188, 189, 34), (255, 127, 14)]
OTHER = (200, 200, 200)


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


def colour_of(instance):
    for pattern, colour in UNITS:
        match = re.search(pattern, instance)
        if match:
            return colour if colour else LANE_COLOURS[int(match.group(1)) % 8]
    return OTHER


def main():
    def_file, png_file = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 800
    sizes = macro_sizes()
    text = open(def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    scale = width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale)
    image = [[(255, 255, 255)] * width for _ in range(height)]

    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    placed = re.finditer(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components)
    for match in placed:
        instance, master, x, y, orientation = match.groups()
        if master not in sizes or master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        w, h = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            w, h = h, w
        x0 = int((float(x) / units - die[0]) * scale)
        y0 = int((float(y) / units - die[1]) * scale)
        x1 = max(x0 + 1, int((float(x) / units + w - die[0]) * scale))
        y1 = max(y0 + 1, int((float(y) / units + h - die[1]) * scale))
        colour = colour_of(instance.replace("\\", ""))
        for row in range(max(0, y0), min(height, y1)):
            line = image[height - 1 - row]
            for column in range(max(0, x0), min(width, x1)):
                line[column] = colour

    raw = b"".join(b"\x00" + bytes(v for pixel in line for v in pixel) for line in image)
    chunk = lambda kind, data: struct.pack(">I", len(data)) + kind + data + \
        struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(png_file, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))
    print(f"wrote {png_file} ({width} x {height})")


if __name__ == "__main__":
    main()
