#!/usr/bin/env python3
# ==============================================================================
# check_gds.py  GDS view against the LEF outline and pins
# ==============================================================================
"""Usage: check_gds.py VIEWS_DIR [CELL] [--pins]"""

import os
import re
import sys

import klayout.db as kdb

misses = 0


def result(ok, item, text):
    global misses
    print(f"{'pass' if ok else 'FAIL':5} {item:24} {text}")
    misses += 0 if ok else 1


arguments = [argument for argument in sys.argv[1:] if argument != "--pins"]
views = arguments[0]
cell = arguments[1] if len(arguments) > 1 else "sirtaki_rpn"
check_pins = "--pins" in sys.argv[1:]
try:
    with open(f"{views}/{cell}.lef") as lef:
        lef_text = lef.read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", lef_text, re.M)
    layout = kdb.Layout()
    layout.read(f"{views}/{cell}.gds")
except (OSError, RuntimeError) as error:
    result(False, "gds_read", str(error))
    sys.exit(1)
result(size is not None, "gds_outline_source", "SIZE of the LEF view" if size else "no SIZE in the LEF view")

# One top cell, named as the LEF macro and the netlist module
tops = [cell.name for cell in layout.top_cells()]
result(tops == [cell], "gds_top", f"top cells {' '.join(tops)}")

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

# ==============================================================================
# Pins
# ==============================================================================
# Every pin shape of the LEF view must be covered by the GDS pin shapes of
# its layer, and every pin must carry a label of its name on a layer of its
# own, on one of its shapes. The layers are those of the platform's map of
# DEF to GDS.
if check_pins and tops:
    map_file = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "ihp-sg13g2", "sg13g2.map")
    shape_layers, label_layers = {}, {}
    try:
        with open(map_file) as table:
            for line in table:
                fields = line.split()
                if len(fields) != 4 or fields[0].startswith("#"):
                    continue
                if fields[1] == "PIN,LEFPIN":
                    shape_layers[fields[0]] = (int(fields[2]), int(fields[3]))
                elif fields[0] == "NAME" and fields[1].endswith("/PIN"):
                    label_layers[fields[1][:-4]] = (int(fields[2]), int(fields[3]))
    except OSError as error:
        result(False, "gds_pin_layers", str(error))
        sys.exit(1)
    result(bool(shape_layers) and set(shape_layers) == set(label_layers), "gds_pin_layers",
           f"{len(shape_layers)} pin and {len(label_layers)} label layers in {map_file}")

    lef_pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", lef_text, re.M | re.S):
        layer = None
        shapes = lef_pins.setdefault(name, [])
        for keyword, value in re.findall(r"^\s*(LAYER|RECT)\s+([^;]*);", body, re.M):
            if keyword == "LAYER":
                layer = value.split()[0]
            else:
                shapes.append((layer, kdb.DBox(*(float(number) for number in value.split()))))
    result(bool(lef_pins) and all(lef_pins.values()), "gds_lef_pins",
           f"{len(lef_pins)} pins in {cell}.lef, {sum(1 for shapes in lef_pins.values() if not shapes)} without a shape")

    top = layout.top_cell()

    def layer_region(layers, name):
        if name not in layers:
            return kdb.Region()
        index = layout.find_layer(*layers[name])
        return kdb.Region() if index is None else kdb.Region(top.shapes(index))

    pin_regions = {name: layer_region(shape_layers, name) for name in shape_layers}
    labels = {}
    for name, numbers in label_layers.items():
        index = layout.find_layer(*numbers)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            if shape.is_text():
                labels.setdefault(shape.text.string, []).append((name, shape.text.trans.disp.to_p()))

    uncovered, unlabelled = [], []
    for name, shapes in sorted(lef_pins.items()):
        for layer, box in shapes:
            region = pin_regions.get(layer, kdb.Region())
            if not (kdb.Region(box.to_itype(layout.dbu)) - region).is_empty():
                uncovered.append(f"{name} {layer} {box}")
        on_shape = [layer for layer, point in labels.get(name, [])
                    if any(shape_layer == layer and box.to_itype(layout.dbu).contains(point)
                           for shape_layer, box in shapes)]
        if not on_shape:
            unlabelled.append(name)
    strangers = sorted(set(labels) - set(lef_pins))
    result(not uncovered, "gds_pin_shapes",
           f"{sum(len(shapes) for shapes in lef_pins.values())} view pin shapes, {len(uncovered)} "
           f"not covered in the GDS {'; '.join(uncovered[:3])}".rstrip())
    missing = f" ({' '.join(unlabelled[:5])})" if unlabelled else ""
    result(not unlabelled and not strangers, "gds_pin_labels",
           f"{len(lef_pins) - len(unlabelled)} of {len(lef_pins)} pins labelled on their own shapes{missing}, "
           f"{len(strangers)} labels of no pin {' '.join(strangers[:5])}".rstrip())

sys.exit(1 if misses else 0)
