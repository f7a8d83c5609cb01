#!/usr/bin/env python3
# ==============================================================================
# arrival_map.py  Map of clock arrivals at the register pins
# ==============================================================================
"""Draws the registers of a clock_arrivals.tcl table as dots on the core,
coloured by arrival from blue (earliest) to red (latest), with a scale bar.

Usage: arrival_map.py ARRIVALS.csv OUT.png [EARLY_NS LATE_NS]
"""

import csv
import struct
import sys
import zlib

import numpy

WIDTH = 640
BAR = 24


def colour(share):
    share = min(max(share, 0.0), 1.0)
    red = int(255 * min(1.0, 2 * share))
    blue = int(255 * min(1.0, 2 * (1 - share)))
    green = int(255 * (1 - abs(2 * share - 1)))
    return red, green, blue


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[y].tobytes() for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    table, out = sys.argv[1], sys.argv[2]
    with open(table) as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        sys.exit(f"{table}: no registers")
    arrivals = numpy.array([float(row["arrival_ns"]) for row in rows])
    xs = numpy.array([float(row["x_um"]) for row in rows])
    ys = numpy.array([float(row["y_um"]) for row in rows])
    early, late = (float(sys.argv[3]), float(sys.argv[4])) if len(sys.argv) > 4 else (arrivals.min(), arrivals.max())

    span = max(xs.max(), ys.max())
    scale = (WIDTH - 1) / span
    height = int(ys.max() * scale) + 1
    pixels = numpy.full((height + BAR, WIDTH, 3), 255, dtype=numpy.uint8)

    # Latest on top, so that late clusters show
    for index in numpy.argsort(arrivals):
        x = int(xs[index] * scale)
        y = height - 1 - int(ys[index] * scale)
        pixels[max(0, y - 1):y + 2, max(0, x - 1):x + 2] = colour((arrivals[index] - early) / (late - early))

    for x in range(WIDTH):
        pixels[height + 6:height + BAR - 4, x] = colour(x / (WIDTH - 1))
    write_png(out, pixels)
    print(f"{out}: {len(rows)} registers, {early:.3f} ns (blue) to {late:.3f} ns (red)")


if __name__ == "__main__":
    main()
