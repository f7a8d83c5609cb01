#!/usr/bin/env python3
# ==============================================================================
# compare_views.py  What differs between the view folders of two revisions
# ==============================================================================
# Usage: compare_views.py VIEWS_A CHECKS_A VIEWS_B CHECKS_B
#
# A report for the integration notes, not a check: it prints how the views
# of revision B differ from those of revision A. VIEWS_x is a folder that
# make views wrote, CHECKS_x the folder of its make check-views run, whose
# port tables it compares. It reads:
#   - the LEF, line for line and as a set of lines (order aside);
#   - the func and scan_shift SDC, byte for byte;
#   - the netlist: instances, their masters and pin connections;
#   - each corner's SPEF: total capacitance of each net, by name, in pF
#     after the header's capacitance unit;
#   - the port tables of the view checks: the view's port timing at each
#     corner.
# It stops with status 1 on a missing or unreadable file, and on a netlist
# or SPEF in which it finds no instance or no net.
import re
import sys
from pathlib import Path


def fail(message):
    print(f"compare_views: {message}", file=sys.stderr)
    sys.exit(1)


def read(path):
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"{path} is missing or empty")
    return path.read_text()


INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
KEYWORDS = {"module", "wire", "input", "output", "inout", "assign", "endmodule"}


def netlist(path):
    instances = {}
    for master, name, body in INSTANCE.findall(read(path)):
        if master in KEYWORDS:
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        instances[name.replace("\\", "")] = (master, pins)
    if not instances:
        fail(f"no instance in {path}")
    return instances


def spef(path):
    names, caps = {}, {}
    in_map = False
    unit = None
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"{path} is missing or empty")
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                fields = line.split()
                if len(fields) != 3 or fields[2] != "PF":
                    fail(f"unparsed line in {path}: {line.strip()}")
                unit = float(fields[1])
                continue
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
                    fail(f"unparsed line in {path}: {line.strip()}")
                if unit is None:
                    fail(f"no *C_UNIT line ahead of the nets in {path}")
                caps[names.get(fields[1], fields[1]).replace("\\", "")] = float(fields[2]) * unit
    if not caps:
        fail(f"no net in {path}")
    return caps


def ports(path):
    rows = {}
    lines = read(path).splitlines()
    header = lines[0].split("\t")
    if header[:5] != ["port", "group", "direction", "clock", "check"] or "view_ns" not in header:
        fail(f"unexpected header in {path}")
    view = header.index("view_ns")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"unparsed line in {path}: {line}")
        rows[tuple(fields[:5])] = float(fields[view])
    return rows


def main():
    if len(sys.argv) != 5:
        fail("usage: compare_views.py VIEWS_A CHECKS_A VIEWS_B CHECKS_B")
    views_a, checks_a, views_b, checks_b = (Path(arg) for arg in sys.argv[1:])

    lef_a, lef_b = read(views_a / "sirtaki_rpn.lef"), read(views_b / "sirtaki_rpn.lef")
    if lef_a == lef_b:
        print("lef: equal")
    elif sorted(lef_a.splitlines()) == sorted(lef_b.splitlines()):
        print("lef: the same lines in another order")
    else:
        print("lef: DIFFERS")

    for sdc in ("sirtaki_rpn_func.sdc", "sirtaki_rpn_scan_shift.sdc"):
        same = read(views_a / sdc) == read(views_b / sdc)
        print(f"sdc {sdc}: {'equal' if same else 'DIFFERS'}")

    inst_a, inst_b = netlist(views_a / "sirtaki_rpn.v"), netlist(views_b / "sirtaki_rpn.v")
    only_a, only_b = sorted(set(inst_a) - set(inst_b)), sorted(set(inst_b) - set(inst_a))
    print(f"netlist: {len(inst_a)} and {len(inst_b)} instances, {len(only_a)} only in A, {len(only_b)} only in B")
    changed_pins = 0
    for name in sorted(set(inst_a) & set(inst_b)):
        master_a, pins_a = inst_a[name]
        master_b, pins_b = inst_b[name]
        if master_a != master_b:
            print(f"netlist: {name} master {master_a} -> {master_b}")
        for pin in sorted(set(pins_a) | set(pins_b)):
            if pins_a.get(pin) != pins_b.get(pin):
                changed_pins += 1
                print(f"netlist: {name} ({master_b}) pin {pin}: {pins_a.get(pin)} -> {pins_b.get(pin)}")
    print(f"netlist: {changed_pins} pin connections differ")

    for corner in ("slow", "typ", "fast"):
        name = f"sirtaki_rpn_{corner}.spef"
        caps_a, caps_b = spef(views_a / name), spef(views_b / name)
        common = set(caps_a) & set(caps_b)
        differ = sorted(common, key=lambda net: -abs(caps_b[net] - caps_a[net]))
        differ = [net for net in differ if caps_a[net] != caps_b[net]]
        print(f"spef {corner}: {len(caps_a)} and {len(caps_b)} nets, {len(set(caps_a) ^ set(caps_b))} in one only, "
              f"{len(differ)} with another total capacitance")
        for net in differ[:12]:
            print(f"spef {corner}: {net} {caps_a[net]:.5f} -> {caps_b[net]:.5f} pF")
        if len(differ) > 12:
            rest = max(abs(caps_b[net] - caps_a[net]) for net in differ[12:])
            print(f"spef {corner}: the other {len(differ) - 12} nets change by at most {rest * 1000:.2f} fF")

    for corner in ("slow", "typ", "fast"):
        rows_a = ports(checks_a / f"ports_{corner}.tsv")
        rows_b = ports(checks_b / f"ports_{corner}.tsv")
        if set(rows_a) != set(rows_b):
            print(f"ports {corner}: DIFFERENT port checks, {len(set(rows_a) ^ set(rows_b))} in one only")
        common = set(rows_a) & set(rows_b)
        worst = max((abs(rows_b[key] - rows_a[key]), key) for key in common)
        print(f"ports {corner}: {len(common)} port checks, view timing differs by at most "
              f"{worst[0] * 1000:.0f} ps ({' '.join(worst[1])})")


if __name__ == "__main__":
    main()
