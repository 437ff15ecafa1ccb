#!/usr/bin/env python3
# ============================================================================
# congestion_png.py : picture of a router2 congestion heatmap
# ============================================================================
"""Draw the overuse per tile from the congestion_by_coordinate CSV that
nextpnr's --router2-heatmap writes, darker for more overused wires."""

import argparse
import csv
import struct
import sys
import zlib

SCALE = 4


def read_grid(path):
    grid = []
    with open(path, newline="") as handle:
        for row in csv.reader(handle):
            values = [cell for cell in row if cell.strip() != ""]
            try:
                grid.append([int(value) for value in values])
            except ValueError:
                sys.exit(f"congestion_png: unparsed row in {path}: {row[:8]}")
    if not grid or not any(grid):
        sys.exit(f"congestion_png: no data in {path}")
    return grid


def write_png(path, grid):
    # the CSV holds one row per x, one column per y
    width = len(grid)
    height = max(len(column) for column in grid)
    peak = max(max(column) for column in grid if column) or 1
    rows = []
    for y in range(height):
        line = bytearray()
        for x in range(width):
            value = grid[x][y] if y < len(grid[x]) else 0
            if value == 0:
                pixel = (250, 250, 250)
            else:
                level = min(1.0, 0.25 + 0.75 * value / peak)
                pixel = (255, int(230 * (1 - level)), int(200 * (1 - level)))
            line += bytes(pixel) * SCALE
        rows.extend([bytes(line)] * SCALE)
    raw = b"".join(b"\x00" + row for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    header = struct.pack(">IIBBBBB", width * SCALE, height * SCALE, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
    return peak


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("csv")
    parser.add_argument("png")
    args = parser.parse_args()
    peak = write_png(args.png, read_grid(args.csv))
    print(f"congestion_png: {args.png}, peak overuse {peak} per tile")


if __name__ == "__main__":
    main()
