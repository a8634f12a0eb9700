#!/usr/bin/env python3
"""Congestion picture of pie_top's centre column from flow/pie_top/strip.tcl's files.

strip_picture.py FOLDER OUT.png [--title TEXT]: each gcell of the centre column is coloured by the use of its
vertical layers (M3, M5 and M7: usage over capacity, summed), from dark blue at 50% or less through green and
yellow to red at 100%, and white above. Macros (banks, tile edges) are outlined in grey, and the strip's middle
(y = 153.5 um) is marked at both sides. The picture is written as PNG without any imaging package.
"""

import argparse
import collections
import csv
import struct
import sys
import zlib

SCALE = 3
VERTICAL = ("M3", "M5", "M7")


def die(message):
    print(f"strip_picture: {message}", file=sys.stderr)
    sys.exit(1)


def colour(ratio):
    if ratio > 1.0:
        return (255, 255, 255)
    stops = [(0.5, (20, 30, 110)), (0.7, (30, 150, 80)), (0.85, (230, 220, 40)), (1.0, (220, 30, 30))]
    if ratio <= stops[0][0]:
        return stops[0][1]
    for (r0, c0), (r1, c1) in zip(stops, stops[1:]):
        if ratio <= r1:
            t = (ratio - r0) / (r1 - r0)
            return tuple(int(a + (b - a) * t) for a, b in zip(c0, c1))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(v for rgb in row for v in rgb) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("folder")
    parser.add_argument("output")
    args = parser.parse_args()

    cells = collections.defaultdict(lambda: [0.0, 0.0])
    boxes = {}
    with open(f"{args.folder}/gcells.csv") as handle:
        for row in csv.DictReader(handle):
            key = (int(row["ix"]), int(row["iy"]))
            boxes[key] = tuple(float(row[k]) for k in ("x0", "y0", "x1", "y1"))
            if row["layer"] in VERTICAL:
                cells[key][0] += float(row["capacity"])
                cells[key][1] += float(row["usage"])
    if not cells:
        die("no gcell of a vertical layer")
    xs = sorted({k[0] for k in cells})
    ys = sorted({k[1] for k in cells})
    width, height = len(xs) * SCALE, len(ys) * SCALE
    pixels = [[(0, 0, 0)] * width for _ in range(height)]
    column = {ix: n for n, ix in enumerate(xs)}
    for (ix, iy), (cap, use) in cells.items():
        rgb = colour(use / cap) if cap else (0, 0, 0)
        px = column[ix] * SCALE
        py = height - (iy - ys[0] + 1) * SCALE
        for dy in range(SCALE):
            for dx in range(SCALE):
                pixels[py + dy][px + dx] = rgb
    x_origin = boxes[(xs[0], ys[0])][0]
    y_origin = boxes[(xs[0], ys[0])][1]
    pitch_x = boxes[(xs[0], ys[0])][2] - x_origin
    pitch_y = boxes[(xs[0], ys[0])][3] - y_origin

    def to_px(x, y):
        return (int((x - x_origin) / pitch_x * SCALE), height - 1 - int((y - y_origin) / pitch_y * SCALE))

    outlined = 0
    with open(f"{args.folder}/macros.csv") as handle:
        for row in csv.DictReader(handle):
            x0, y0 = to_px(float(row["x0"]), float(row["y0"]))
            x1, y1 = to_px(float(row["x1"]), float(row["y1"]))
            for x in range(max(0, x0), min(width, x1 + 1)):
                for y in (y0, y1):
                    if 0 <= y < height:
                        pixels[y][x] = (160, 160, 160)
            for y in range(max(0, y1), min(height, y0 + 1)):
                for x in (x0, x1):
                    if 0 <= x < width:
                        pixels[y][x] = (160, 160, 160)
            outlined += 1
    if not outlined:
        die("no macro to outline")
    _, middle = to_px(0, 153.5)
    for x in list(range(0, 6)) + list(range(width - 6, width)):
        pixels[middle][x] = (255, 0, 255)
    write_png(args.output, width, height, pixels)
    print(f"strip_picture: {args.output} ({width} x {height} px, {len(cells)} gcells, {outlined} macros)")


if __name__ == "__main__":
    main()
