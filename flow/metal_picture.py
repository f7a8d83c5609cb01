#!/usr/bin/env python3
# ==============================================================================
# metal_picture.py  Picture of the wires of the metal-only change
# ==============================================================================
"""Draws the window round the changed wiring: the cells, the rewired gates,
and the wiring of the changed nets, removed, added and kept.

Usage: metal_picture.py START.def FINAL.def EDITS.tsv CELLS.lef OUT.png"""

import sys

import numpy

from eco_picture import FONT_SCALE, draw_text, text_width, write_png
from metal_wires import Def, parse_block, read_edits, read_lef_pins

WIDTH = 1000
MARGIN = 4000
WIRE_WIDTH = {"Metal1": 160, "Metal2": 200, "Metal3": 200, "Metal4": 200, "Metal5": 200}
VIA_HALF = 150
PALETTE = [
    (255, 255, 255),  # background
    (215, 215, 215),  # cell
    (150, 150, 150),  # cell outline
    (255, 170, 60),   # rewired gate
    (70, 70, 70),     # kept wiring of a changed net
    (40, 90, 220),    # removed wiring
    (220, 30, 30),    # added wiring
    (0, 0, 0),        # text and scale bar
]
CELL, OUTLINE, GATE, KEPT, REMOVED, ADDED, TEXT = range(1, 8)


def rectangles(shape):
    if shape["kind"] == "via":
        x, y = shape["point"]
        return [(x - VIA_HALF, y - VIA_HALF, x + VIA_HALF, y + VIA_HALF)]
    if shape["kind"] == "patch":
        return [shape["box"]]
    (x1, y1), (x2, y2) = shape["ends"]
    half = WIRE_WIDTH.get(shape["layers"][0], 200) // 2
    return [(min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)]


def main():
    start_def, final_def, edits_file, lef_file, out_png = sys.argv[1:6]
    start, final = Def(start_def), Def(final_def)
    _, sizes, _ = read_lef_pins(lef_file)
    gates = {edit["instance"] for edit in read_edits(edits_file)}

    # Wiring of the changed nets, by its fate
    drawn = []
    for net in sorted(start.nets):
        if start.block(net) == final.block(net):
            continue
        _, _, old, old_shapes = parse_block(start.block(net), start.vias)
        _, _, new, new_shapes = parse_block(final.block(net), final.vias)
        for statement, shape in zip(old, old_shapes):
            drawn.append((KEPT if statement in new else REMOVED, shape))
        for statement, shape in zip(new, new_shapes):
            if statement not in old:
                drawn.append((ADDED, shape))
    if not drawn:
        sys.exit("metal_picture: no changed net")

    # Window round the added and removed wiring
    changed = [box for kind, shape in drawn if kind != KEPT for box in rectangles(shape)]
    left = min(box[0] for box in changed) - MARGIN
    lower = min(box[1] for box in changed) - MARGIN
    right = max(box[2] for box in changed) + MARGIN
    upper = max(box[3] for box in changed) + MARGIN
    scale = WIDTH / (right - left)
    height = int((upper - lower) * scale) + 1
    legend = 40 * FONT_SCALE
    image = numpy.zeros((height + legend, WIDTH), dtype=numpy.uint8)

    def paint(box, colour, outline=None):
        x1 = max(0, int((box[0] - left) * scale))
        x2 = min(WIDTH - 1, int((box[2] - left) * scale))
        y1 = max(0, int((upper - box[3]) * scale))
        y2 = min(height - 1, int((upper - box[1]) * scale))
        if x2 < x1 or y2 < y1:
            return
        image[y1:y2 + 1, x1:x2 + 1] = colour
        if outline:
            image[y1, x1:x2 + 1] = image[y2, x1:x2 + 1] = outline
            image[y1:y2 + 1, x1] = image[y1:y2 + 1, x2] = outline

    # Cells, then wiring
    for name, (master, (x, y), orient) in start.components.items():
        if master not in sizes or master.startswith("sg13g2_fill"):
            continue
        width, tall = sizes[master] if orient in ("N", "S", "FN", "FS") else sizes[master][::-1]
        if x > right or x + width < left or y > upper or y + tall < lower:
            continue
        paint((x, y, x + width, y + tall), GATE if name in gates else CELL, OUTLINE)
    for kind in (KEPT, REMOVED, ADDED):
        for fate, shape in drawn:
            if fate == kind:
                for box in rectangles(shape):
                    paint(box, kind)

    # Legend and a 10 um scale bar
    row = height + 8 * FONT_SCALE
    bar = int(10000 * scale)
    image[row:row + 4, 8:8 + bar] = TEXT
    draw_text(image, 8 + bar + 8, row - 2 * FONT_SCALE, "10 um", TEXT)
    place = 8 + bar + 40 + text_width("10 um")
    for colour, label in ((REMOVED, "removed"), (ADDED, "added"), (KEPT, "same"), (GATE, "swapped")):
        image[row - 2:row + 10, place:place + 20] = colour
        draw_text(image, place + 26, row - 2 * FONT_SCALE, label, TEXT)
        place += 26 + text_width(label) + 24
    write_png(out_png, image, PALETTE)
    print(f"metal_picture: window {left / 1000:.1f} {lower / 1000:.1f} {right / 1000:.1f} {upper / 1000:.1f} um")


if __name__ == "__main__":
    main()
