# ==============================================================================
# b4_tm2_cases.py  TopMetal2 line pairs for the TM2.bR check's own test
# ==============================================================================
# Run with the Python that has the klayout module:
#   python tests/layout/b4_tm2_cases.py OUT_DIR
# Writes one small GDS a case into OUT_DIR, named by the verdict that the
# check must give: fail_*.gds must fail and pass_*.gds must pass.

import os
import sys

import klayout.db as db

# Case: width of each line, gap between them and their common run, in um
CASES = {
    "fail_wide_3um_apart":   (6.0, 3.0, 100.0),
    "fail_one_wide":         (6.0, 4.9, 60.0),
    "pass_wide_5um_apart":   (6.0, 5.0, 100.0),
    "pass_narrow_3um_apart": (5.0, 3.0, 100.0),
    "pass_short_run":        (6.0, 3.0, 50.0),
}


def write(path, width, gap, run, narrow_second=False):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tm2_case")
    layer = layout.layer(134, 0)
    scale = 1 / layout.dbu
    second = 2.0 if narrow_second else width
    top.shapes(layer).insert(db.Box(0, 0, round(run * scale), round(width * scale)))
    top.shapes(layer).insert(db.Box(0, round((width + gap) * scale), round(run * scale),
                                    round((width + gap + second) * scale)))
    layout.write(path)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: b4_tm2_cases.py OUT_DIR")
    os.makedirs(sys.argv[1], exist_ok=True)
    for name, (width, gap, run) in CASES.items():
        write(os.path.join(sys.argv[1], name + ".gds"), width, gap, run, narrow_second=(name == "fail_one_wide"))
        print(f"{name}: lines {width} um wide, {gap} um apart, {run} um side by side")


if __name__ == "__main__":
    main()
