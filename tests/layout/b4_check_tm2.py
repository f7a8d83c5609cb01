# ==============================================================================
# b4_check_tm2.py  TopMetal2 wide-line spacing rule TM2.bR on GDS files
# ==============================================================================
# Run with the Python that has the klayout module:
#   python tests/layout/b4_check_tm2.py GDS...
# Two TopMetal2 lines at least one of which is wider than 5.0 um must stand
# 5.0 um apart where they run side by side for more than 50.0 um. Straps and
# rings are lines like any other. Exits 1 on any violation or unread file.

import sys

import klayout.db as db

TOP_METAL2 = (134, 0)
WIDE = 5.0
SPACE = 5.0
RUN = 50.0


def check(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        print(f"FAIL  {path}: not read ({error})")
        return 1
    tops = list(layout.top_cells())
    if len(tops) != 1:
        print(f"FAIL  {path}: {len(tops)} top cells, expected one")
        return 1
    top = tops[0]
    dbu = layout.dbu

    index = layout.find_layer(*TOP_METAL2)
    if index is None:
        print(f"pass  {path}: {top.name} has no TopMetal2 layer")
        return 0
    metal = db.Region(top.begin_shapes_rec(index))
    metal.merge()
    if metal.is_empty():
        print(f"pass  {path}: {top.name} has no TopMetal2 shapes")
        return 0

    # Parts wider than WIDE survive shrinking by half of it and growing back
    half = round(WIDE / 2 / dbu)
    wide = metal.sized(-half).sized(half)
    wide_edges = wide.edges()

    # Every narrow gap with a run over RUN, kept where one side is wide
    pairs = metal.space_check(round(SPACE / dbu), False, db.Region.Euclidian, None,
                              round(RUN / dbu) + 1, None)
    misses = []
    for pair in pairs.each():
        for edge in (pair.first, pair.second):
            if not (db.Edges([edge]) & wide_edges).is_empty():
                misses.append(pair)
                break

    shapes = metal.count()
    if misses:
        for pair in misses[:10]:
            box = pair.bbox()
            print(f"      TM2.bR at ({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) - "
                  f"({box.right * dbu:.2f}, {box.top * dbu:.2f}) um, {pair.distance() * dbu:.2f} um apart")
        print(f"FAIL  {path}: {len(misses)} TM2.bR violations among {shapes} TopMetal2 shapes")
        return 1
    print(f"pass  {path}: {shapes} TopMetal2 shapes, {wide.count()} of them wider than {WIDE} um, "
          f"no gap under {SPACE} um along more than {RUN} um")
    return 0


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: b4_check_tm2.py GDS...")
    failed = sum(check(path) for path in sys.argv[1:])
    print(f"TM2.bR check: {len(sys.argv) - 1 - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
