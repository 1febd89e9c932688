#!/usr/bin/env python3
"""Picture of a placed DEF with each standard cell coloured by its floorplan region.

usage: unit_map.py PLACED_DEF OUTPUT_PNG [PIXELS_PER_UM]

Regions and the owner of unnamed cells are found as in region_areas.py. Macros are drawn white, and the legend
is printed with the pixel counts of each region.
"""

import collections
import re
import struct
import sys
import zlib

import region_areas

COLOURS = {
    "lanes": (230, 80, 60),
    "feed and derotators": (250, 170, 40),
    "stall tree": (255, 255, 0),
    "replica broadcast": (160, 60, 200),
    "capture unit and bank muxes": (60, 170, 250),
    "combiner": (60, 200, 90),
    "tracking strip": (40, 90, 200),
    "spare cells": (255, 255, 255),
    "other": (150, 150, 150),
}


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    scale = float(sys.argv[3]) if len(sys.argv) == 4 else 3.0
    text = open(sys.argv[1]).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)",
                                                    text).groups()]
    sizes = region_areas.read_sizes()
    widths = region_areas.read_widths()
    components, nets = region_areas.read_def(sys.argv[1])
    owner = region_areas.owners(components, nets)

    width = int((die[2] - die[0]) * scale) + 1
    height = int((die[3] - die[1]) * scale) + 1
    pixels = bytearray(b"\x00" * width * height * 3)
    counts = collections.Counter()
    for name, (master, xy) in components.items():
        if xy is None or master not in sizes:
            continue
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        cell_width, cell_height = widths[master]
        colour = (255, 255, 255) if master.startswith("fakeram") else COLOURS[owner.get(name, "other")]
        x0 = int((xy[0] - die[0]) * scale)
        x1 = max(x0 + 1, int((xy[0] + cell_width - die[0]) * scale))
        y0 = int((xy[1] - die[1]) * scale)
        y1 = max(y0 + 1, int((xy[1] + cell_height - die[1]) * scale))
        for y in range(y0, min(y1, height)):
            row = (height - 1 - y) * width
            for x in range(x0, min(x1, width)):
                pixels[(row + x) * 3:(row + x) * 3 + 3] = bytes(colour)
        if not master.startswith("fakeram"):
            counts[owner.get(name, "other")] += 1
    write_png(sys.argv[2], width, height, pixels)
    for region, colour in COLOURS.items():
        print(f"{region}: rgb{colour}, {counts[region]} cells")


if __name__ == "__main__":
    main()
