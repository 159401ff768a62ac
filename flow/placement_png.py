#!/usr/bin/env python3
"""Draws a routed nextpnr-ecp5 netlist's placement as a small PNG, one colour per unit."""

import argparse
import json
import re
import struct
import sys
import zlib

import tmr_geometry as geometry

GRID_X, GRID_Y = 126, 95
SCALE = 5

# Unit colours, matched on the first hierarchy level of the cell name
UNITS = [
    ("link_left", (230, 159, 0)),
    ("link_right", (86, 180, 233)),
    ("map", (0, 158, 115)),
    ("lanes", (213, 94, 0)),
    ("merge", (204, 121, 167)),
    ("framer", (204, 121, 167)),
    ("registers", (0, 114, 178)),
    ("spi", (0, 114, 178)),
    ("clocks", (240, 228, 66)),
    ("readout", (0, 0, 0)),
    ("mac", (90, 90, 90)),
    ("management", (90, 90, 90)),
]
# Triplicated cells by the copy of their band
TMR = {"copy_a": (200, 0, 0), "copy_b": (120, 0, 60), "copy_c": (60, 0, 120)}
OTHER = (150, 150, 150)
BACKGROUND = (255, 255, 255)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed_json")
    parser.add_argument("png")
    args = parser.parse_args()

    with open(args.routed_json) as handle:
        design = json.load(handle)
    module = next(iter(design["modules"].values()))

    width, height = GRID_X * SCALE, GRID_Y * SCALE
    pixels = bytearray(BACKGROUND * (width * height))
    location = re.compile(r"X(\d+)/Y(\d+)/")
    placed = 0
    for name, cell in module["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        match = location.match(bel)
        if not match:
            continue
        x, y = int(match.group(1)), int(match.group(2))
        colour = OTHER
        band = cell.get("attributes", {}).get("tmr_band")
        if band is not None:
            colour = TMR[geometry.band_copy(int(band.strip('"')))]
        else:
            for prefix, unit_colour in UNITS:
                if name.startswith(prefix):
                    colour = unit_colour
                    break
        for dy in range(SCALE - 1):
            for dx in range(SCALE - 1):
                offset = ((y * SCALE + dy) * width + x * SCALE + dx) * 3
                pixels[offset:offset + 3] = bytes(colour)
        placed += 1

    if placed == 0:
        sys.exit("placement_png: no placed cells in %s" % args.routed_json)
    write_png(args.png, width, height, pixels)
    print("placement_png: %d cells drawn" % placed)


if __name__ == "__main__":
    main()
