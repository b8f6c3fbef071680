#!/usr/bin/env python3
# ============================================================================
# layout_picture.py : PNG of macros and cells coloured by unit
# ============================================================================
"""Draws a placement dump from dump_placement.tcl as a PNG image.

Usage: layout_picture.py PLACEMENT_FILE OUTPUT_PNG [WIDTH_PIXELS]
"""

import struct
import sys
import zlib

# Unit colours
COLOURS = [
    ("u_ingress", (230, 120, 40)),
    ("u_timer",   (200, 60, 60)),
    ("g_bank",    (60, 140, 220)),
    ("u_uncross", (150, 80, 200)),
    ("g_log",     (60, 170, 90)),
    ("u_alloc",   (200, 170, 30)),
    ("u_egress",  (40, 170, 170)),
]
OTHER     = (150, 150, 150)
MACRO     = (70, 70, 80)
EDGE      = (20, 20, 20)
BACKGROUND = (255, 255, 255)


def colour_of(name):
    for prefix, colour in COLOURS:
        if name.startswith(prefix) or ("." + prefix) in name:
            return colour
    return OTHER


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    source, target = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 1600
    macros, cells, die = [], [], None
    with open(source) as stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "die":
                die = [float(value) for value in fields[1:5]]
            elif fields[0] in ("macro", "cell"):
                box = [float(value) for value in fields[2:6]]
                (macros if fields[0] == "macro" else cells).append((fields[1], box))
            else:
                sys.exit(f"layout_picture: unparsed line: {line.strip()}")
    if die is None or not macros or not cells:
        sys.exit("layout_picture: the dump has no die, macros or cells")

    scale = width / (die[2] - die[0])
    height = max(1, int((die[3] - die[1]) * scale))
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(box, colour, outline=False):
        x0 = max(0, int((box[0] - die[0]) * scale))
        x1 = min(width - 1, int((box[2] - die[0]) * scale))
        y0 = max(0, int((die[3] - box[3]) * scale))
        y1 = min(height - 1, int((die[3] - box[1]) * scale))
        for y in range(y0, y1 + 1):
            for x in range(x0, x1 + 1):
                edge = outline and (x in (x0, x1) or y in (y0, y1))
                offset = (y * width + x) * 3
                pixels[offset:offset + 3] = bytes(EDGE if edge else colour)

    for name, box in cells:
        fill(box, colour_of(name))
    for name, box in macros:
        fill(box, MACRO, outline=True)
    write_png(target, width, height, pixels)
    print(f"layout_picture: {len(macros)} macros, {len(cells)} cells, {width} x {height} pixels")


if __name__ == "__main__":
    main()
