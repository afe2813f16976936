#!/usr/bin/env python3
"""Netlist copy with one stuck-at fault planted"""

import argparse
import re
import sys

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

    def forward(self, nets, stops):
        """Nets reached from some nets through the logic, and the loads where the walk ends

        The walk passes every cell that `stops` does not match and ends at the
        input pins of those it does, which it returns in the order reached.
        """
        reached = set()
        ends = []
        pending = list(nets)
        while pending:
            net = pending.pop()
            if net in reached:
                continue
            reached.add(net)
            for name, pin, index in self.loads.get(net, []):
                cell, pins = self.instances[name]
                if stops.match(cell):
                    ends.append((name, pin, index))
                else:
                    pending += [value for output, value in pins.items()
                                if output in OUTPUT_PINS and not isinstance(value, list)]
        return reached, ends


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
    the bypass into the select behind it, and the test word can join the
    observers' logic at more than one cell. The observers are the flops that
    the macro's read bit reaches. Every cell between that read bit, or a read
    of the pin that builds the test word bit, and an observer is copied. In
    the copies the read bit is tied to the value, and each read of the pin
    is replaced by a net that makes the word bit equal the value (bit i is
    write data bit i XOR pin i % 8 XOR key bit i). The observers' D pins move
    to the copies, and the original cells keep every other load.
    """
    netlist = planter.netlist
    pins = netlist.instances[macro][1]
    read = netlist.bus(macro, "rd_out", bit)
    write = netlist.bus(macro, "wd_in", bit)
    position = bit % 8
    pin = {6: ("ce_in", None), 7: ("we_in", None)}.get(position, ("addr_in", position))
    pin_net = pins[pin[0]] if pin[1] is None else netlist.bus(macro, pin[0], pin[1])
    pin_name = pin[0] if pin[1] is None else f"{pin[0]}[{pin[1]}]"
    read_nets = netlist.copies(read)
    literal_nets = netlist.copies(pin_net)

    # Refuse a pin that another macro's test word shares
    for other, (other_cell, other_pins) in netlist.instances.items():
        if other_cell.startswith("fakeram") and other != macro:
            other_pin = other_pins[pin[0]] if pin[1] is None else netlist.bus(other, pin[0], pin[1])
            if other_pin in literal_nets:
                return f"{macro} and {other} share the source of {pin_name}"

    # Find the observers: pins of flops, gates and macros that the read bit reaches
    _reached, ends = netlist.forward(read_nets, STOPS)
    observers = [(name, load_pin, index) for name, load_pin, index in ends if load_pin != "SI"]
    if not observers:
        return f"{macro} read bit {bit} reaches no flop"

    # Walk back from the observers to the read bit and the reads of the pin
    # A cell is copied when it lies on a path from either to an observer.
    parents = {}
    starts = set()
    visited = set()
    cone = []
    for name, load_pin, index in observers:
        net = netlist.instances[name][1][load_pin]
        net = net[index] if isinstance(net, list) else net
        if net in read_nets or net in literal_nets:
            return f"{name}.{load_pin} reads the macro or the pin with no logic between"
        cone.append(net)
    while cone:
        net = cone.pop()
        if net in visited or net not in netlist.drivers:
            continue
        visited.add(net)
        source = netlist.drivers[net][0]
        source_cell, source_pins = netlist.instances[source]
        if STOPS.match(source_cell):
            continue
        for input_pin, input_net in source_pins.items():
            if input_pin in OUTPUT_PINS or isinstance(input_net, list):
                continue
            if input_net in read_nets or input_net in literal_nets:
                starts.add(source)
                continue
            if input_net in netlist.drivers:
                parent = netlist.drivers[input_net][0]
                parents.setdefault(parent, set()).add(source)
            cone.append(input_net)
    literals = [(name, input_pin, net) for name in starts
                for input_pin, net in netlist.instances[name][1].items()
                if input_pin not in OUTPUT_PINS and not isinstance(net, list) and net in literal_nets]
    if not literals:
        return f"no read of {pin_name} behind the observers of {macro} read bit {bit}"

    # Keep the cells on a path from a start to an observer
    region = set()
    pending = sorted(starts)
    while pending:
        name = pending.pop()
        if name in region:
            continue
        region.add(name)
        pending += sorted(parents.get(name, ()))

    # Give each read net of the pin its faulty copy
    replaced = {}
    for index, net in enumerate(sorted({net for _name, _pin, net in literals})):
        faulty = f"planted_literal_{index}"
        planter.assigns.append((faulty, f"{reference(netlist, net)} ^ {reference(netlist, write)} ^ "
                                        f"{reference(netlist, pin_net)} ^ 1'b{key} ^ 1'b{value}"))
        replaced[net] = faulty

    # Copy the region with the read bit tied and the pin replaced
    copies = {name: f"planted_copy_{index}" for index, name in enumerate(sorted(region))}
    outputs = {}
    for name, copy in copies.items():
        for output_pin, net in netlist.instances[name][1].items():
            if output_pin in OUTPUT_PINS:
                outputs[net] = f"{copy}_{output_pin}"
    for name in sorted(region):
        cell, cell_pins = netlist.instances[name]
        changed = {}
        for input_pin, net in cell_pins.items():
            if isinstance(net, list):
                continue
            if input_pin in OUTPUT_PINS or net in outputs:
                changed[input_pin] = outputs[net]
            elif net in read_nets:
                changed[input_pin] = f"1'b{value ^ read_nets[net] ^ read_nets[read]}"
                planter.tied += 1
            elif net in replaced:
                changed[input_pin] = replaced[net]
        planter.added.append((cell, copies[name], {**cell_pins, **changed}))

    # Point the observers at the copies
    moved = 0
    for name, load_pin, index in observers:
        net = netlist.instances[name][1][load_pin]
        net = net[index] if isinstance(net, list) else net
        if net in outputs:
            planter.move(name, load_pin, index, outputs[net])
            moved += 1
    if moved != len(observers):
        return f"{len(observers) - moved} observers of {macro} read bit {bit} are outside the copied logic"
    return (f"{macro} read bit {bit}: {len(observers)} observers moved to {len(copies)} copied cells, "
            f"read bit tied at {planter.tied} pins, {pin_name} replaced at {len(literals)} reads")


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
