#!/usr/bin/env python3
"""Draws the placed design from scripts/layout_dump.tcl's list as a PNG, one colour per unit."""
import struct
import sys
import zlib

SCALE = 3
COLOURS = {
    "lane_rx": (230, 120, 40), "eb": (250, 200, 40), "parser": (60, 160, 70), "rob": (60, 110, 200),
    "merge": (200, 40, 40), "reader": (160, 60, 160), "combine": (120, 70, 40), "egress": (40, 180, 180),
    "control": (150, 150, 40), "other": (160, 160, 160),
}


def unit_colour(unit):
    for key, colour in COLOURS.items():
        if unit.endswith("u_" + key):
            return colour
    return COLOURS["other"]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main(rects_path, png_path):
    lines = [line.split() for line in open(rects_path)]
    die_x, die_y = float(lines[0][1]), float(lines[0][2])
    width, height = int(die_x * SCALE) + 1, int(die_y * SCALE) + 1
    pixels = bytearray([255] * width * height * 3)

    def fill(x1, y1, x2, y2, colour):
        for py in range(max(0, int(y1 * SCALE)), min(height, int(y2 * SCALE) + 1)):
            row = (height - 1 - py) * width
            for px in range(max(0, int(x1 * SCALE)), min(width, int(x2 * SCALE) + 1)):
                pixels[(row + px) * 3:(row + px) * 3 + 3] = bytes(colour)

    drawn = 0
    # cells without a unit name (synthesized gates) first, named registers on top
    lines = lines[:1] + sorted(lines[1:], key=lambda fields: fields[1] != "other")
    for fields in lines[1:]:
        kind, unit = fields[0], fields[1]
        x1, y1, x2, y2 = map(float, fields[2:6])
        if kind == "macro":
            fill(x1, y1, x2, y2, (90, 90, 90))
        elif unit == "other":
            fill(x1, y1, x2, y2, (205, 205, 205))
        else:
            fill(x1, y1, x2, y2, unit_colour(unit))
        drawn += 1
    if drawn == 0:
        sys.exit("FAIL no instances in " + rects_path)

    # keep-out outline in the north-east corner
    for step in range(int(30 * SCALE)):
        for px, py in ((width - 1 - step, int(30 * SCALE)), (width - 1 - int(30 * SCALE), step)):
            pixels[(py * width + px) * 3:(py * width + px) * 3 + 3] = b"\x00\x00\x00"
    write_png(png_path, width, height, pixels)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
