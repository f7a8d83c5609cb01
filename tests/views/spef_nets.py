#!/usr/bin/env python3
# ==============================================================================
# spef_nets.py  Corner SPEF view against the layout's extraction
# ==============================================================================
# Usage: spef_nets.py ITEM VIEW_SPEF LAYOUT_SPEF
#
# Both files must hold the same nets with the same total capacitance in
# their own units, so that the view is the layout's extraction whatever its
# capacitance unit. Two extractions of one layout differ in the last digit
# (0.01 fF seen), so totals may differ by 0.1 fF or 0.1 %.
import re
import sys
from pathlib import Path

TOLERANCE_PF = 1e-4
TOLERANCE_RELATIVE = 1e-3


def result(ok, item, text):
    print(f"{'pass' if ok else 'FAIL':<5} {item:<24} {text}")


def totals(path):
    names, caps = {}, {}
    in_map = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                if re.match(r"\*\d+\s", line):
                    key, value = line.split(None, 1)
                    names[key] = value.strip()
                    continue
                if line.strip():
                    in_map = False
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3:
                    raise ValueError(f"unparsed line in {path}: {line.strip()}")
                caps[names.get(fields[1], fields[1])] = float(fields[2])
    if not caps:
        raise ValueError(f"no net in {path}")
    return caps


def main():
    if len(sys.argv) != 4:
        print("usage: spef_nets.py ITEM VIEW_SPEF LAYOUT_SPEF", file=sys.stderr)
        return 2
    item, view_path, layout_path = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3])
    for path in (view_path, layout_path):
        if not path.is_file() or path.stat().st_size == 0:
            result(False, item, f"{path} is missing or empty")
            return 1
    try:
        view, layout = totals(view_path), totals(layout_path)
    except ValueError as error:
        result(False, item, str(error))
        return 1

    only = set(view) ^ set(layout)
    off = [net for net in set(view) & set(layout)
           if abs(view[net] - layout[net]) > max(TOLERANCE_PF, TOLERANCE_RELATIVE * abs(layout[net]))]
    largest = max((abs(view[net] - layout[net]) for net in set(view) & set(layout)), default=0.0)
    ok = not only and not off
    text = (f"{len(view)} nets, {len(only)} in one file only, {len(off)} off the layout's extraction, "
            f"largest difference {largest * 1000:.4f} fF")
    if off:
        net = max(off, key=lambda name: abs(view[name] - layout[name]))
        text += f" ({net} {view[net]:.6g} against {layout[net]:.6g})"
    result(ok, item, text)
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
