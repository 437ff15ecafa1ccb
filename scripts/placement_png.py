#!/usr/bin/env python3
# ============================================================================
# placement_png.py : small placement picture from a nextpnr run
# ============================================================================
"""Draw one pixel block per occupied tile, coloured by the unit that owns
most of its cells. Input is the JSON that nextpnr writes with --write, or its
--placed-svg drawing when no JSON was kept (one colour only)."""

import argparse
import collections
import json
import re
import struct
import sys
import zlib

# ----------------------------------------------------------------------------
# Units and colours
# ----------------------------------------------------------------------------
UNITS = [
    ("ports[0]", (220, 60, 60)),
    ("ports[1]", (240, 150, 40)),
    ("ports[2]", (60, 160, 60)),
    ("ports[3]", (60, 110, 220)),
    ("host_link", (150, 60, 200)),
    ("completion_router", (200, 80, 160)),
    ("registers", (40, 170, 170)),
    ("management", (120, 120, 120)),
]
OTHER = (60, 60, 60)
EMPTY = (250, 250, 250)
SCALE = 4


def unit_of(cell_name):
    for prefix, colour in UNITS:
        if cell_name.startswith(prefix):
            return prefix, colour
    return "other", OTHER


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def tiles_from_json(path):
    with open(path) as handle:
        design = json.load(handle)
    top = next(module for module in design["modules"].values()
               if module.get("attributes", {}).get("top"))
    owners = collections.defaultdict(collections.Counter)
    for name, cell in top["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if match:
            owners[(int(match.group(1)), int(match.group(2)))][unit_of(name)] += 1
    return {tile: counts.most_common(1)[0][0][1] for tile, counts in owners.items()}


def tiles_from_svg(path):
    tiles = {}
    pattern = re.compile(r'<rect x="([\d.]+)" y="([\d.]+)" width="[\d.]+" height="[\d.]+" '
                         r'stroke="[^"]*" fill="#FF8080"')
    with open(path) as handle:
        for line in handle:
            match = pattern.search(line)
            if match:
                x = int(float(match.group(1)) // 50)
                y = int(float(match.group(2)) // 50)
                tiles[(x, y)] = (220, 60, 60)
    return tiles


# ----------------------------------------------------------------------------
# PNG writer
# ----------------------------------------------------------------------------
def write_png(path, tiles):
    if not tiles:
        raise SystemExit("placement_png: no placed cells found")
    width = (max(x for x, _ in tiles) + 1) * SCALE
    height = (max(y for _, y in tiles) + 1) * SCALE
    rows = []
    for row in range(height):
        line = bytearray([0])
        for column in range(width):
            line += bytes(tiles.get((column // SCALE, row // SCALE), EMPTY))
        rows.append(bytes(line))
    raw = zlib.compress(b"".join(rows), 9)

    def chunk(kind, data):
        return (struct.pack(">I", len(data)) + kind + data
                + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", raw))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="nextpnr --write JSON or --placed-svg file")
    parser.add_argument("output")
    args = parser.parse_args()
    tiles = tiles_from_svg(args.source) if args.source.endswith(".svg") else tiles_from_json(args.source)
    write_png(args.output, tiles)
    legend = ", ".join(f"{prefix} rgb{colour}" for prefix, colour in UNITS)
    print(f"placement_png: {len(tiles)} tiles -> {args.output} ({legend})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
