#!/usr/bin/env python3
"""Planted netlist copy against the good netlist"""

import argparse
import glob
import os
import random
import re
import sys

from capture_bias import Cone, read_functions
from plant_fault import STOPS, Netlist, macro_index, read_keys
from scan_chains import OUTPUT_PINS, clean, through

ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[\w$]+(?:\[\d+\])?)\s*=\s*(.*?);\s*$", re.M)
DECLARATION = re.compile(r"^\s*(?:input|output|inout)\b.*?;", re.M | re.S)
WIRE = re.compile(r"^\s*wire\s+(?:\[\d+:\d+\]\s*)?(\\\S+\s|[\w$]+)\s*;", re.M)
SKIPPED_PINS = {"SI", "SE", "CLK", "clk"}


def read_assigns(netlist):
    """Each assign of the copy as its target and the nets or constants that it XORs"""
    found = {}
    for match in ASSIGN.finditer(netlist.text, netlist.body):
        target = clean(match.group(1))
        tokens = re.findall(r"\\\S+|[^\s^]+|\^", match.group(2))
        terms = tokens[0::2]
        if any(token != "^" for token in tokens[1::2]) or "^" in terms:
            raise ValueError(f"assign {target} is not a plain XOR: {match.group(2)}")
        found[target] = [clean(term) for term in terms]
    return found


def output_ports(netlist):
    found = set()
    for high, low, port in re.findall(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", netlist.text, re.M):
        if high:
            found.update(f"{port}[{bit}]" for bit in range(int(low), int(high) + 1))
        else:
            found.add(port)
    return found


def wires(netlist):
    return {clean(name) for name in WIRE.findall(netlist.text)}


def bit_nets(pins):
    """Every pin bit of an instance as (pin, index) to net"""
    found = {}
    for pin, nets in pins.items():
        for index, net in enumerate(nets if isinstance(nets, list) else [nets]):
            found[(pin, index)] = net
    return found


def stem_loads(netlist, net, value):
    """The functional loads of a net through buffers and inverters, each with the value it sees"""
    found = {}
    pending = [(net, value)]
    seen = set()
    while pending:
        current, level = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for name, pin, index in netlist.loads.get(current, []):
            cell, pins = netlist.instances[name]
            if pin == "SI":
                continue
            step = through(cell)
            if step is not None:
                pending.append((pins["Y"], level ^ step))
            else:
                found[(name, pin, index)] = level
    return found


def walk_endpoints(netlist, nets):
    """Input pins of flops, gates and macros, and output ports, behind some nets"""
    reached, ends = netlist.forward(nets, STOPS)
    endpoints = {("port", net, 0) for net in reached if net in netlist.outputs}
    return endpoints | {end for end in ends if end[1] not in SKIPPED_PINS}


def reached_endpoints(netlist, starts):
    """Input pins of flops, gates and macros, and output ports, behind some instances"""
    nets = [net for name in starts for pin, net in netlist.instances[name][1].items()
            if pin in OUTPUT_PINS and not isinstance(net, list)]
    return walk_endpoints(netlist, nets)


def net_endpoints(netlist, net):
    """Input pins of flops, gates and macros, and output ports, that a net reaches"""
    return walk_endpoints(netlist, [net])


def cone_leaves(netlist, nets, stops):
    """Nets at flops, macros, ports and constants behind some nets, not passing the stops"""
    leaves = set()
    pending = list(nets)
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in stops:
            continue
        if net not in netlist.drivers:
            leaves.add(net)
            continue
        name = netlist.drivers[net][0]
        cell, pins = netlist.instances[name]
        if STOPS.match(cell):
            leaves.add(net)
            continue
        pending += [source for pin, source in pins.items() if pin not in OUTPUT_PINS and not isinstance(source, list)]
    return leaves


def wrapper_pins(netlist, macro):
    """The nets of a macro's {we, ce, addr}, bit 0 first"""
    pins = netlist.instances[macro][1]
    return [netlist.bus(macro, "addr_in", position) for position in range(6)] + [pins["ce_in"], pins["we_in"]]


def endpoint_net(netlist, endpoint):
    name, pin, index = endpoint
    if name == "port":
        return pin
    return bit_nets(netlist.instances[name][1])[(pin, index)]


def feeds_like(good, planted, original, copy, changes, added):
    """Whether a good cell's outputs feed what the copy's outputs feed

    A moved observer must have read the good output, and an added cell that
    reads the copy must have a good cell of its type on the same pin, with
    the same nets on every input that the planting left alone.
    """
    good_outputs = bit_nets(good.instances[original][1])
    for slot, net in bit_nets(planted.instances[copy][1]).items():
        if slot[0] not in OUTPUT_PINS:
            continue
        good_net = good_outputs[slot]
        for reader, pin, index in planted.loads.get(net, []):
            if (reader, pin, index) in changes:
                if changes[(reader, pin, index)][0] != good_net:
                    return False
            elif reader in added:
                cell, pins = planted.instances[reader]
                kept = {input_slot: input_net for input_slot, input_net in bit_nets(pins).items()
                        if input_slot[0] not in OUTPUT_PINS and not re.fullmatch(r"1'b[01]", input_net)
                        and (input_net in good.drivers or input_net in good.loads)}
                if not any((load_pin, load_index) == (pin, index) and good.instances[load][0] == cell
                           and all(bit_nets(good.instances[load][1]).get(input_slot) == input_net
                                   for input_slot, input_net in kept.items())
                           for load, load_pin, load_index in good.loads.get(good_net, [])):
                    return False
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("good")
    parser.add_argument("planted")
    parser.add_argument("--value", type=int, choices=(0, 1), required=True)
    site = parser.add_mutually_exclusive_group(required=True)
    site.add_argument("--net")
    site.add_argument("--flop")
    site.add_argument("--macro-pin", nargs=3, metavar=("MACRO", "PIN", "BIT"))
    site.add_argument("--read-bit", nargs=2, metavar=("MACRO", "BIT"))
    parser.add_argument("--keys")
    parser.add_argument("--libraries", nargs="+",
                        default=sorted(glob.glob(os.path.join(os.environ.get("FLOW_HOME", ""),
                                                              "platforms/asap7/lib/NLDM/asap7sc7p5t_*_RVT_SS_*.lib*"))))
    parser.add_argument("--lanes", type=int, default=4096)
    arguments = parser.parse_args()
    value = arguments.value
    faults = []

    good = Netlist(arguments.good)
    planted = Netlist(arguments.planted)
    for netlist in (good, planted):
        netlist.outputs = output_ports(netlist)

    # Compare the module headers and declarations
    if planted.text[:good.body] != good.text[:good.body]:
        faults.append("the module header differs")
    declared = [[" ".join(line.split()) for line in DECLARATION.findall(netlist.text)] for netlist in (good, planted)]
    if declared[0] != declared[1]:
        faults.append("the port declarations differ")
    good_wires = wires(good)
    new_wires = wires(planted) - good_wires
    if good_wires - wires(planted):
        faults.append(f"{len(good_wires - wires(planted))} wires of the good netlist are gone")
    try:
        if read_assigns(good):
            faults.append("the good netlist has assigns of its own, which this check does not compare")
        assigns = read_assigns(planted)
    except ValueError as error:
        print(f"check_planting: FAIL {error}")
        return 1

    # List every instance and pin that differs
    missing = sorted(set(good.instances) - set(planted.instances))
    added = sorted(set(planted.instances) - set(good.instances))
    changes = {}
    for name, (cell, pins) in good.instances.items():
        if name not in planted.instances:
            continue
        other_cell, other_pins = planted.instances[name]
        if other_cell != cell:
            faults.append(f"{name} is a {other_cell}, was a {cell}")
        before, after = bit_nets(pins), bit_nets(other_pins)
        if set(before) != set(after):
            faults.append(f"{name} has other pins")
            continue
        for slot, net in before.items():
            if after[slot] != net:
                changes[(name, *slot)] = (net, after[slot])
    for name in missing:
        faults.append(f"{name} is missing from the copy")
    for net in new_wires:
        if net not in assigns and not (net in planted.drivers and planted.drivers[net][0] in added):
            faults.append(f"new wire {net} has no added driver")
    print(f"check_planting: {len(changes)} pins moved, {len(added)} cells and {len(assigns)} assigns added")

    # Hold each change to what the fault site means
    observers = set()
    if arguments.read_bit:
        macro, bit = arguments.read_bit[0], int(arguments.read_bit[1])
        if macro not in good.instances or not arguments.keys:
            print(f"check_planting: FAIL no macro {macro} or no keys")
            return 1
        key = (read_keys(arguments.keys)[macro_index(macro)] >> bit) & 1
        read = good.bus(macro, "rd_out", bit)
        write = good.bus(macro, "wd_in", bit)
        position = bit % 8
        pin_name, pin_bit = {6: ("ce_in", None), 7: ("we_in", None)}.get(position, ("addr_in", position))
        pin_net = good.instances[macro][1][pin_name] if pin_bit is None else good.bus(macro, pin_name, pin_bit)
        pin_name += "" if pin_bit is None else f"[{pin_bit}]"
        read_copies = good.copies(read)
        pin_copies = good.copies(pin_net)
        pin_parity = pin_copies[pin_net]
        observers = net_endpoints(good, read)
        site = f"{macro} read bit {bit} (the macro's read bit and the test word through {pin_name})"

        # Check each literal: a copy of the pin XORed with the write bit,
        # the pin, the key bit and the stuck value
        replacement = {}
        for target, terms in sorted(assigns.items()):
            shape = [len(terms) == 5, terms[0] in pin_copies, terms[1:3] == [write, pin_net],
                     terms[3:] == [f"1'b{key}", f"1'b{value}"]]
            if not all(shape):
                faults.append(f"assign {target} = {' ^ '.join(terms)} is not a copy of {pin_name} "
                              f"XOR {write} XOR {pin_net} XOR 1'b{key} XOR 1'b{value}")
                continue
            replacement[target] = terms[0]

        # Match each added cell to the good cell that it copies
        # An input of a copy is the original's net, its replacement (a
        # literal or another copy's output), or the stuck value where the
        # original reads the macro's read bit.
        def matches(original_net, copy_net):
            if copy_net == original_net or replacement.get(copy_net) == original_net:
                return True
            return original_net in read_copies and copy_net == f"1'b{value ^ read_copies[original_net]}"

        originals = {}
        copy_outputs = {net for name in added for pin, net in planted.instances[name][1].items()
                        if pin in OUTPUT_PINS}
        pending = list(added)
        while pending:
            progress = False
            for name in list(pending):
                cell, pins = planted.instances[name]
                inputs = {slot: net for slot, net in bit_nets(pins).items() if slot[0] not in OUTPUT_PINS}
                if not name.startswith("planted_copy_"):
                    faults.append(f"added cell {name} is not a planted copy")
                    pending.remove(name)
                    continue
                if any(net in copy_outputs and net not in replacement for net in inputs.values()):
                    continue
                pending.remove(name)
                progress = True
                slot, net = next(iter(inputs.items()))
                sources = [replacement.get(net, net)] if not re.fullmatch(r"1'b[01]", net) else list(read_copies)
                candidates = sorted({load for source in sources for load, load_pin, index in good.loads.get(source, [])
                                     if (load_pin, index) == slot and good.instances[load][0] == cell})
                candidates = [load for load in candidates
                              if set(bit_nets(good.instances[load][1])) == set(bit_nets(pins))
                              and all(matches(bit_nets(good.instances[load][1])[slot], net)
                                      for slot, net in inputs.items())]
                if not candidates:
                    faults.append(f"added cell {name} copies no cell of the good netlist")
                    continue

                # Pick among twins by what the copy drives
                # Repair clones (rebuffer*) share the input nets of the cell
                # they were split from, so inputs alone do not say which one
                # was copied. Take the twin whose output feeds the observers
                # and the cell types that read the copy, and keep the first
                # when none does.
                if len(candidates) > 1:
                    fitting = [load for load in candidates if feeds_like(good, planted, load, name, changes, added)]
                    candidates = fitting or candidates
                original = candidates[0]
                if all(net == bit_nets(good.instances[original][1])[slot] for slot, net in inputs.items()):
                    faults.append(f"added cell {name} copies {original} with no input changed")
                if original in originals.values():
                    faults.append(f"{original} is copied twice")
                originals[name] = original
                for slot, net in bit_nets(pins).items():
                    if slot[0] in OUTPUT_PINS:
                        if net in good_wires or net in good.drivers:
                            faults.append(f"copy {name} drives {net}, a net of the good netlist")
                        replacement[net] = bit_nets(good.instances[original][1])[slot]
            if not progress:
                faults.append(f"added cells whose inputs never resolve: {', '.join(sorted(pending))}")
                break

        # Every moved pin is an observer moved to the copy of its driver, and
        # every observer is moved
        for (name, pin, index), (old, new) in sorted(changes.items()):
            if (name, pin, index) not in observers or replacement.get(new) != old or new not in copy_outputs:
                faults.append(f"{name}.{pin} moved from {old} to {new}, outside the site")
        for name, pin, index in sorted(observers):
            if (name, pin, index) not in changes:
                faults.append(f"observer {name}.{pin} still reads the good logic")

        # No observer may still reach the read bit, or the pin other than
        # through a literal
        literal_reads = 0
        stack = [endpoint_net(planted, endpoint) for endpoint in observers]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in assigns:
                literal_reads += 1
                continue
            if net in pin_copies or net in read_copies:
                faults.append(f"an observer still reads {net}, a copy of {pin_name if net in pin_copies else 'the read bit'}")
                continue
            if net in planted.drivers:
                source = planted.drivers[net][0]
                source_cell, source_pins = planted.instances[source]
                if not STOPS.match(source_cell):
                    stack += [input_net for pin, input_net in source_pins.items()
                              if pin not in OUTPUT_PINS and not isinstance(input_net, list)]
        if literal_reads == 0:
            faults.append(f"no observer of read bit {bit} reads a planted literal")
        moved = sum(1 for endpoint in observers if endpoint in changes)
        print(f"check_planting: {site}: {moved} of {len(observers)} observers moved, {len(originals)} cells "
              f"copied, {len(assigns)} literals")

        # The fault holds the word bit at the value: the read bit itself, and
        # every copy of the pin as the word sees it (write bit ^ key ^ value)
        # That model holds only where the pin builds no other macro's word, no
        # observer takes another read bit through the same pin, and none reads
        # the logic in front of the pin other than through the pin itself.
        for other_macro, (other_cell, _pins) in good.instances.items():
            if other_cell.startswith("fakeram") and other_macro != macro:
                if set(wrapper_pins(good, other_macro)) & set(pin_copies):
                    faults.append(f"{macro} and {other_macro} share the source of {pin_name}")
        width = len(good.instances[macro][1]["rd_out"])
        for other in range(bit % 8, width, 8):
            shared = observers & net_endpoints(good, good.bus(macro, "rd_out", other)) if other != bit else set()
            if shared:
                faults.append(f"{sorted(shared)[0][0]} takes read bits {bit} and {other}, which share "
                              f"{pin_name}, so the pin cannot carry the fault")
        every_pin = set()
        for name, (cell, _pins) in good.instances.items():
            if cell.startswith("fakeram"):
                for net in wrapper_pins(good, name):
                    every_pin |= set(good.copies(net))
        root, _inverts = good.root(pin_net)
        in_front = cone_leaves(good, [root], set()) - {root}
        around = cone_leaves(good, [endpoint_net(good, endpoint) for endpoint in observers], every_pin)
        if in_front & around:
            faults.append(f"the observers read {sorted(in_front & around)[0]}, which is in front of "
                          f"{pin_name}, other than through the pin")
        forced_macro_leg = {read: value}
        forced_copies = (write, key, pin_parity, pin_copies)
    else:
        if arguments.net:
            site_net, stuck = arguments.net, value
        elif arguments.flop:
            flops = [name for name in good.instances
                     if name == arguments.flop or name.startswith(arguments.flop + "$")]
            if len(flops) != 1:
                print(f"check_planting: FAIL {len(flops)} flops named {arguments.flop}")
                return 1
            site_net, stuck = good.instances[flops[0]][1]["QN"], 1 - value
        else:
            macro, pin, bit = arguments.macro_pin
            site_net, inverts = good.root(good.bus(macro, pin, int(bit)))
            stuck = value ^ inverts
        expected = stem_loads(good, site_net, stuck)
        site = f"net {site_net} at {stuck}"
        if added or assigns:
            faults.append(f"a stem fault adds {len(added)} cells and {len(assigns)} assigns")
        for slot, level in sorted(expected.items()):
            if slot not in changes:
                faults.append(f"{slot[0]}.{slot[1]} still reads {site_net}")
            elif changes[slot][1] != f"1'b{level}":
                faults.append(f"{slot[0]}.{slot[1]} reads {changes[slot][1]}, expected 1'b{level}")
        for slot, (old, new) in sorted(changes.items()):
            if slot not in expected:
                faults.append(f"{slot[0]}.{slot[1]} moved from {old} to {new}, outside the site")
        print(f"check_planting: {site}: {len(expected)} functional loads, through buffers and inverters")
        forced_macro_leg = {site_net: stuck}
        forced_copies = None

    # Compare both netlists where the change reaches, on random leaves
    # The good netlist is evaluated with the fault forced on its own nets, so
    # the copy must agree with it at every flop, gate and macro pin, and at
    # every output, behind what moved.
    starts = {name for name, _pin, _index in changes if not STOPS.match(planted.instances[name][0])} | set(added)
    endpoints = reached_endpoints(planted, starts)
    endpoints |= {(name, pin, index) for name, pin, index in changes if STOPS.match(planted.instances[name][0])
                  and pin not in SKIPPED_PINS}
    functions = read_functions(arguments.libraries)
    for target, terms in assigns.items():
        cell = f"planted_xor_{len(terms)}"
        functions[cell] = {"Y": " ^ ".join(f"v['I{index}']" for index in range(len(terms)))}
        name = f"assign {target}"
        planted.instances[name] = (cell, {**{f"I{index}": term for index, term in enumerate(terms)}, "Y": target})
        planted.drivers[target] = (name, "Y")
    try:
        good_cone = Cone(good, functions, sorted({endpoint_net(good, endpoint) for endpoint in endpoints}
                                                 | set(forced_macro_leg) | ({forced_copies[0]} if forced_copies else set())))
        planted_cone = Cone(planted, functions, sorted({endpoint_net(planted, endpoint) for endpoint in endpoints}))
    except ValueError as error:
        print(f"check_planting: FAIL {error}")
        return 1
    lanes = arguments.lanes
    mask = (1 << lanes) - 1
    draw = random.Random(1)
    leaves = {net: draw.getrandbits(lanes) for net in sorted(good_cone.leaves | planted_cone.leaves)
              if not re.fullmatch(r"1'b[01]", net)}
    plain = good_cone.evaluate(leaves, mask)
    forced = {net: (mask if level else 0) for net, level in forced_macro_leg.items()}
    if forced_copies:
        write, key, pin_parity, pin_copies = forced_copies
        word_pin = plain[write] ^ (mask if key ^ value else 0)
        for net, parity in pin_copies.items():
            forced[net] = word_pin ^ (mask if parity ^ pin_parity else 0)
    faulty = good_cone.evaluate(leaves, mask, forced)
    copy = planted_cone.evaluate(leaves, mask)
    differing = 0
    for endpoint in sorted(endpoints):
        expected_values = faulty if (forced_copies is None or endpoint in observers) else plain
        if expected_values[endpoint_net(good, endpoint)] != copy[endpoint_net(planted, endpoint)]:
            differing += 1
            if differing <= 5:
                faults.append(f"{endpoint[0]}.{endpoint[1]} differs from the good netlist with the fault forced")
    print(f"check_planting: {len(endpoints)} flop, gate, macro and output pins behind the change compared "
          f"on {lanes} random leaf sets, {differing} differ")

    for fault in faults:
        print(f"check_planting: FAIL {fault}")
    if faults:
        return 1
    print(f"check_planting: PASS, the copy differs only at {site}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
