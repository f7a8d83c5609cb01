#!/usr/bin/env python3
# ==============================================================================
# b4_scan_chains.py  Scan chains traced through the top and the partition
# ==============================================================================
"""Usage: b4_scan_chains.py TOP_NETLIST BLOCK_NETLIST INCLUDE_OUT"""

import re
import sys

# Repair puts buffers, delay cells and inverters on the scan path
CHAINS = 16
TOP = "sirtaki_rpn"
BLOCK = "rpn_fft"
INSTANCE_NAME = "u_fft"
PASS_CELLS = {"sg13g2_buf_": ("A", "X"), "sg13g2_dlygate": ("A", "X"), "sg13g2_inv_": ("A", "Y")}
SCAN_FLOP = "sg13g2_sdf"

NAME = r"(?:\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)"
INSTANCE = re.compile(r"^\s*(\w+)\s+(" + NAME + r")\s*\((.*)\)\s*$", re.S)
PIN_START = re.compile(r"\.(\w+)\s*\(")
ASSIGN = re.compile(r"^\s*assign\s+(" + NAME + r")\s*=\s*(" + NAME + r")\s*$", re.S)
DECLARATION = re.compile(r"^\s*(input|output|wire|inout)\b")
ESCAPED_SPLIT = re.compile(r"\\\S+\s|[^,\s]+")


def fail(text):
    print(f"SCAN CHAINS FAIL: {text}")
    sys.exit(1)


def pins_of(body):
    """Pin to net, with a concatenation split into its bits, most significant first."""
    pins = {}
    position = 0
    while True:
        match = PIN_START.search(body, position)
        if not match:
            return pins
        depth = 1
        index = match.end()
        while depth:
            if index >= len(body):
                fail(f"unbalanced connection of .{match.group(1)}")
            depth += {"(": 1, ")": -1}.get(body[index], 0)
            index += 1
        connection = body[match.end():index - 1].strip()
        position = index
        if not connection:
            continue
        if connection.startswith("{"):
            bits = [bit.strip() for bit in ESCAPED_SPLIT.findall(connection.strip("{} \n"))]
            for offset, net in enumerate(bits):
                pins[f"{match.group(1)}[{len(bits) - 1 - offset}]"] = net
        else:
            pins[match.group(1)] = connection


def read_module(path, module):
    text = open(path).read()
    found = re.search(r"^\s*module\s+" + module + r"\s*\(", text, re.M)
    if not found:
        fail(f"no module {module} in {path}")
    start = text.index(");", found.end()) + 2
    end = text.index("endmodule", start)
    cells = {}
    loads = {}
    assigns = {}
    for statement in text[start:end].split(";"):
        if not statement.strip() or DECLARATION.match(statement):
            continue
        match = ASSIGN.match(statement)
        if match:
            assigns.setdefault(match.group(2).strip(), []).append(match.group(1).strip())
            continue
        match = INSTANCE.match(statement)
        if not match:
            fail(f"statement not understood in {module}: {statement.strip()[:80]}")
        master, name = match.group(1), match.group(2).strip()
        pins = pins_of(match.group(3))
        cells[name] = (master, pins)
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))
    return {"cells": cells, "loads": loads, "assigns": assigns}


def pass_pins(master):
    for prefix, pins in PASS_CELLS.items():
        if master.startswith(prefix):
            return pins
    return None


def readers(level, net, port, inverted=False, seen=None):
    """Scan inputs, partition scan inputs and the port that a net reaches through pass cells."""
    seen = seen if seen is not None else set()
    if net in seen:
        fail(f"loop through {net}")
    seen.add(net)
    found = []
    reaches_port = net == port
    for target in level["assigns"].get(net, []):
        more, port_found = readers(level, target, port, inverted, seen)
        found += more
        reaches_port |= port_found
    for name, pin in level["loads"].get(net, []):
        master, pins = level["cells"][name]
        if master.startswith(SCAN_FLOP) and pin == "SCD":
            found.append((name, pin, inverted))
            continue
        if master == BLOCK and pin.startswith("scan_in["):
            found.append((name, pin, inverted))
            continue
        through = pass_pins(master)
        if through and pin == through[0] and through[1] in pins:
            more, port_found = readers(level, pins[through[1]], port, inverted != master.startswith("sg13g2_inv_"), seen)
            found += more
            reaches_port |= port_found
    return found, reaches_port


def port_inverted(level, net, port, inverted=False):
    """Whether the way from a net to the port passes an odd count of inverters."""
    if net == port:
        return inverted
    for target in level["assigns"].get(net, []):
        result = port_inverted(level, target, port, inverted)
        if result is not None:
            return result
    for name, pin in level["loads"].get(net, []):
        master, pins = level["cells"][name]
        through = pass_pins(master)
        if through and pin == through[0] and through[1] in pins:
            result = port_inverted(level, pins[through[1]], port, inverted != master.startswith("sg13g2_inv_"))
            if result is not None:
                return result
    return None


def trace(level, label, start, port, chained):
    """Flops from the start net to the port, their inversions, and the partition pin that ends the walk early."""
    net = start
    inverted = False
    members = []
    while True:
        found, at_port = readers(level, net, port)
        if len(found) > 1:
            fail(f"{label} forks after {members[-1] if members else net}")
        if not found:
            if not at_port:
                fail(f"{label} breaks after {members[-1] if members else net}")
            inverted ^= bool(port_inverted(level, net, port))
            return members, inverted, None
        if at_port:
            fail(f"{label} reaches its port and goes on after {members[-1] if members else net}")
        name, pin, flip = found[0]
        inverted ^= flip
        if pin != "SCD":
            return members, inverted, (name, pin)
        if name in chained:
            fail(f"{label} passes {name} twice or shares it")
        chained.add(name)
        members.append(name)
        net = level["cells"][name][1].get("Q")
        if net is None:
            fail(f"{label}: {name} has no output")


def main():
    if len(sys.argv) != 4:
        fail(__doc__)
    top = read_module(sys.argv[1], TOP)
    block = read_module(sys.argv[2], BLOCK)
    if top["cells"].get(INSTANCE_NAME, ("",))[0] != BLOCK:
        fail(f"{TOP} places no {BLOCK} as {INSTANCE_NAME}")
    instance_pins = top["cells"][INSTANCE_NAME][1]

    top_chained = set()
    block_chained = set()
    lengths = []
    polarities = []
    for chain in range(CHAINS):
        label = f"chain {chain}"
        net = f"scan_in[{chain}]"
        port = f"scan_out[{chain}]"
        length = 0
        inverted = False
        through = []
        while True:
            members, flip, partition_pin = trace(top, label, net, port, top_chained)
            length += len(members)
            inverted ^= flip
            if partition_pin is None:
                break
            index = re.search(r"\[(\d+)\]", partition_pin[1]).group(1)
            inner, inner_flip, stray = trace(block, f"{label} in {INSTANCE_NAME} chain {index}",
                                             f"scan_in[{index}]", f"scan_out[{index}]", block_chained)
            if stray is not None:
                fail(f"{label} in {INSTANCE_NAME} chain {index} reaches a block pin {stray}")
            length += len(inner)
            inverted ^= inner_flip
            through.append(index)
            net = instance_pins.get(f"scan_out[{index}]")
            if net is None:
                fail(f"{INSTANCE_NAME} scan_out[{index}] is not connected")
        lengths.append(length)
        polarities.append(int(inverted))
        print(f"chain {chain:2d}: {length:5d} flops, {'inverted' if inverted else 'true'}, "
              f"through {INSTANCE_NAME} chain {' '.join(through) if through else 'none'}")

    for level, chained, label in ((top, top_chained, TOP), (block, block_chained, BLOCK)):
        flops = {name for name, (master, _) in level["cells"].items() if master.startswith(SCAN_FLOP)}
        outside = sorted(flops - chained)
        print(f"{label}: {len(chained)} of {len(flops)} scan flops in chains")
        if outside:
            fail(f"{len(outside)} scan flops of {label} outside every chain, such as {', '.join(outside[:4])}")

    with open(sys.argv[3], "w") as out:
        out.write("// Generated by tests/scan/b4_scan_chains.py from the routed netlists of both levels\n")
        out.write(f"localparam int CHAIN_LENGTH [{CHAINS}] = '{{{', '.join(map(str, lengths))}}};\n")
        out.write(f"localparam bit CHAIN_INVERTED [{CHAINS}] = '{{{', '.join(map(str, polarities))}}};\n")


if __name__ == "__main__":
    main()
