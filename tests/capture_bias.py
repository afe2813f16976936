#!/usr/bin/env python3
"""Capture patterns that load the motion vector register and open rarely opened clock gates"""

import argparse
import glob
import gzip
import os
import random
import re
import sys

from plant_fault import Netlist
from scan_chains import OUTPUT_PINS, clock_path

LEAVES = re.compile(r"(SDF|DFF|ASYNC|fakeram)")
WALK_ENDS = re.compile(r"(SDF|DFF|ASYNC|fakeram|ICG)")

# Ports as the capture bench holds them at the clk edge of a pattern
HELD = {"s_test_mode": 1, "s_scan_en": 0, "rst_n": 1, "presetn": 1}


def read_functions(paths):
    """Output pin functions of every cell in the Liberty files, as Python expressions"""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as library:
            for line in library:
                line = line.strip()
                if line.startswith("cell ("):
                    cell = line[6:line.index(")")].strip().strip('"')
                    pin = None
                elif line.startswith("pin (") and cell:
                    pin = line[5:line.index(")")].strip().strip('"')
                elif line.startswith("function :") and cell and pin:
                    expression = line.split('"')[1]
                    functions.setdefault(cell, {})[pin] = python_expression(expression)
    return functions


def python_expression(text):
    """A Liberty function as a Python expression on lane masks in v"""
    tokens = re.findall(r"\s+|[A-Za-z_]\w*|[01]|[!*+^()]", text)
    if "".join(tokens) != text:
        raise ValueError(f"function not understood: {text}")
    words = []
    for token in tokens:
        if token.isspace():
            continue
        if token == "0":
            words.append("0")
        elif token == "1":
            words.append("-1")
        elif re.fullmatch(r"[A-Za-z_]\w*", token):
            words.append(f"v[{token!r}]")
        else:
            words.append({"!": "~", "*": "&", "+": "|", "^": "^", "(": "(", ")": ")"}[token])
    return " ".join(words)


def library_name(cell):
    """The RVT cell whose function a cell of any threshold voltage shares"""
    return re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", cell)


class Cone:
    """The logic behind some nets, back to flops, macros and ports"""

    def __init__(self, netlist, functions, targets):
        self.netlist = netlist
        self.order = []
        self.leaves = set()
        self.compiled = {}
        visited = set()
        for target in targets:
            stack = [(target, False)]
            while stack:
                net, expanded = stack.pop()
                if expanded:
                    self.order.append(net)
                    continue
                if net in visited:
                    continue
                visited.add(net)
                if re.fullmatch(r"1'b[01]", net) or net not in netlist.drivers:
                    self.leaves.add(net)
                    continue
                name, pin = netlist.drivers[net]
                cell, pins = netlist.instances[name]
                if LEAVES.match(cell):
                    self.leaves.add(net)
                    continue
                if cell.startswith("ICG"):
                    raise ValueError(f"net {net} comes from clock gate {name}")
                function = functions.get(library_name(cell), {}).get(pin)
                if function is None:
                    raise ValueError(f"no function for {cell} pin {pin}")
                if cell not in self.compiled:
                    self.compiled[cell] = {}
                if pin not in self.compiled[cell]:
                    self.compiled[cell][pin] = eval(f"lambda v: {function}")
                stack.append((net, True))
                for input_pin, source in pins.items():
                    if input_pin not in OUTPUT_PINS and not isinstance(source, list):
                        stack.append((source, False))

    def evaluate(self, leaves, mask, forced=None):
        """Every net of the cone, one bit a lane, from its leaves"""
        values = dict(leaves)
        values["1'b0"] = 0
        values["1'b1"] = mask
        if forced:
            values.update(forced)
        for net in self.order:
            if forced and net in forced:
                continue
            name, pin = self.netlist.drivers[net]
            cell, pins = self.netlist.instances[name]
            inputs = {input_pin: values[source] for input_pin, source in pins.items()
                      if input_pin not in OUTPUT_PINS and not isinstance(source, list)}
            values[net] = self.compiled[cell][pin](inputs) & mask
        return values


def held_leaves(netlist, cone, mask):
    """Values of the cone's ports that the bench holds"""
    found = {}
    for net in cone.leaves:
        port = re.fullmatch(r"(\w+)(?:\[\d+\])?", net)
        if port and port.group(1) in HELD and net not in netlist.drivers:
            found[net] = mask if HELD[port.group(1)] else 0
    return found


def rare_gates(netlist, functions, gates, test_flop, lanes, fraction, seed):
    """clk gates whose enable opens in fewer than a fraction of random fills

    Each enable's cone is drawn alone here, only to choose the gates. A gate
    that opens in no fill is returned apart.
    """
    mask = (1 << lanes) - 1
    rare = {}
    never = []
    skipped = []
    for gate in gates:
        enable = netlist.instances[gate][1]["ENA"]
        try:
            cone = Cone(netlist, functions, [enable])
        except ValueError as error:
            skipped.append(f"{gate} ({error})")
            continue
        draw = random.Random(seed)
        leaves = held_leaves(netlist, cone, mask)
        for net in sorted(cone.leaves - set(leaves)):
            if re.fullmatch(r"1'b[01]", net):
                continue
            leaves[net] = draw.getrandbits(lanes)
            if net in netlist.drivers and netlist.drivers[net][0] == test_flop:
                leaves[net] = 0 if netlist.drivers[net][1] == "QN" else mask
        share = bin(cone.evaluate(leaves, mask)[enable]).count("1") / lanes
        if share == 0:
            never.append(gate)
        elif share < fraction:
            rare[gate] = share
    return rare, never, skipped


def bench_ports(bench):
    """Ports that the capture bench drives from its input struct, as port bit to field bit"""
    text = open(bench).read()
    found = {}
    for port, field in re.findall(r"\.(\w+)\(in\.(\w+)\)", text):
        found[port] = field
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--bench", default="tests/scan_capture.sv")
    parser.add_argument("--libraries", nargs="+",
                        default=sorted(glob.glob(os.path.join(os.environ.get("FLOW_HOME", ""),
                                                              "platforms/asap7/lib/NLDM/asap7sc7p5t_*_RVT_SS_*.lib*"))))
    parser.add_argument("--test-register", default="macro_test_q")
    parser.add_argument("--patterns", type=int, default=8, help="patterns for each motion macro")
    parser.add_argument("--lanes", type=int, default=16384)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rare", type=float, default=0.15,
                        help="open every clk gate whose enable opens in fewer than this share of random fills")
    parser.add_argument("--gate-patterns", type=int, default=12, help="patterns for the rarely opened gates")
    parser.add_argument("--random-cone", action="store_true",
                        help="write the patterns without overwriting the cone, to show what the overwrite gains")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)
    if not arguments.libraries:
        print("capture_bias: FAIL no Liberty files")
        return 1
    functions = read_functions(arguments.libraries)
    print(f"capture_bias: {len(functions)} cell functions from {len(arguments.libraries)} Liberty files")

    # Find the motion macros and the flops that first take their read data
    macros = sorted(name for name, (cell, _pins) in netlist.instances.items() if cell.startswith("fakeram7_64x28"))
    if len(macros) != 2:
        print(f"capture_bias: FAIL {len(macros)} motion macros in the netlist")
        return 1
    observers = {}
    for macro in macros:
        for bit in range(len(netlist.instances[macro][1]["rd_out"])):
            _reached, ends = netlist.forward([netlist.bus(macro, "rd_out", bit)], WALK_ENDS)
            for name, pin, _index in ends:
                if pin == "D" and LEAVES.match(netlist.instances[name][0]):
                    observers.setdefault((macro, bit), set()).add(name)
    flops = sorted({flop for names in observers.values() for flop in names})
    gates = {flop: clock_path(netlist.instances, netlist.drivers, flop)[1] for flop in flops}
    print(f"capture_bias: motion macro read bits reach {len(flops)} flops behind "
          f"{', '.join(sorted(set(gates.values()) - {''})) or 'no gate'}")
    for macro in macros:
        unseen = [bit for bit in range(len(netlist.instances[macro][1]["rd_out"])) if (macro, bit) not in observers]
        if unseen:
            print(f"capture_bias: FAIL {macro} read bits {unseen} reach no flop")
            return 1

    test_flops = [name for name in netlist.instances
                  if name == arguments.test_register or name.startswith(arguments.test_register + "$")]
    if len(test_flops) != 1:
        print(f"capture_bias: FAIL {len(test_flops)} flops named {arguments.test_register}")
        return 1
    test_flop = test_flops[0]

    # Find the clk gates that random fills seldom open
    # The bench samples the pclk enables after the clk edge, so a fill drawn
    # here would not predict them, and they are left out.
    members = {}
    for name, (cell, _pins) in netlist.instances.items():
        if cell.startswith("SDF") and not name.startswith("spare_"):
            members.setdefault(clock_path(netlist.instances, netlist.drivers, name)[1], []).append(name)
    clk_gates = sorted(gate for gate in members if gate and not gate.startswith("spare_")
                       and clock_path(netlist.instances, netlist.drivers, gate)[0] == "clk")
    rare, never, skipped = rare_gates(netlist, functions, clk_gates, test_flop, 4096, arguments.rare,
                                      arguments.seed)
    print(f"capture_bias: {len(rare)} of {len(clk_gates)} clk gates open in under {arguments.rare:.0%} "
          f"of random fills")
    for gate in sorted(rare):
        print(f"capture_bias: rarely open: {gate} in {rare[gate]:.1%} of fills")
    for gate in never:
        print(f"capture_bias: open in no random fill: {gate}")
    for gate in skipped:
        print(f"capture_bias: not evaluated: {gate}")

    # Build the cone of the gate enables, the observers' D pins, and the D
    # and Q of every flop behind a rarely opened gate
    enables = {gate: netlist.instances[gate][1]["ENA"] for gate in set(gates.values()) | set(rare) if gate}
    targets = sorted({enables[gate] for gate in set(gates.values()) if gate}
                     | {netlist.instances[flop][1]["D"] for flop in flops})
    group_pins = {}
    for gate in sorted(rare):
        pins = []
        for flop in members[gate]:
            flop_pins = netlist.instances[flop][1]
            pins.append((flop_pins["D"], flop_pins.get("QN") or flop_pins["Q"]))
        try:
            Cone(netlist, functions, [enables[gate]] + [net for pair in pins for net in pair])
        except ValueError as error:
            print(f"capture_bias: not evaluated: {gate} ({error})")
            continue
        group_pins[gate] = pins
    rare_targets = sorted({enables[gate] for gate in group_pins}
                          | {net for pins in group_pins.values() for pair in pins for net in pair})
    try:
        cone = Cone(netlist, functions, targets + rare_targets)
    except ValueError as error:
        print(f"capture_bias: FAIL {error}")
        return 1

    # Sort the cone's leaves into loadable flops, ports and the rest
    ports = bench_ports(arguments.bench)
    states = {}
    inputs = {}
    free = []
    for net in sorted(cone.leaves):
        if re.fullmatch(r"1'b[01]", net):
            continue
        if net in netlist.drivers:
            name, pin = netlist.drivers[net]
            cell = netlist.instances[name][0]
            if cell.startswith("SDF") and not name.startswith("spare_"):
                states[net] = (name, 1 if pin == "QN" else 0)
            else:
                free.append(net)
            continue
        port = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", net)
        if port and port.group(1) in HELD:
            continue
        if port and port.group(1) in ports:
            field = ports[port.group(1)] + (f"[{port.group(2)}]" if port.group(2) else "")
            inputs[net] = field
            continue
        print(f"capture_bias: FAIL cone leaf {net} is neither a scan flop, a macro output nor a bench input")
        return 1
    print(f"capture_bias: the cone holds {len(cone.order)} cells, {len(states)} scan flops, "
          f"{len(inputs)} input bits and {len(free)} other leaves")

    # Draw the lanes: every scan flop and input at random, the test register at 1
    lanes = arguments.lanes
    mask = (1 << lanes) - 1
    draw = random.Random(arguments.seed)
    leaves = {}
    stored = {}
    for net, (name, inverts) in states.items():
        stored[name] = draw.getrandbits(lanes)
        if name == test_flop:
            stored[name] = mask
        leaves[net] = stored[name] ^ (mask if inverts else 0)
    for net in inputs:
        leaves[net] = draw.getrandbits(lanes)
    leaves.update(held_leaves(netlist, cone, mask))

    # Evaluate twice with fresh values on the leaves that no load sets
    # The macros read unknown data in the bench and the synchronizers hold
    # what they held, so a lane counts only where both draws agree.
    first = {net: draw.getrandbits(lanes) for net in free}
    second = {net: draw.getrandbits(lanes) for net in free}
    values = cone.evaluate({**leaves, **first}, mask)
    again = cone.evaluate({**leaves, **second}, mask)
    steady = mask
    for net in targets:
        steady &= ~(values[net] ^ again[net])
    leaves.update(first)

    # Find where each rarely opened gate opens with a flop of its own whose
    # D differs from Q, so that the enable stuck at 0 changes the unload
    opening = {}
    for gate, pins in sorted(group_pins.items()):
        moving = 0
        moving_again = 0
        for data, output in pins:
            flop, pin = netlist.drivers[output]
            if flop not in stored:
                continue
            moving |= values[data] ^ stored[flop]
            moving_again |= again[data] ^ stored[flop]
        lanes_open = values[enables[gate]] & again[enables[gate]] & moving & moving_again
        opening[gate] = lanes_open
        print(f"capture_bias: {gate}: open with a flop moving in {bin(lanes_open).count('1')} of {lanes} lanes")

    # Find where each macro's word reaches its observers
    # A bit is taken from a macro where the observer's gate is open and its D
    # follows that macro's read bit with the test register at 0, which shows
    # the select without the bypass in the way.
    test_nets = {net for net, (name, _inverts) in states.items() if name == test_flop}
    chosen = []
    for macro in macros:
        takes = steady
        captured = {}
        for bit in range(len(netlist.instances[macro][1]["rd_out"])):
            read = netlist.bus(macro, "rd_out", bit)
            bit_taken = 0
            for flop in sorted(observers[(macro, bit)]):
                forced = {net: (mask if states[net][1] else 0) for net in test_nets}
                low = cone.evaluate(leaves, mask, {**forced, read: 0})
                high = cone.evaluate(leaves, mask, {**forced, read: mask})
                data = netlist.instances[flop][1]["D"]
                follows = low[data] ^ high[data]
                gate = gates[flop]
                open_lanes = values[enables[gate]] if gate else mask
                if follows & open_lanes & ~bit_taken:
                    captured[bit] = (flop, data)
                bit_taken |= follows & open_lanes
            takes &= bit_taken
        count = bin(takes).count("1")
        print(f"capture_bias: {macro}: its whole word is captured in {count} of {lanes} lanes")
        if count == 0:
            print(f"capture_bias: FAIL no lane captures the word of {macro}")
            return 1

        # Name the loads and inputs that hold one value in every such lane
        fixed = []
        for name, lane_bits in sorted(stored.items()):
            ones = bin(lane_bits & takes).count("1")
            if ones in (0, count) and name != test_flop:
                fixed.append(f"{name}={int(ones > 0)}")
        for net in sorted(inputs):
            ones = bin(leaves[net] & takes).count("1")
            if ones in (0, count):
                fixed.append(f"{net}={int(ones > 0)}")
        print(f"capture_bias: {macro}: the same in every such lane: {', '.join(fixed)}")

        # Pick lanes until every word bit has been captured at 0 and at 1
        needed = {(bit, value) for bit in captured for value in (0, 1)}
        candidates = [lane for lane in range(lanes) if takes >> lane & 1]
        words = {lane: {(bit, values[data] >> lane & 1) for bit, (_flop, data) in captured.items()}
                 for lane in candidates}
        picked = []
        while needed and candidates and len(picked) < arguments.patterns:
            best = max(candidates, key=lambda lane: (len(words[lane] & needed), -lane))
            needed -= words[best]
            picked.append(best)
            candidates.remove(best)
        if needed:
            print(f"capture_bias: FAIL {len(picked)} patterns leave {len(needed)} word bit values of {macro} "
                  f"uncaptured")
            return 1
        print(f"capture_bias: {macro}: {len(picked)} patterns capture each of its {len(captured)} word bits "
              f"at 0 and at 1")
        chosen.append((macro, picked))

    # Interleave the macros, so that any first few patterns serve both
    order = []
    for index in range(max(len(picked) for _macro, picked in chosen)):
        for macro, picked in chosen:
            if index < len(picked):
                order.append((macro, picked[index]))

    # Add lanes until every rarely opened gate opens in some pattern
    # Each pick takes the lane that opens most of the gates still needed.
    needed = {gate for gate, lanes_open in opening.items() if lanes_open}
    for _macro, lane in order:
        needed -= {gate for gate in needed if opening[gate] >> lane & 1}
    added = 0
    while needed and added < arguments.gate_patterns:
        counts = {}
        for gate in needed:
            lanes_open = opening[gate]
            while lanes_open:
                low = lanes_open & -lanes_open
                lane = low.bit_length() - 1
                counts[lane] = counts.get(lane, 0) + 1
                lanes_open ^= low
        best = max(counts, key=lambda lane: (counts[lane], -lane))
        opened = sorted(gate for gate in needed if opening[gate] >> best & 1)
        print(f"capture_bias: gate pattern {added} opens {len(opened)}: {', '.join(opened)}")
        needed -= set(opened)
        order.append(("", best))
        added += 1
    if needed:
        print(f"capture_bias: FAIL {added} gate patterns leave {len(needed)} rarely opened gates closed: "
              f"{', '.join(sorted(needed))}")
        return 1
    for gate in sorted(gate for gate, lanes_open in opening.items() if not lanes_open):
        print(f"capture_bias: no lane opens {gate} with a flop moving")
    openings = [(index, gate) for index, (_macro, lane) in enumerate(order)
                for gate in sorted(opening) if opening[gate] >> lane & 1]

    # Write the header
    names = sorted(stored)
    bits = sorted(inputs)
    if arguments.random_cone:
        names = []
        bits = []
    with open(arguments.output, "w") as header:
        header.write(f"// Generated by tests/capture_bias.py from {arguments.netlist}\n")
        if arguments.random_cone:
            header.write("// The cone is left random (--random-cone).\n")
        header.write(f"localparam int BIAS_PATTERNS = {len(order)};\n")
        header.write(f"localparam int BIAS_FLOPS = {max(len(names), 1)};\n")
        header.write(f"localparam int BIAS_USED_FLOPS = {len(names)};\n")
        gate_names = sorted(set(gates.values()) - {""})
        header.write(f"localparam string BIAS_GATE = \"{gate_names[0] if gate_names else ''}\";\n")
        header.write("localparam string BIAS_MACRO [BIAS_PATTERNS] = '{"
                     + ", ".join(f'"{macro}"' for macro, _lane in order) + "};\n")
        header.write(f"localparam int BIAS_OPENINGS = {len(openings)};\n")
        header.write("localparam int BIAS_OPEN_PATTERN [BIAS_OPENINGS > 0 ? BIAS_OPENINGS : 1] = '{"
                     + (", ".join(str(index) for index, _gate in openings) or "0") + "};\n")
        gate_list = ",\n    ".join(f'"{gate}"' for _index, gate in openings) or '""'
        header.write("localparam string BIAS_OPEN_GATE [BIAS_OPENINGS > 0 ? BIAS_OPENINGS : 1] = "
                     f"'{{\n    {gate_list}\n}};\n")
        flop_list = ",\n    ".join(f'"{name}"' for name in names) or '""'
        header.write(f"localparam string BIAS_FLOP_NAME [BIAS_FLOPS] = '{{\n    {flop_list}\n}};\n")
        rows = []
        for _macro, lane in order:
            word = "".join(str(stored[name] >> lane & 1) for name in reversed(names)) or "0"
            rows.append(f"{len(word)}'b{word}")
        header.write("localparam logic [BIAS_FLOPS-1:0] BIAS_STATE [BIAS_PATTERNS] = '{\n    "
                     + ",\n    ".join(rows) + "\n};\n")
        header.write("\n")
        header.write("task automatic bias_inputs(input int pattern);\n")
        header.write("  case (pattern)\n")
        for index, (_macro, lane) in enumerate(order):
            if not bits:
                break
            settings = " ".join(f"in.{inputs[net]} = 1'b{leaves[net] >> lane & 1};" for net in bits)
            header.write(f"    {index}: begin {settings} end\n")
        header.write("    default: ;\n")
        header.write("  endcase\n")
        header.write("endtask\n")
    print(f"capture_bias: {len(order)} patterns, {added} of them for the rarely opened gates, "
          f"{len(openings)} openings of those gates, {len(names)} flops and {len(bits)} input bits set, "
          f"in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
