# ==============================================================================
# b4_congestion_regions.py  Global-route overflow by region of the top
# ==============================================================================
# Run with any Python 3:
#   python flow/b4_congestion_regions.py CONGESTION_REPORT DEF BLOCK_LEF
# Sums the overflowing gcell edges of the report in the channel beside the
# partition, the opening under its spine, each record pair and the rest.

import glob
import os
import re
import sys

report_file, def_file, block_lef = sys.argv[1:4]
edge_gap = 20.0
channel = 100.0

# ==============================================================================
# Die, partition and record buffer macros from the DEF
# ==============================================================================
units = 1000.0
die = None
placed = []
with open(def_file) as stream:
    for line in stream:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
            die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif re.match(r"\s*- \S+ (rpn_fft|RM_IHPSG13_2P_512x32_c2_bm_bist) ", line):
            found = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", line)
            if found:
                placed.append((line.split()[2], float(found.group(1)) / units, float(found.group(2)) / units))
        elif line.startswith("PINS"):
            break
if die is None:
    sys.exit("congestion regions: no DIEAREA in " + def_file)

def lef_size(path):
    with open(path) as stream:
        found = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", stream.read())
    if not found:
        sys.exit("congestion regions: no SIZE in " + path)
    return float(found.group(1)), float(found.group(2))

record_lef = glob.glob(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef",
                                    "RM_IHPSG13_2P_512x32_c2_bm_bist.lef"))
if not record_lef:
    sys.exit("congestion regions: no LEF of the record buffer macro")
record_width, record_height = lef_size(record_lef[0])
block_width, block_height = lef_size(block_lef)

blocks = [(x, y) for name, x, y in placed if name == "rpn_fft"]
records = sorted((x, y) for name, x, y in placed if name != "rpn_fft")
if len(blocks) != 1 or len(records) != 4:
    sys.exit(f"congestion regions: {len(blocks)} partitions and {len(records)} record macros in {def_file}")
px, py = blocks[0]

def pair_box(pair):
    return (min(x for x, _ in pair), min(y for _, y in pair),
            max(x for x, _ in pair) + record_width, max(y for _, y in pair) + record_height)

west_pair = pair_box(records[:2])
east_pair = pair_box(records[2:])
regions = [
    ("channel", (px - edge_gap - channel, die[1], px - edge_gap, die[3])),
    ("opening", (west_pair[2] + edge_gap, die[1], east_pair[0] - edge_gap, py)),
    ("west record pair", west_pair),
    ("east record pair", east_pair),
]

# ==============================================================================
# Overflow per region
# ==============================================================================
totals = {name: [0, 0, 0] for name, _ in regions + [("elsewhere", None)]}
text = open(report_file).read()
for entry in text.split("violation type:")[1:]:
    congestion = re.search(r"congestion:(\d+)", entry)
    box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", entry)
    if not congestion or not box:
        sys.exit("congestion regions: unread entry in " + report_file)
    value = int(congestion.group(1))
    x0, y0, x1, y1 = [float(number) for number in box.groups()]
    cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
    region = "elsewhere"
    for name, (rx0, ry0, rx1, ry1) in regions:
        if rx0 <= cx <= rx1 and ry0 <= cy <= ry1:
            region = name
            break
    totals[region][0] += 1
    totals[region][1] += value
    totals[region][2] = max(totals[region][2], value)

print(f"{'region':18s} {'box (um)':>34s} {'edges':>7s} {'tracks':>7s} {'worst':>6s}")
for name, box in regions + [("elsewhere", None)]:
    where = "" if box is None else "%.0f %.0f %.0f %.0f" % box
    edges, tracks, worst = totals[name]
    print(f"{name:18s} {where:>34s} {edges:7d} {tracks:7d} {worst:6d}")
