# ==============================================================================
# congestion.py  Picture of the global route's overflowing gcells
# ==============================================================================
# Run with any Python 3:
#   python flow/congestion.py CONGESTION_REPORT DEF PNG
# Each gcell edge that the report lists is painted by its overflow, from
# yellow (one track) to red (ten or more), over the outlines of the macros.

import glob
import os
import re
import struct
import sys
import zlib

report_file, def_file, png_file = sys.argv[1:4]
scale = 4.0

# ==============================================================================
# Die and macros from the DEF
# ==============================================================================
die = None
units = 1000.0
macros = []
with open(def_file) as stream:
    for line in stream:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
            die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif "RM_IHPSG13_" in line and ("FIXED" in line or "FIRM" in line or "PLACED" in line):
            found = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            macros.append((line.split()[2], float(found.group(1)) / units, float(found.group(2)) / units))
        elif line.startswith("PINS"):
            break
if die is None:
    sys.exit("congestion: no DIEAREA in " + def_file)

sizes = {}
lef_size = re.compile(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)")
for master in {name for name, _, _ in macros}:
    for lef in glob.glob(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef", master + ".lef")):
        with open(lef) as stream:
            found = lef_size.search(stream.read())
            sizes[master] = (float(found.group(1)), float(found.group(2)))

# ==============================================================================
# Overflow per gcell
# ==============================================================================
width = int((die[2] - die[0]) / scale) + 1
height = int((die[3] - die[1]) / scale) + 1
pixels = [[(255, 255, 255)] * width for _ in range(height)]

def paint(x0, y0, x1, y1, colour):
    for row in range(max(0, int((y0 - die[1]) / scale)), min(height, int((y1 - die[1]) / scale) + 1)):
        for column in range(max(0, int((x0 - die[0]) / scale)), min(width, int((x1 - die[0]) / scale) + 1)):
            pixels[height - 1 - row][column] = colour

for name, x, y in macros:
    if name in sizes:
        w, h = sizes[name]
        paint(x, y, x + w, y + h, (200, 200, 200))

edges = 0
overflow = 0
text = open(report_file).read()
for block in text.split("violation type:")[1:]:
    congestion = re.search(r"congestion:(\d+)", block)
    box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", block)
    if not congestion or not box:
        sys.exit("congestion: unread entry in " + report_file)
    value = int(congestion.group(1))
    edges += 1
    overflow += value
    share = min(1.0, value / 10.0)
    paint(*[float(number) for number in box.groups()], (255, int(220 * (1 - share)), 0))

# ==============================================================================
# PNG
# ==============================================================================
def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

raw = b"".join(b"\x00" + bytes(channel for pixel in row for channel in pixel) for row in pixels)
with open(png_file, "wb") as stream:
    stream.write(b"\x89PNG\r\n\x1a\n")
    stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    stream.write(chunk(b"IEND", b""))
print(f"congestion: {edges} gcell edges over the adjusted capacity by {overflow} tracks, {png_file}")
