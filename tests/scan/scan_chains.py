#!/usr/bin/env python3
# ==============================================================================
# scan_chains.py  Scan chains traced through the routed netlist
# ==============================================================================
"""Usage: scan_chains.py NETLIST INCLUDE_OUT"""

import re
import sys

# Repair puts buffers, delay cells and inverters on the scan path
CHAINS = 16
PASS_CELLS = {"sg13g2_buf_": ("A", "X"), "sg13g2_dlygate": ("A", "X"), "sg13g2_inv_": ("A", "Y")}
SCAN_FLOP = "sg13g2_sdf"

NAME = r"(?:\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)"
INSTANCE = re.compile(r"^\s*(\w+)\s+(" + NAME + r")\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(" + NAME + r")?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(" + NAME + r")\s*=\s*(" + NAME + r")\s*$", re.S)
DECLARATION = re.compile(r"^\s*(input|output|wire|inout)\b")


def clean(name):
    return name.strip()


def fail(text):
    print(f"SCAN CHAINS FAIL: {text}")
    sys.exit(1)


def read_netlist(path):
    text = open(path).read()
    start = text.index(");", text.index("module sirtaki_rpn")) + 2
    end = text.rindex("endmodule")
    cells = {}
    loads = {}
    assigns = {}
    for statement in text[start:end].split(";"):
        if not statement.strip() or DECLARATION.match(statement):
            continue
        match = ASSIGN.match(statement)
        if match:
            target, source = clean(match.group(1)), clean(match.group(2))
            assigns.setdefault(source, []).append(target)
            continue
        match = INSTANCE.match(statement)
        if not match:
            fail(f"statement not understood: {statement.strip()[:80]}")
        master, name, body = match.group(1), clean(match.group(2)), match.group(3)
        pins = {pin: clean(net) for pin, net in PIN.findall(body) if net}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))
    return cells, loads, assigns


def pass_pins(master):
    for prefix, pins in PASS_CELLS.items():
        if master.startswith(prefix):
            return pins
    return None


def readers(net, cells, loads, assigns, port, inverted=False, seen=None):
    """Scan inputs and the port that a net reaches through pass cells."""
    seen = seen if seen is not None else set()
    if net in seen:
        fail(f"loop through {net}")
    seen.add(net)
    found = []
    reaches_port = net == port
    for target in assigns.get(net, []):
        more, port_found = readers(target, cells, loads, assigns, port, inverted, seen)
        found += more
        reaches_port |= port_found
    for name, pin in loads.get(net, []):
        master, pins = cells[name]
        if master.startswith(SCAN_FLOP) and pin == "SCD":
            found.append((name, inverted))
            continue
        through = pass_pins(master)
        if through and pin == through[0] and through[1] in pins:
            more, port_found = readers(pins[through[1]], cells, loads, assigns, port,
                                       inverted != master.startswith("sg13g2_inv_"), seen)
            found += more
            reaches_port |= port_found
    return found, reaches_port


def main():
    if len(sys.argv) != 3:
        fail(__doc__)
    cells, loads, assigns = read_netlist(sys.argv[1])
    scan_flops = {name for name, (master, _) in cells.items() if master.startswith(SCAN_FLOP)}
    chained = set()
    lengths = []
    polarities = []

    for chain in range(CHAINS):
        port = f"scan_out[{chain}]"
        net = f"scan_in[{chain}]"
        inverted = False
        members = []
        while True:
            found, at_port = readers(net, cells, loads, assigns, port)
            if len(found) > 1:
                fail(f"chain {chain} forks after {members[-1] if members else net}")
            if not found:
                if not at_port:
                    fail(f"chain {chain} breaks after {members[-1] if members else net}")
                break
            if at_port:
                fail(f"chain {chain} reaches its port and goes on after {members[-1] if members else net}")
            name, flip = found[0]
            if name in chained:
                fail(f"chain {chain} passes {name} twice or shares it")
            chained.add(name)
            members.append(name)
            inverted ^= flip
            net = cells[name][1].get("Q")
            if net is None:
                fail(f"chain {chain}: {name} has no output")
        inverted ^= bool(port_inverted(net, cells, loads, assigns, port))
        lengths.append(len(members))
        polarities.append(int(inverted))
        print(f"chain {chain:2d}: {len(members):5d} flops, {'inverted' if inverted else 'true'}, "
              f"{members[0] if members else '-'} .. {members[-1] if members else '-'}")

    outside = sorted(scan_flops - chained)
    print(f"{len(chained)} of {len(scan_flops)} scan flops in chains")
    if outside:
        fail(f"{len(outside)} scan flops outside every chain, such as {', '.join(outside[:4])}")

    with open(sys.argv[2], "w") as out:
        out.write("// Generated by tests/scan/scan_chains.py from the routed netlist\n")
        out.write(f"localparam int CHAIN_LENGTH [{CHAINS}] = '{{{', '.join(map(str, lengths))}}};\n")
        out.write(f"localparam bit CHAIN_INVERTED [{CHAINS}] = '{{{', '.join(map(str, polarities))}}};\n")


def port_inverted(net, cells, loads, assigns, port, inverted=False):
    """Whether the way from a net to the port passes an odd count of inverters."""
    if net == port:
        return inverted
    for target in assigns.get(net, []):
        result = port_inverted(target, cells, loads, assigns, port, inverted)
        if result is not None:
            return result
    for name, pin in loads.get(net, []):
        master, pins = cells[name]
        through = pass_pins(master)
        if through and pin == through[0] and through[1] in pins:
            result = port_inverted(pins[through[1]], cells, loads, assigns, port,
                                   inverted != master.startswith("sg13g2_inv_"))
            if result is not None:
                return result
    return None


if __name__ == "__main__":
    main()
