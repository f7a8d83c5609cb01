#!/usr/bin/env python3
# ==============================================================================
# metal_plan.py  Pin moves of the metal-only revision from its start layout
# ==============================================================================
"""Finds the AND-OR-invert gates of read data bits 8 and 9 that hold the
DELAY_INIT terms, and writes the exchange of their inputs that moves the
CAPABILITY term from bit 8 to bit 9.

Usage: metal_plan.py START.def CELLS.lef OUT.tsv"""

import re
import sys
from collections import defaultdict

from metal_wires import Def, fail, read_lef_pins

PAIRS = [("A1", "A2"), ("B1", "B2"), ("C1", "C2")]


# ==============================================================================
# Connections
# ==============================================================================
class Netlist:
    def __init__(self, def_file, lef_file):
        self.design = Def(def_file)
        _, _, self.outputs = read_lef_pins(lef_file)
        self.connections = {}
        self.net_of = {}
        for net, (start, end) in self.design.nets.items():
            head = " ".join(self.design.lines[start:end + 1]).split(" + ", 1)[0]
            self.connections[net] = re.findall(r"\( (\S+) (\S+) \)", head)
            for connection in self.connections[net]:
                self.net_of[connection] = net
        self.pins = defaultdict(dict)
        for (instance, pin), net in self.net_of.items():
            self.pins[instance][pin] = net

    def master(self, instance):
        return self.design.components[instance][0]

    def is_output(self, instance, pin):
        return instance in self.design.components and (self.master(instance), pin) in self.outputs

    def driver(self, net):
        drivers = [c for c in self.connections[net] if self.is_output(*c)]
        if len(drivers) != 1:
            fail(f"net {net} has {len(drivers)} drivers")
        return drivers[0]

    def loads(self, net):
        return [c for c in self.connections[net] if c[0] != "PIN" and not self.is_output(*c)]

    def register(self, net):
        """The register that a net carries, through buffers and pairs of
        inverters, or None."""
        inverted = False
        for _ in range(8):
            instance, pin = self.driver(net)
            master = self.master(instance)
            if "_df" in master or "_sdf" in master:
                if inverted or pin != "Q":
                    return None
                return re.sub(r"\$.*", "", instance).replace("\\", "")
            if "_buf_" in master or "dlygate" in master or "_inv_" in master:
                inverted ^= "_inv_" in master
                net = self.pins[instance]["A"]
                continue
            return None
        return None


# ==============================================================================
# Cones of read data bits 8 and 9
# ==============================================================================
def cone(netlist, bit, depth=8):
    """Gates within a few levels of the read data flop's D."""
    flops = [name for name in netlist.design.components
             if name.startswith(f"u_regs.s_axil_rdata\\[{bit}\\]$")]
    if len(flops) != 1:
        fail(f"read data bit {bit} has {len(flops)} flops")
    gates, frontier = [], [netlist.pins[flops[0]]["D"]]
    for _ in range(depth):
        following = []
        for net in frontier:
            instance, pin = netlist.driver(net)
            master = netlist.master(instance)
            if "_df" in master or "_sdf" in master or instance in gates:
                continue
            gates.append(instance)
            following += [n for p, n in netlist.pins[instance].items() if not netlist.is_output(instance, p)]
        frontier = following
    return gates


def terms(netlist, gate):
    """The AND terms of an AND-OR-invert gate: each pair as (select pin,
    data pin, register), and a lone input as its own term."""
    pins = netlist.pins[gate]
    found = []
    for first, second in PAIRS:
        if first in pins and second in pins:
            registers = {p: netlist.register(pins[p]) for p in (first, second)}
            data = [p for p in (first, second) if registers[p] and registers[p].startswith("u_regs.")]
            if len(data) != 1:
                found.append((first, second, None))
                continue
            select = first if data[0] == second else second
            found.append((select, data[0], registers[data[0]]))
        elif first in pins:
            found.append((first, None, None))
    return found


def find_gate(netlist, gates, register, lone):
    """The AND-OR-invert gate with a term of the register, with or without a
    lone input."""
    matches = []
    for gate in gates:
        if not re.search(r"_a22?1?oi_", netlist.master(gate)):
            continue
        gate_terms = terms(netlist, gate)
        has_lone = any(data is None and second is None for _, second, data in gate_terms)
        if any(data == register for _, _, data in gate_terms) and has_lone == lone:
            matches.append(gate)
    if len(matches) != 1:
        fail(f"{len(matches)} gates hold {register} {'with' if lone else 'without'} a lone input: plan by hand")
    return matches[0]


def show(netlist, gate):
    x, y = netlist.design.components[gate][1]
    print(f"plan: {gate} ({netlist.master(gate)}) at x {x / 1000:.2f} um, y {y / 1000:.2f} um")
    for select, data, register in terms(netlist, gate):
        pins = netlist.pins[gate]
        if data is None:
            print(f"plan:   {select:3} {pins[select]}")
        else:
            print(f"plan:   {select:3} {pins[select]:24} {data:3} {pins[data]} ({register})")
    output = [p for p in netlist.pins[gate] if netlist.is_output(gate, p)][0]
    print(f"plan:   {output:3} {netlist.pins[gate][output]} to "
          f"{' '.join(f'{i}/{p}' for i, p in netlist.loads(netlist.pins[gate][output]))}")


# ==============================================================================
# Exchange
# ==============================================================================
def main():
    start_def, lef_file, out_file = sys.argv[1:4]
    netlist = Netlist(start_def, lef_file)

    # Bit 8's gate holds the CAPABILITY hit alone on one input, bit 9's
    # holds two pairs, and both hold a DELAY_INIT term
    gate_8 = find_gate(netlist, cone(netlist, 8), "u_regs.delay_init_a[8]", True)
    gate_9 = find_gate(netlist, cone(netlist, 9), "u_regs.delay_init_a[9]", False)
    show(netlist, gate_8)
    show(netlist, gate_9)
    for gate in (gate_8, gate_9):
        load = netlist.loads(netlist.pins[gate]["Y"])[0][0]
        x, y = netlist.design.components[load][1]
        print(f"plan: {load} ({netlist.master(load)}) at x {x / 1000:.2f} um, y {y / 1000:.2f} um")
    pins_8, pins_9 = netlist.pins[gate_8], netlist.pins[gate_9]
    terms_8 = [t for t in terms(netlist, gate_8) if t[1]]
    terms_9 = [t for t in terms(netlist, gate_9) if t[1]]
    if len(terms_8) != 2 or len(terms_9) != 2 or any(t[2] is None for t in terms_8 + terms_9):
        fail("the two gates do not each hold two register terms: plan by hand")
    delay_8 = [t for t in terms_8 if t[2] == "u_regs.delay_init_a[8]"][0]
    delay_9 = [t for t in terms_9 if t[2] == "u_regs.delay_init_a[9]"][0]
    other_8 = [t for t in terms_8 if t is not delay_8][0]
    other_9 = [t for t in terms_9 if t is not delay_9][0]

    # Each gate keeps its DELAY_INIT select and takes the other gate's
    # DELAY_INIT data and its other term whole
    moves = [
        (gate_8, other_8[0], pins_9[other_9[0]]),
        (gate_8, other_8[1], pins_9[other_9[1]]),
        (gate_8, delay_8[1], pins_9[delay_9[1]]),
        (gate_9, delay_9[1], pins_8[delay_8[1]]),
        (gate_9, other_9[1], pins_8[other_8[1]]),
        (gate_9, other_9[0], pins_8[other_8[0]]),
    ]
    outputs = []
    for gate in (gate_8, gate_9):
        net = netlist.pins[gate]["Y"]
        loads = netlist.loads(net)
        if len(loads) != 1:
            fail(f"{gate}/Y drives {len(loads)} pins")
        outputs.append((loads[0], net))
    (load_8, net_8), (load_9, net_9) = outputs
    moves += [(load_8[0], load_8[1], net_9), (load_9[0], load_9[1], net_8)]

    rows = []
    for instance, pin, after in sorted(moves, key=lambda m: (m[0] not in (gate_8, gate_9), m[0], m[1])):
        before = netlist.pins[instance][pin]
        driver = netlist.driver(after)
        rows.append((instance, pin, netlist.master(instance), before, after, f"{driver[0]}/{driver[1]}"))
    widths = [max(len(row[column]) for row in rows) + 2 for column in range(5)]
    with open(out_file, "w") as handle:
        handle.write("# " + "=" * 78 + "\n")
        handle.write("# metal_edits.tsv  Pin moves of the metal-only revision\n")
        handle.write("# " + "=" * 78 + "\n")
        handle.write(f"# Written by flow/metal_plan.py (make m1-plan) from {start_def}.\n")
        header = ("instance", "pin", "master", "net_before", "net_after", "driver_after")
        handle.write("# " + "".join(f"{word:{widths[i] - (2 if i == 0 else 0)}}"
                                    for i, word in enumerate(header[:5])) + header[5] + "\n")
        for row in rows:
            handle.write("".join(f"{word:{widths[i]}}" for i, word in enumerate(row[:5])) + row[5] + "\n")
    for row in rows:
        print("plan: move " + " ".join(row))


if __name__ == "__main__":
    main()
