#!/usr/bin/env python3
# ==============================================================================
# check_gds.py  GDS view against the LEF outline
# ==============================================================================
"""Usage: check_gds.py VIEWS_DIR"""

import re
import sys

import klayout.db as kdb

misses = 0


def result(ok, item, text):
    global misses
    print(f"{'pass' if ok else 'FAIL':5} {item:24} {text}")
    misses += 0 if ok else 1


views = sys.argv[1]
try:
    with open(f"{views}/sirtaki_rpn.lef") as lef:
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", lef.read(), re.M)
    layout = kdb.Layout()
    layout.read(f"{views}/sirtaki_rpn.gds")
except (OSError, RuntimeError) as error:
    result(False, "gds_read", str(error))
    sys.exit(1)
result(size is not None, "gds_outline_source", "SIZE of the LEF view" if size else "no SIZE in the LEF view")

# One top cell, named as the LEF macro and the netlist module
tops = [cell.name for cell in layout.top_cells()]
result(tops == ["sirtaki_rpn"], "gds_top", f"top cells {' '.join(tops)}")

# Its extent is the outline, from the origin
if tops and size:
    box = layout.top_cell().dbbox()
    outline = kdb.DBox(0, 0, float(size.group(1)), float(size.group(2)))
    result(box == outline, "gds_extent", f"{box} against the outline {outline}")

# A placed cell without shapes is a layout that the merge did not find
if tops:
    placed = [layout.cell(index) for index in layout.top_cell().each_child_cell()]
    empty = [cell.name for cell in placed if cell.is_empty()]
    names = " ".join(empty[:5])
    result(placed and not empty, "gds_cells", f"{len(placed)} placed cell layouts, {len(empty)} empty {names}".rstrip())

sys.exit(1 if misses else 0)
