#!/usr/bin/env python3
# ==============================================================================
# metal_wires.py  Wire edits of the metal-only stage
# ==============================================================================
"""prepare: move the planned pins on a copy of the start DEF and cut the
access wiring of every pin that a net leaves. splice: add the wiring that
the router made for the new connections, check every changed net, and
write the table of shapes added and removed on each layer."""

import re
import sys
from collections import defaultdict

REMOVABLE = {"Metal1", "Via1", "Metal2", "Via2", "Metal3"}
ROUTED_LAYERS = {"Metal1", "Via1", "Metal2", "Via2", "Metal3"}
VIA_LAYERS = {"Via1": ("Metal1", "Metal2"), "Via2": ("Metal2", "Metal3"),
              "Via3": ("Metal3", "Metal4"), "Via4": ("Metal4", "Metal5"),
              "TopVia1": ("Metal5", "TopMetal1"), "TopVia2": ("TopMetal1", "TopMetal2")}


def fail(message):
    print(f"metal: FAIL {message}")
    sys.exit(1)


# ==============================================================================
# Cell views
# ==============================================================================
def read_lef_pins(path):
    """Rectangles of every pin, the size of every cell and its outputs."""
    pins, sizes = defaultdict(dict), {}
    outputs = set()
    macro = pin = layer = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif words[0] == "SIZE" and macro:
            sizes[macro] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
        elif words[0] == "PIN" and macro:
            pin = words[1]
        elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
            outputs.add((macro, pin))
        elif words[0] == "LAYER" and pin:
            layer = words[1]
        elif words[0] == "RECT" and pin and layer:
            box = [round(float(value) * 1000) for value in words[1:5]]
            pins[macro].setdefault(pin, []).append((layer, box))
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = layer = None
    return pins, sizes, outputs


def read_tech_vias(path):
    """Rectangles of each fixed via of the technology view, by layer."""
    vias, name, layer = {}, None, None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0].upper() == "VIA" and not line.startswith(" "):
            name = words[1]
            vias[name] = defaultdict(list)
        elif name and words and words[0] == "LAYER":
            layer = words[1]
        elif name and words and words[0] == "RECT" and layer:
            vias[name][layer].append(tuple(round(float(value) * 1000) for value in words[1:5]))
        elif name and words and words[0] == "END" and len(words) > 1 and words[1] == name:
            name = layer = None
    return vias


def read_layer_rules(path):
    """Default width and least spacing of each layer of the technology view."""
    widths, spacings, layer, table = {}, {}, None, False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            layer, table = words[1], False
        elif words[0] == "END" and layer and len(words) > 1 and words[1] == layer:
            layer = None
        elif layer and words[0] == "WIDTH" and len(words) == 3 and words[2] == ";":
            widths[layer] = round(float(words[1]) * 1000)
        elif layer and words[0] == "SPACING" and len(words) == 3 and layer not in spacings:
            spacings[layer] = round(float(words[1]) * 1000)
        elif layer and words[0] == "SPACINGTABLE":
            table = True
        elif layer and table and words[0] == "WIDTH" and layer not in spacings:
            spacings[layer] = round(float(words[2]) * 1000)
    return widths, spacings


def shape_rects(statement, shape, tech_vias, widths):
    """Drawn rectangles of one routing statement, by layer."""
    if shape["kind"] == "via":
        x, y = shape["point"]
        name = statement.split()[-1]
        if name not in tech_vias:
            fail(f"via {name} is not in the technology view")
        return [(layer, (x + r[0], y + r[1], x + r[2], y + r[3]))
                for layer, rects in tech_vias[name].items() for r in rects]
    if shape["kind"] == "patch":
        return [(shape["layers"][0], shape["box"])]
    (x1, y1), (x2, y2) = shape["ends"]
    half = widths[shape["layers"][0]] // 2
    return [(shape["layers"][0], (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))]


def merge_vias(old, new, tech_vias):
    """New vias whose cut overlaps a kept cut of the same net give way to the
    kept via. A patch on the top layer covers both enclosures, so that the
    new wire still lands on the kept via."""
    kept_cuts = []
    for statement, shape in old:
        if shape["kind"] == "via":
            name = statement.split()[-1]
            x, y = shape["point"]
            kept_cuts.append((shape, name, x, y))
    statements, patches = [], []
    for statement, shape in new:
        if shape["kind"] != "via":
            statements.append(statement)
            continue
        name = statement.split()[-1]
        x, y = shape["point"]
        cut = shape["cut"]
        overlap = None
        for kept, kept_name, kept_x, kept_y in kept_cuts:
            if kept["cut"] != cut:
                continue
            a = [(x + r[0], y + r[1], x + r[2], y + r[3]) for r in tech_vias[name][cut]][0]
            b = [(kept_x + r[0], kept_y + r[1], kept_x + r[2], kept_y + r[3]) for r in tech_vias[kept_name][cut]][0]
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                overlap = (kept_name, kept_x, kept_y)
        if overlap is None:
            statements.append(statement)
            continue
        kept_name, kept_x, kept_y = overlap
        top = shape["layers"][1]
        boxes = [(x + r[0], y + r[1], x + r[2], y + r[3]) for r in tech_vias[name][top]]
        boxes += [(kept_x + r[0], kept_y + r[1], kept_x + r[2], kept_y + r[3]) for r in tech_vias[kept_name][top]]
        box = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
        patches.append(f"{top} ( {kept_x} {kept_y} ) RECT ( {box[0] - kept_x} {box[1] - kept_y} "
                       f"{box[2] - kept_x} {box[3] - kept_y} )")
        print(f"metal: via {name} at {x} {y} gives way to the kept {kept_name} at {kept_x} {kept_y}")
    return statements + patches


def bridges(old, new, tech_vias, widths, spacings):
    """Patches that join new wiring to kept wiring of the same net where the
    two come closer than the layer's spacing without touching. The router
    did not see the kept access of a branch's start pin."""
    kept = [r for statement, shape in old for r in shape_rects(statement, shape, tech_vias, widths)]
    added = [r for statement, shape in new for r in shape_rects(statement, shape, tech_vias, widths)]
    patches = []
    for layer, a in added:
        for other_layer, b in kept:
            if other_layer != layer:
                continue
            gap_x = max(a[0], b[0]) - min(a[2], b[2])
            gap_y = max(a[1], b[1]) - min(a[3], b[3])
            if gap_x <= 0 and gap_y <= 0:
                continue
            if max(gap_x, 0) ** 2 + max(gap_y, 0) ** 2 >= spacings[layer] ** 2:
                continue
            if layer.startswith("Via") or (gap_x > 0 and gap_y > 0):
                fail(f"new wiring comes {max(gap_x, gap_y)} nm from kept wiring of its net on {layer} at {a}")
            # The patch reaches into both shapes, to their centre lines
            centre_a = ((a[0] + a[2]) // 2, (a[1] + a[3]) // 2)
            centre_b = ((b[0] + b[2]) // 2, (b[1] + b[3]) // 2)
            if gap_y > 0:
                box = (max(a[0], b[0]), min(centre_a[1], centre_b[1]), min(a[2], b[2]), max(centre_a[1], centre_b[1]))
            else:
                box = (min(centre_a[0], centre_b[0]), max(a[1], b[1]), max(centre_a[0], centre_b[0]), min(a[3], b[3]))
            across = box[2] - box[0] if gap_y > 0 else box[3] - box[1]
            if across < widths[layer]:
                fail(f"gap on {layer} at {box} is narrower than a wire")
            x, y = (box[0] + box[2]) // 2, (box[1] + box[3]) // 2
            patches.append(f"{layer} ( {x} {y} ) RECT ( {box[0] - x} {box[1] - y} {box[2] - x} {box[3] - y} )")
    return sorted(set(patches))


def place_box(box, origin, orient, size):
    x, y = origin
    width, height = size
    x1, y1, x2, y2 = box
    if orient == "N":
        points = [(x + x1, y + y1), (x + x2, y + y2)]
    elif orient == "S":
        points = [(x + width - x1, y + height - y1), (x + width - x2, y + height - y2)]
    elif orient == "FN":
        points = [(x + width - x1, y + y1), (x + width - x2, y + y2)]
    elif orient == "FS":
        points = [(x + x1, y + height - y1), (x + x2, y + height - y2)]
    else:
        fail(f"orientation {orient} is not handled")
    (ax, ay), (bx, by) = points
    return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


# ==============================================================================
# DEF text
# ==============================================================================
class Def:
    def __init__(self, path):
        self.lines = open(path).read().split("\n")
        self.components = {}
        self.nets = {}
        self.vias = {}
        section = None
        index = 0
        while index < len(self.lines):
            line = self.lines[index]
            if re.match(r"^(COMPONENTS|NETS|VIAS|SPECIALNETS|PINS) ", line):
                section = line.split()[0]
            elif line.startswith("END "):
                if line.split()[1] == "VIAS":
                    self.vias_end = index
                section = None
            elif section == "COMPONENTS" and line.startswith("    - "):
                match = re.match(r"^    - (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if match:
                    name, master, x, y, orient = match.groups()
                    self.components[name] = (master, (int(x), int(y)), orient)
            elif section == "VIAS" and line.startswith("    - "):
                match = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", line)
                if not match:
                    fail(f"via definition not read: {line}")
                self.vias[line.split()[1]] = (match.group(1), match.group(3))
            elif section == "NETS" and line.startswith("    - "):
                start = index
                while not self.lines[index].rstrip().endswith(";"):
                    index += 1
                self.nets[line.split()[1]] = (start, index)
            index += 1

    def block(self, net):
        if net not in self.nets:
            fail(f"net {net} is not in the DEF")
        start, end = self.nets[net]
        return self.lines[start:end + 1]


def parse_block(lines, vias):
    """Connections, attributes and one shape per routing statement."""
    text = "\n".join(lines)
    head, _, routing = text.partition("+ ROUTED")
    connections = re.findall(r"\( (\S+) (\S+) \)", head.split("+", 1)[0])
    attributes = ["+" + part.rstrip() for part in head.split("+")[1:]]
    attributes = [part.rstrip(";").rstrip() for part in attributes]
    statements = []
    if routing:
        routing = routing.rstrip().rstrip(";")
        for raw in re.split(r"\n\s+NEW ", " " + routing):
            statement = raw.strip()
            if statement:
                statements.append(statement)
    shapes = [parse_statement(statement, vias) for statement in statements]
    return connections, attributes, statements, shapes


def via_layers(name, vias):
    if name in vias:
        return vias[name]
    for cut, layers in VIA_LAYERS.items():
        if name.startswith(cut + "_"):
            return layers
    fail(f"via {name} has no known layers")


def parse_statement(statement, vias):
    words = statement.replace("(", " ( ").replace(")", " ) ").split()
    layer = words.pop(0)
    if words and words[0] == "TAPER":
        words.pop(0)
    points, via, patch = [], None, None
    while words:
        word = words.pop(0)
        if word == "(":
            values = []
            while words[0] != ")":
                values.append(words.pop(0))
            words.pop(0)
            if len(values) != 2:
                fail(f"point with extension not handled: {statement}")
            last = points[-1] if points else (None, None)
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            points.append((x, y))
        elif word == "RECT":
            words.pop(0)
            patch = tuple(int(words.pop(0)) for _ in range(4))
            words.pop(0)
        elif word.startswith(("Via", "via", "TopVia")):
            via = word
        else:
            fail(f"routing statement not read: {statement}")
    if via and len(points) == 1 and patch is None:
        bottom, top = via_layers(via, vias)
        cut = next((name for name, pair in VIA_LAYERS.items() if pair == (bottom, top)), None)
        return {"kind": "via", "cut": cut, "layers": (bottom, top), "point": points[0]}
    if patch and len(points) == 1 and via is None:
        x, y = points[0]
        box = (x + patch[0], y + patch[1], x + patch[2], y + patch[3])
        return {"kind": "patch", "cut": None, "layers": (layer,), "point": points[0], "box": box}
    if len(points) == 2 and via is None and patch is None:
        return {"kind": "segment", "cut": None, "layers": (layer,), "ends": tuple(points)}
    fail(f"routing statement holds more than one shape: {statement}")


def mask(shape):
    return shape["cut"] or shape["layers"][0]


# ==============================================================================
# Connectivity
# ==============================================================================
def boxes_on(shape, layer):
    """Rectangles that stand for a shape on one layer, zero-width for wires
    and points, so that touching is exact on the routing grid."""
    if layer not in shape["layers"]:
        return []
    if shape["kind"] == "via":
        x, y = shape["point"]
        return [(x, y, x, y)]
    if shape["kind"] == "patch":
        x, y = shape["point"]
        return [shape["box"], (x, y, x, y)]
    (x1, y1), (x2, y2) = shape["ends"]
    return [(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))]


def overlap(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def touch(first, second):
    for layer in first["layers"]:
        for a in boxes_on(first, layer):
            for b in boxes_on(second, layer):
                if overlap(a, b):
                    return True
    return False


def touches_pin(shape, pin_boxes):
    return any(overlap(a, box) for layer, box in pin_boxes for a in boxes_on(shape, layer))


class Layout:
    def __init__(self, def_file, lef_file):
        self.design = Def(def_file)
        self.pins, self.sizes, self.outputs = read_lef_pins(lef_file)

    def pin_boxes(self, instance, pin):
        if instance == "PIN":
            fail(f"port {pin} is on a changed net, which the stage does not handle")
        if instance not in self.design.components:
            fail(f"instance {instance} is not placed in the DEF")
        master, origin, orient = self.design.components[instance]
        if master not in self.pins or pin not in self.pins[master]:
            fail(f"pin {instance}/{pin} of {master} has no view")
        return [(layer, place_box(box, origin, orient, self.sizes[master]))
                for layer, box in self.pins[master][pin]]


def neighbours(shapes):
    links = defaultdict(set)
    for i in range(len(shapes)):
        for j in range(i + 1, len(shapes)):
            if touch(shapes[i], shapes[j]):
                links[i].add(j)
                links[j].add(i)
    return links


def components(shapes, kept, terminals, layout, links=None):
    """Groups of kept shapes and terminal pins joined by touching metal."""
    links = links or neighbours(shapes)
    pin_of = {}
    for terminal in terminals:
        boxes = layout.pin_boxes(*terminal)
        pin_of[terminal] = {i for i in kept if touches_pin(shapes[i], boxes)}
    nodes = [("shape", i) for i in kept] + [("pin", t) for t in terminals]
    parent = {node: node for node in nodes}

    def root(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for i in kept:
        for j in links[i]:
            if j in kept:
                parent[root(("shape", i))] = root(("shape", j))
    for terminal, touching in pin_of.items():
        for i in touching:
            parent[root(("pin", terminal))] = root(("shape", i))
    groups = defaultdict(list)
    for node in nodes:
        groups[root(node)].append(node)
    return list(groups.values())


def gap(a, b):
    """Distance between two rectangles, 0 where they touch or overlap."""
    dx = max(a[0] - b[2], b[0] - a[2], 0)
    dy = max(a[1] - b[3], b[1] - a[3], 0)
    return (dx * dx + dy * dy) ** 0.5


def via1_room(pin_boxes, metal2, tech_vias, spacings, step=5):
    """Whether a Via1 fits on the pin with its Metal2 clear of the given
    Metal2 rectangles."""
    for _, box in pin_boxes:
        for name in ("Via1_XY", "Via1_YX", "Via1_XX", "Via1_YY"):
            lower = tech_vias[name]["Metal1"][0]
            upper = tech_vias[name]["Metal2"][0]
            for x in range(box[0] - lower[0], box[2] - lower[2] + 1, step):
                for y in range(box[1] - lower[1], box[3] - lower[3] + 1, step):
                    enclosure = (x + upper[0], y + upper[1], x + upper[2], y + upper[3])
                    if all(gap(enclosure, rect) >= spacings["Metal2"] for rect in metal2):
                        return True
    return False


def check_connected(net, shapes, kept, terminals, layout):
    groups = components(shapes, kept, terminals, layout)
    if len(groups) != 1:
        sizes = [sum(1 for kind, _ in group if kind == "pin") for group in groups]
        fail(f"net {net} falls into {len(groups)} parts (pins in each: {sizes})")


# ==============================================================================
# Edits
# ==============================================================================
def distance(layout, first, second):
    a = layout.pin_boxes(*first)[0][1]
    b = layout.pin_boxes(*second)[0][1]
    return abs(a[0] + a[2] - b[0] - b[2]) / 2 + abs(a[1] + a[3] - b[1] - b[3]) / 2


def rank(layout, terminal):
    master = layout.design.components[terminal[0]][0]
    if (master, terminal[1]) in layout.outputs:
        return 0
    return 1 if "dfr" in master else 2


def read_edits(path):
    edits = []
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        instance, pin, master, before, after, driver = line.split()
        edits.append({"instance": instance, "pin": pin, "master": master,
                      "before": before, "after": after, "driver": tuple(driver.rsplit("/", 1))})
    return edits


def format_block(net, connections, attributes, statements):
    line = f"    - {net} " + " ".join(f"( {instance} {pin} )" for instance, pin in connections)
    if attributes:
        line += " " + " ".join(attributes)
    lines = [line]
    for number, statement in enumerate(statements):
        lines.append(("      + ROUTED " if number == 0 else "      NEW ") + statement)
    lines[-1] += " ;"
    return lines


def prepare(start_def, lef_file, tech_lef, edits_file, out_def, tasks_file):
    layout = Layout(start_def, lef_file)
    tech_vias = read_tech_vias(tech_lef)
    widths, spacings = read_layer_rules(tech_lef)
    design = layout.design
    edits = read_edits(edits_file)

    # Planned pins, checked against the layout
    nets = {}
    for edit in edits:
        instance, pin = edit["instance"], edit["pin"]
        if instance not in design.components:
            fail(f"instance {instance} is not in the start layout")
        master = design.components[instance][0]
        if master != edit["master"]:
            fail(f"{instance} is {master}, the plan has {edit['master']}")
        for name in (edit["before"], edit["after"]):
            if name not in nets:
                nets[name] = parse_block(design.block(name), design.vias)
        if (instance, pin) not in nets[edit["before"]][0]:
            fail(f"{instance}/{pin} is not on {edit['before']} in the start layout")

        # Synthesis names recur under other prefixes, so each net that a
        # pin joins is known by its driver too
        drivers = [c for c in nets[edit["after"]][0]
                   if c[0] in design.components and (design.components[c[0]][0], c[1]) in layout.outputs]
        if drivers != [edit["driver"]]:
            fail(f"{edit['after']} is driven by {drivers}, the plan has {edit['driver'][0]}/{edit['driver'][1]}")

    # A net wired on the changed masks alone is routed again as a whole.
    # A net that reaches higher keeps its wiring, loses the access of each
    # pin that it leaves, and gains a branch to each pin that it joins.
    blocks, tasks, removed = {}, [], defaultdict(int)
    for name, (connections, attributes, statements, shapes) in nets.items():
        leaving = [(e["instance"], e["pin"]) for e in edits if e["before"] == name]
        joining = [(e["instance"], e["pin"]) for e in edits if e["after"] == name]
        terminals = [c for c in connections if c not in leaving]
        whole = all(mask(shape) in ROUTED_LAYERS for shape in shapes)
        kept = set() if whole else set(range(len(shapes)))
        rejoin = []
        if not whole:
            links = neighbours(shapes)
            for left in leaving:
                live = [t for t in terminals if t not in rejoin]
                terminal_boxes = [layout.pin_boxes(*t) for t in live]
                left_boxes = layout.pin_boxes(*left)
                queue = [i for i in sorted(kept) if touches_pin(shapes[i], left_boxes)]
                while queue:
                    i = queue.pop(0)
                    if i not in kept or mask(shapes[i]) not in REMOVABLE or shapes[i]["kind"] == "patch":
                        continue
                    if any(touches_pin(shapes[i], boxes) for boxes in terminal_boxes):
                        continue

                    # The landing of a held via stays
                    if any(mask(shapes[j]) not in REMOVABLE and shapes[j]["kind"] == "via"
                           for j in links[i] & kept):
                        continue

                    trial = kept - {i}
                    groups = components(shapes, trial, live, layout, links)
                    main = [g for g in groups if any(kind == "pin" for kind, _ in g)]
                    if len(main) != 1:
                        continue
                    floating = {j for g in groups if g is not main[0] for kind, j in g if kind == "shape"}
                    if any(mask(shapes[j]) not in REMOVABLE for j in floating):
                        continue
                    kept = trial - floating
                    queue.extend(sorted(links[i] | floating))
                    for j in floating:
                        queue.extend(sorted(links[j]))

                still = [i for i in kept if touches_pin(shapes[i], left_boxes)]
                if still:
                    fail(f"net {name} keeps {len(still)} shapes on {left[0]}/{left[1]}")

                # Wiring kept for another pin can still cross the left pin on
                # Metal2, where the joining net needs its Via1. That wiring
                # goes, with all below the held vias on the far side of it,
                # and each pin there is joined again by a branch.
                near = {i: [rect for layer, rect in shape_rects(statements[i], shapes[i], tech_vias, widths)
                            if layer == "Metal2" and any(gap(rect, box) < spacings["Metal2"] for _, box in left_boxes)]
                        for i in kept}
                near = {i: rects for i, rects in near.items() if rects}
                crossing = set()
                if not via1_room(left_boxes, [r for rects in near.values() for r in rects], tech_vias, spacings):
                    crossing = {i for i in near if shapes[i]["kind"] != "patch"}
                if crossing:
                    trial = kept - crossing
                    groups = components(shapes, trial, live, layout, links)
                    held = [g for g in groups if any(kind == "shape" and mask(shapes[j]) not in REMOVABLE
                                                     for kind, j in g)]
                    if len(held) != 1:
                        fail(f"net {name} parts in {len(held)} pieces of held wiring at {left[0]}/{left[1]}")
                    for group in groups:
                        if group is held[0]:
                            continue
                        trial -= {j for kind, j in group if kind == "shape"}
                        pins = [t for kind, t in group if kind == "pin"]
                        rejoin += pins
                        for pin in pins:
                            print(f"metal: net {name} crosses {left[0]}/{left[1]} on Metal2, "
                                  f"{pin[0]}/{pin[1]} joined again")
                    kept = trial

                # A patch goes with the last wire or via that it touches,
                # and stays where it fills a notch or an area of kept wiring.
                # One that abuts removed wiring without overlapping kept
                # wiring filled the corner between the two, so it goes too.
                for i in sorted(kept):
                    if shapes[i]["kind"] == "patch" and not any(
                            shapes[j]["kind"] != "patch" for j in links[i] & kept):
                        kept.discard(i)
                drawn = {i: shape_rects(statements[i], shapes[i], tech_vias, widths) for i in range(len(shapes))}
                for i in sorted(kept):
                    if shapes[i]["kind"] != "patch":
                        continue
                    layer, box = drawn[i][0]
                    inside = any(other == layer and box[0] < rect[2] and rect[0] < box[2]
                                 and box[1] < rect[3] and rect[1] < box[3]
                                 for j in kept if j != i and shapes[j]["kind"] != "patch"
                                 for other, rect in drawn[j])
                    beside = any(other == layer and overlap(box, rect)
                                 for j in set(range(len(shapes))) - kept for other, rect in drawn[j])
                    if beside and not inside:
                        kept.discard(i)
            check_connected(name, shapes, kept, [t for t in terminals if t not in rejoin], layout)
        for i in set(range(len(shapes))) - kept:
            removed[mask(shapes[i])] += 1

        # A removed via leaves its Metal3 enclosure where a kept Metal3
        # shape ends on it, so that shape keeps its area
        landings = []
        for i in sorted(set(range(len(shapes))) - kept):
            shape = shapes[i]
            if shape["kind"] != "via" or shape["layers"][1] in ("Metal1", "Metal2"):
                continue
            if not any(touch(shape, shapes[j]) and shape["layers"][1] in shapes[j]["layers"] for j in kept):
                continue
            name_of_via = statements[i].split()[-1]
            rects = tech_vias.get(name_of_via, {}).get(shape["layers"][1])
            if not rects or len(rects) != 1:
                fail(f"via {name_of_via} has no single {shape['layers'][1]} enclosure in the technology view")
            x, y = shape["point"]
            landings.append(f"{shape['layers'][1]} ( {x} {y} ) RECT ( {' '.join(str(v) for v in rects[0])} )")

        # A branch starts at the nearest pin that its net reaches through a
        # Via1 on the pin itself, where the router can reach it again
        if whole:
            tasks.append((name, "whole", joining[0] if joining else None, None))
        starts = []
        for pin in (joining + rejoin) if not whole else []:
            reached = [t for t in terminals
                       if t not in rejoin and t not in starts
                       and any(shapes[i]["cut"] == "Via1" and touches_pin(shapes[i], layout.pin_boxes(*t))
                               for i in kept)]
            if not reached:
                fail(f"net {name} reaches none of its pins through a Via1 on the pin")
            starts.append(min(reached, key=lambda t: distance(layout, pin, t)))
            tasks.append((name, "branch", pin, starts[-1]))
        blocks[name] = format_block(name, terminals + joining, attributes,
                                    [statements[i] for i in sorted(kept)] + landings)

    # Patched copy of the start DEF
    lines = list(design.lines)
    for name in sorted(blocks, key=lambda n: -design.nets[n][0]):
        start, end = design.nets[name]
        lines[start:end + 1] = blocks[name]
    open(out_def, "w").write("\n".join(lines))

    with open(tasks_file, "w") as handle:
        for number, (net, mode, pin, other) in enumerate(tasks):
            if mode == "whole":
                handle.write(f"{{{net} whole}}\n")
                print(f"metal: connection {number} net {net} routed again as a whole")
            else:
                handle.write(f"{{{net} branch {pin[0]} {pin[1]} {other[0]} {other[1]}}}\n")
                print(f"metal: connection {number} net {net} branch {pin[0]}/{pin[1]} to {other[0]}/{other[1]}")
    for layer in sorted(removed):
        print(f"metal: removed {layer} {removed[layer]}")


# ==============================================================================
# Splice
# ==============================================================================
def read_violations(path):
    """Violations that the router left, with the nets of each."""
    violations, current = [], None
    for line in open(path):
        if line.startswith("violation type:"):
            current = {"type": line.split(":", 1)[1].strip(), "nets": [], "box": ""}
            violations.append(current)
        elif line.strip().startswith("srcs:") and current:
            current["nets"] = [word.split(":", 1)[1] for word in line.split()[1:] if word.startswith("net:")]
        elif line.strip().startswith("bbox") and current:
            current["box"] = line.split("=", 1)[1].strip()
        elif line.strip() and current is None:
            fail(f"router report line not read: {line.strip()}")
    return violations


def splice(patched_def, routed_def, lef_file, tech_lef, tasks_file, start_def, out_def, table_file, drc_file):
    layout = Layout(patched_def, lef_file)
    tech_vias = read_tech_vias(tech_lef)
    widths, spacings = read_layer_rules(tech_lef)
    design = layout.design
    routed = Def(routed_def)
    tasks = [line.strip().strip("{}").split() for line in open(tasks_file) if line.strip()]

    # The router's own check: the new wiring must be clean. Violations among
    # held wires alone are left to the sign-off checks, which read the
    # spliced layout with the held wires of their own nets joined.
    routed_names = {task[0] if task[1] == "whole" else f"metal_route_{number}"
                    for number, task in enumerate(tasks)}
    for violation in read_violations(drc_file):
        if set(violation["nets"]) & routed_names or not violation["nets"]:
            fail(f"router left {violation['type']} on {' '.join(violation['nets'])} at {violation['box']}")
        print(f"metal: held wiring only, {violation['type']} on {' '.join(violation['nets'])} at {violation['box']}")

    added = defaultdict(list)
    for number, task in enumerate(tasks):
        net, mode = task[:2]
        source = net if mode == "whole" else f"metal_route_{number}"
        _, _, statements, shapes = parse_block(routed.block(source), routed.vias)
        if not statements:
            fail(f"the router left {source} without wiring")
        for shape in shapes:
            if mask(shape) not in ROUTED_LAYERS:
                fail(f"new wiring of {net} uses {mask(shape)}")
        added[net].extend(statements)

    # New via definitions that the router made
    used = {word for statements in added.values() for s in statements for word in s.split()
            if word.startswith(("via", "Via"))}
    missing = sorted(name for name in used if name in routed.vias and name not in design.vias)
    if missing:
        fail(f"the router made via definitions that the stage does not carry over: {missing}")

    lines = list(design.lines)
    for net in sorted(added, key=lambda n: -design.nets[n][0]):
        connections, attributes, statements, shapes = parse_block(design.block(net), design.vias)

        # The router redraws the kept access of a branch's start pin
        repeated = [statement for statement in added[net] if statement in statements]
        if repeated:
            print(f"metal: {len(repeated)} routing statements of {net} repeat kept ones and are dropped")
        added[net] = [statement for statement in added[net] if statement not in statements]
        _, _, _, new_shapes = parse_block(format_block(net, connections, attributes, added[net]), design.vias)
        added[net] = merge_vias(list(zip(statements, shapes)), list(zip(added[net], new_shapes)), tech_vias)
        _, _, _, new_shapes = parse_block(format_block(net, connections, attributes, added[net]), design.vias)
        joins = bridges(list(zip(statements, shapes)), list(zip(added[net], new_shapes)),
                        tech_vias, widths, spacings)
        for patch in joins:
            print(f"metal: bridge on {net}: {patch}")
        statements = statements + added[net] + joins
        _, _, _, shapes = parse_block(format_block(net, connections, attributes, statements), design.vias)
        check_connected(net, shapes, set(range(len(shapes))), connections, layout)
        start, end = design.nets[net]
        lines[start:end + 1] = format_block(net, connections, attributes, statements)
    open(out_def, "w").write("\n".join(lines))

    # Shapes added and removed on each mask, against the start
    start = Def(start_def)
    final = Def(out_def)
    table = defaultdict(lambda: [0, 0])
    changed = []
    if start.components != final.components:
        fail("components differ from the start")
    if set(start.nets) != set(final.nets):
        fail("the nets differ from the start")
    for net in sorted(start.nets):
        if start.block(net) == final.block(net):
            continue
        before = parse_block(start.block(net), start.vias)
        after = parse_block(final.block(net), final.vias)
        if before[:3] == after[:3]:
            continue
        changed.append(net)
        old, new = before[2], after[2]
        for statement, shape in zip(before[2], before[3]):
            if statement not in new:
                table[mask(shape)][1] += 1
        for statement, shape in zip(after[2], after[3]):
            if statement not in old:
                table[mask(shape)][0] += 1
    order = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
             "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
    with open(table_file, "w") as handle:
        handle.write(f"{'mask':10} {'added':>6} {'removed':>8}\n")
        for layer in order:
            handle.write(f"{layer:10} {table[layer][0]:6d} {table[layer][1]:8d}\n")
    for layer in order:
        if layer in table:
            print(f"metal: mask {layer} added {table[layer][0]} removed {table[layer][1]}")
    print(f"metal: nets rerouted {len(changed)}: {' '.join(changed)}")
    frozen = [layer for layer in order if layer not in ROUTED_LAYERS and any(table[layer])]
    if frozen:
        fail(f"masks outside the change: {frozen}")


if __name__ == "__main__":
    if sys.argv[1] == "prepare":
        prepare(*sys.argv[2:8])
    elif sys.argv[1] == "splice":
        splice(*sys.argv[2:11])
    else:
        fail(f"unknown step {sys.argv[1]}")
