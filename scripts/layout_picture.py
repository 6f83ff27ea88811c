#!/usr/bin/env python3
"""Draw a placed DEF as a small PNG, cells coloured by the unit they belong to
and spare cells marked in black."""

import re
import struct
import sys
import zlib

UNIT_COLOURS = [
    ("history.", (40, 90, 220)),
    ("candidates.", (0, 170, 200)),
    ("accepts.", (150, 60, 200)),
    ("frames.", (230, 40, 40)),
    ("outputs.", (210, 0, 140)),
    ("registers.", (240, 170, 0)),
    ("group[", (30, 160, 40)),
]
MACRO_COLOUR = (215, 215, 215)
OTHER_COLOUR = (150, 150, 150)
BACKGROUND = (255, 255, 255)
OUTLINE = (0, 0, 0)
SPARE_COLOUR = (0, 0, 0)
# spare cells are a few pixels at most, so each is marked by a square
SPARE_MARK_UM = 24.0


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif len(words) >= 4 and words[0] == "SIZE" and name:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def colour_of(instance):
    for prefix, colour in UNIT_COLOURS:
        if instance.startswith(prefix) or ("." + prefix) in instance:
            return colour
    return OTHER_COLOUR


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        png.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: layout_picture.py PLACED.def OUT.png HEIGHT_PX LEF...")
    def_path, png_path, height_px = sys.argv[1], sys.argv[2], int(sys.argv[3])
    sizes = read_sizes(sys.argv[4:])

    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    die_width = (die[2] - die[0]) / units
    die_height = (die[3] - die[1]) / units
    scale = height_px / die_height
    width_px = max(1, int(round(die_width * scale)))
    pixels = bytearray(BACKGROUND * (width_px * height_px))

    def fill(x0, y0, x1, y1, colour):
        left = max(0, int(x0 * scale))
        right = min(width_px - 1, max(left, int(x1 * scale)))
        top = max(0, height_px - 1 - int(y1 * scale))
        bottom = min(height_px - 1, max(top, height_px - 1 - int(y0 * scale)))
        for y in range(top, bottom + 1):
            start = (y * width_px + left) * 3
            pixels[start:start + (right - left + 1) * 3] = bytes(colour) * (right - left + 1)

    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    placed = re.compile(r"^\s*- (\S+) (\S+).*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", re.M | re.S)
    drawn = 0
    spares = []
    for entry in components.split(";"):
        match = placed.search(entry)
        if not match:
            continue
        instance, master = match.group(1), match.group(2)
        if "tap" in master or "fill" in master or "decap" in master:
            continue
        x, y = int(match.group(3)) / units, int(match.group(4)) / units
        width, height = sizes.get(master, (1.0, 2.72))
        if match.group(5) in ("E", "W", "FE", "FW"):
            width, height = height, width
        colour = MACRO_COLOUR if master.startswith("sky130_sram") else colour_of(instance.replace("\\", ""))
        fill(x, y, x + width, y + height, colour)
        drawn += 1
        if instance.startswith("spare_"):
            spares.append((x + width / 2, y + height / 2))
    if drawn == 0:
        sys.exit("layout_picture: no placed component found in " + def_path)

    for x, y in spares:
        half = SPARE_MARK_UM / 2
        fill(x - half, y - half, x + half, y + half, SPARE_COLOUR)

    fill(0, 0, die_width, 0.5 / scale, OUTLINE)
    fill(0, die_height - 0.5 / scale, die_width, die_height, OUTLINE)
    fill(0, 0, 0.5 / scale, die_height, OUTLINE)
    fill(die_width - 0.5 / scale, 0, die_width, die_height, OUTLINE)
    write_png(png_path, width_px, height_px, pixels)
    print(f"layout_picture: {drawn} components, {len(spares)} of them spares, drawn into {png_path} "
          f"({width_px} x {height_px})")


if __name__ == "__main__":
    main()
