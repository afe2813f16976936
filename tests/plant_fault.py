#!/usr/bin/env python3
"""Netlist copy with one stuck-at fault planted"""

import argparse
import re
import sys
from collections import deque

from scan_chains import INSTANCE, OUTPUT_PINS, PIN, clean, port_vectors, through

STOPS = re.compile(r"(SDF|DFF|ASYNC|ICG|TIE|fakeram)")


class Netlist:
    def __init__(self, path):
        self.text = open(path).read()
        self.body = self.text.index(");") + 2
        self.vectors = port_vectors(path)
        self.instances = {}
        self.spans = {}
        self.drivers = {}
        self.loads = {}
        for match in INSTANCE.finditer(self.text, self.body):
            cell, name, pins_text = match.groups()
            if cell in ("input", "output", "wire", "inout", "assign", "module"):
                continue
            name = clean(name)
            pins = {}
            for pin, net in PIN.findall(pins_text.strip()):
                net = net.strip()
                if net.startswith("{"):
                    pins[pin] = [clean(item) for item in net[1:-1].split(",")]
                else:
                    pins[pin] = clean(net)
            self.instances[name] = (cell, pins)
            self.spans[name] = match.span(3)
            for pin, nets in pins.items():
                items = nets if isinstance(nets, list) else [nets]
                for index, net in enumerate(items):
                    if pin in OUTPUT_PINS:
                        self.drivers[net] = (name, pin)
                    else:
                        self.loads.setdefault(net, []).append((name, pin, index))

    def bus(self, name, pin, bit):
        """The net on bit `bit` of a bus pin, written most significant first"""
        nets = self.instances[name][1][pin]
        return nets[len(nets) - 1 - bit]

    def root(self, net):
        """The net that drives `net` through buffers and inverters, and the parity"""
        inverts = 0
        while net in self.drivers:
            cell, pins = self.instances[self.drivers[net][0]]
            step = through(cell)
            if step is None:
                break
            inverts ^= step
            net = pins["A"]
        return net, inverts

    def copies(self, net):
        """Every net that carries `net` or its complement through buffers and inverters"""
        root, inverts = self.root(net)
        found = {root: inverts}
        pending = [root]
        while pending:
            current = pending.pop()
            for name, pin, _index in self.loads.get(current, []):
                cell, pins = self.instances[name]
                step = through(cell)
                if step is not None and pins.get("Y") not in found:
                    found[pins["Y"]] = found[current] ^ step
                    pending.append(pins["Y"])
        return found


def reference(netlist, net):
    if re.fullmatch(r"1'b[01x]", net) or re.fullmatch(r"[A-Za-z_][\w$]*", net):
        return net
    bit = re.fullmatch(r"(\w+)\[\d+\]", net)
    if bit and bit.group(1) in netlist.vectors:
        return net
    return f"\\{net} "


class Planter:
    """Edits of one netlist copy: pins moved to other nets, cells and assigns added"""

    def __init__(self, netlist):
        self.netlist = netlist
        self.moves = {}
        self.added = []
        self.assigns = []
        self.tied = 0

    def move(self, name, pin, index, net):
        self.moves.setdefault(name, {})[(pin, index)] = net

    def stem(self, net, value):
        """Tie every functional load of a net, through buffers and inverters

        Scan inputs keep the good value, so the chains still shift.
        """
        for name, pin, index in self.netlist.loads.get(net, []):
            cell, pins = self.netlist.instances[name]
            if pin == "SI":
                continue
            step = through(cell)
            if step is not None:
                self.stem(pins["Y"], value ^ step)
            else:
                self.move(name, pin, index, f"1'b{value}")
                self.tied += 1

    def write(self, path):
        netlist = self.netlist
        pieces = []
        last = 0
        for name in sorted(self.moves, key=lambda item: netlist.spans[item][0]):
            start, end = netlist.spans[name]
            cell, pins = netlist.instances[name]
            pieces.append(netlist.text[last:start])
            pieces.append(pin_text(netlist, pins, self.moves[name]))
            last = end
        text = "".join(pieces) + netlist.text[last:]

        # Declare the new nets ahead of every use
        wires = [f" wire {net};" for net, _expression in self.assigns]
        for cell, name, pins in self.added:
            wires += [f" wire {reference(netlist, net)};" for pin, net in pins.items() if pin in OUTPUT_PINS]
        head = text[:netlist.body] + "\n" + "\n".join(wires)
        text = head + text[netlist.body:]

        tail = text.rindex("endmodule")
        extra = ["", " // Planted fault"]
        for cell, name, pins in self.added:
            connections = ",\n    ".join(f".{pin}({reference(netlist, net)})" for pin, net in pins.items())
            extra.append(f" {cell} {name} ({connections});")
        extra += [f" assign {net} = {expression};" for net, expression in self.assigns]
        with open(path, "w") as output:
            output.write(text[:tail] + "\n".join(extra) + "\n" + text[tail:])


def pin_text(netlist, pins, moves):
    items = []
    for pin, nets in pins.items():
        if isinstance(nets, list):
            bits = [moves.get((pin, position), net) for position, net in enumerate(nets)]
            items.append(f".{pin}({{{', '.join(reference(netlist, net) for net in bits)}}})")
        else:
            items.append(f".{pin}({reference(netlist, moves.get((pin, 0), nets))})")
    return ",\n    ".join(items)


def plant_read_bit(planter, macro, bit, value, key):
    """Hold one read bit of a macro wrapper, after its bypass, at a value

    The netlist has no net for the wrapper's read data where synthesis merged
    the bypass into the select behind it. The macro's own read bit is tied,
    which covers the select's macro leg. In the bypass leg the test word bit
    is the write data bit XOR the macro pin bit % 8 XOR the key bit, so every
    read of that pin within this bit's select is replaced by a net that makes
    the word bit equal the value. Cells between those reads and the select
    are copied, since other bits may share them.
    """
    netlist = planter.netlist
    pins = netlist.instances[macro][1]
    read = netlist.bus(macro, "rd_out", bit)
    write = netlist.bus(macro, "wd_in", bit)
    position = bit % 8
    pin = {6: ("ce_in", None), 7: ("we_in", None)}.get(position, ("addr_in", position))
    pin_net = pins[pin[0]] if pin[1] is None else netlist.bus(macro, pin[0], pin[1])
    pin_name = pin[0] if pin[1] is None else f"{pin[0]}[{pin[1]}]"

    # Find the select cells that take the macro's read bit
    selects = set()
    pending = [read]
    while pending:
        net = pending.pop()
        for name, load_pin, _index in netlist.loads.get(net, []):
            load_cell, load_pins = netlist.instances[name]
            if through(load_cell) is not None:
                pending.append(load_pins["Y"])
            elif load_pin != "SI":
                selects.add(name)
    if not selects:
        return f"{macro} read bit {bit} has no load"

    # Refuse a pin that another macro's select leg shares
    literal_nets = netlist.copies(pin_net)
    read_nets = set()
    for other, (other_cell, other_pins) in netlist.instances.items():
        if other_cell.startswith("fakeram"):
            read_nets.update(other_pins["rd_out"])
            if other != macro:
                other_pin = other_pins[pin[0]] if pin[1] is None else netlist.bus(other, pin[0], pin[1])
                if netlist.root(other_pin)[0] == netlist.root(pin_net)[0]:
                    return f"{macro} and {other} share the source of {pin_name}"

    # Walk back from the select cells to the reads of the pin
    # Buffers and inverters count as no level.
    parents = {}
    literals = []
    pending = deque((name, 0) for name in sorted(selects))
    visited = set()
    while pending:
        name, level = pending.popleft()
        if name in visited:
            continue
        visited.add(name)
        for input_pin, net in netlist.instances[name][1].items():
            if input_pin in OUTPUT_PINS or isinstance(net, list) or net in read_nets:
                continue
            if net in literal_nets:
                literals.append((name, input_pin, net))
                continue
            if net not in netlist.drivers:
                continue
            source = netlist.drivers[net][0]
            source_cell = netlist.instances[source][0]
            if STOPS.match(source_cell):
                continue
            step = 0 if through(source_cell) is not None else 1
            if level + step > 4:
                continue
            parents.setdefault(source, set()).add(name)
            pending.append((source, level + step))
    if not literals:
        return f"no read of {pin_name} near the select of {macro} read bit {bit}"

    # Keep the cells on a path from a read of the pin to a select cell
    on_path = set()
    pending = [name for name, _pin, _net in literals if name not in selects]
    while pending:
        name = pending.pop()
        if name in on_path or name in selects:
            continue
        on_path.add(name)
        pending += parents.get(name, ())

    # Replace each read of the pin by its faulty copy
    words = f"{reference(netlist, write)} ^ {reference(netlist, pin_net)} ^ 1'b{key} ^ 1'b{value}"
    replaced = {}
    for index, (name, input_pin, net) in enumerate(literals):
        faulty = f"planted_literal_{index}"
        planter.assigns.append((faulty, f"{reference(netlist, net)} ^ {words}"))
        replaced[(name, input_pin)] = faulty

    # Copy the cells on the path, then point the selects at the copies
    copies = {name: f"planted_copy_{index}" for index, name in enumerate(sorted(on_path))}
    outputs = {}
    for name, copy in copies.items():
        for output_pin, net in netlist.instances[name][1].items():
            if output_pin in OUTPUT_PINS:
                outputs[net] = f"{copy}_{output_pin}"
    for name in sorted(on_path | selects):
        cell, cell_pins = netlist.instances[name]
        changed = {}
        for input_pin, net in cell_pins.items():
            if isinstance(net, list):
                continue
            if (name, input_pin) in replaced:
                changed[input_pin] = replaced[(name, input_pin)]
            elif input_pin not in OUTPUT_PINS and net in outputs:
                changed[input_pin] = outputs[net]
            elif name in copies and input_pin in OUTPUT_PINS:
                changed[input_pin] = outputs[net]
        if name in copies:
            planter.added.append((cell, copies[name], {**cell_pins, **changed}))
        else:
            for input_pin, net in changed.items():
                planter.move(name, input_pin, 0, net)

    # Tie the macro leg as well, so the bit is held in every mode
    planter.stem(read, value)
    return (f"{macro} read bit {bit}: macro leg tied at {planter.tied} pins, test word through "
            f"{pin_name} replaced at {len(literals)} reads, "
            f"{len(copies)} cells copied, {len(selects)} select cells")


def read_keys(path):
    keys = {}
    for line in open(path):
        match = re.match(r"macro_keys: (\d+) ([0-9a-f]+)$", line.strip())
        if match:
            keys[int(match.group(1))] = int(match.group(2), 16)
    return keys


def macro_index(name):
    """The key index of a macro instance: reference macros 0 to 7, motion macros 8 and 9"""
    match = re.search(r"g_ram\[(\d)\]", name) or re.search(r"g_macro\[(\d)\]", name)
    if not match:
        return None
    return int(match.group(1)) + (8 if "g_macro" in name else 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--value", type=int, choices=(0, 1), required=True)
    site = parser.add_mutually_exclusive_group(required=True)
    site.add_argument("--net", help="a net, tied at its functional loads")
    site.add_argument("--flop", help="a flop's stored bit, tied at the loads of its output")
    site.add_argument("--macro-pin", nargs=3, metavar=("MACRO", "PIN", "BIT"),
                      help="the source of a macro input pin bit, tied at all its loads")
    site.add_argument("--read-bit", nargs=2, metavar=("MACRO", "BIT"),
                      help="a macro wrapper's read bit after its bypass")
    parser.add_argument("--keys", help="the test word keys, for --read-bit")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)
    planter = Planter(netlist)
    value = arguments.value
    if arguments.net:
        if arguments.net not in netlist.loads:
            print(f"plant_fault: FAIL no loads on net {arguments.net}")
            return 1
        planter.stem(arguments.net, value)
        report = f"net {arguments.net} stuck at {value}: tied at {planter.tied} pins"
    elif arguments.flop:
        flops = [name for name in netlist.instances
                 if name == arguments.flop or name.startswith(arguments.flop + "$")]
        if len(flops) != 1:
            print(f"plant_fault: FAIL {len(flops)} flops named {arguments.flop}")
            return 1
        output = netlist.instances[flops[0]][1].get("QN", "")
        planter.stem(output, 1 - value)
        report = f"flop {flops[0]} stuck at {value}: QN {output} tied at {planter.tied} pins"
    elif arguments.macro_pin:
        macro, pin, bit = arguments.macro_pin
        if macro not in netlist.instances:
            print(f"plant_fault: FAIL no macro {macro}")
            return 1
        net = netlist.bus(macro, pin, int(bit))
        root, inverts = netlist.root(net)
        planter.stem(root, value ^ inverts)
        report = f"{macro} {pin}[{bit}] stuck at {value}: source {root} tied at {planter.tied} pins"
    else:
        macro, bit = arguments.read_bit[0], int(arguments.read_bit[1])
        index = macro_index(macro)
        keys = read_keys(arguments.keys) if arguments.keys else {}
        if macro not in netlist.instances or index not in keys:
            print(f"plant_fault: FAIL no macro {macro} or no key for it")
            return 1
        report = plant_read_bit(planter, macro, bit, value, (keys[index] >> bit) & 1)
        if not report.startswith(macro + " read bit"):
            print(f"plant_fault: FAIL {report}")
            return 1
        report += f", stuck at {value}"
    if planter.tied == 0 and not planter.assigns:
        print(f"plant_fault: FAIL nothing planted for {report}")
        return 1
    planter.write(arguments.output)
    print(f"plant_fault: {report}, in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
