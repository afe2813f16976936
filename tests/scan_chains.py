#!/usr/bin/env python3
"""Scan chain tracer for a flat netlist"""

import argparse
import re
import sys
from collections import namedtuple

OUTPUT_PINS = {"Y", "QN", "Q", "H", "L", "CON", "SN", "GCLK", "rd_out"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\((.*?)\)(?=\s*,\s*\.|\s*$)", re.S)


def clean(net):
    net = net.strip()
    if net.startswith("\\"):
        net = net[1:].strip()
    return net


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    instances = {}
    drivers = {}
    loads = {}
    outputs = set()
    for match in re.finditer(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", text, re.M):
        high, low, port = match.groups()
        if high is None:
            outputs.add(port)
        else:
            for bit in range(int(low), int(high) + 1):
                outputs.add(f"{port}[{bit}]")
    for match in INSTANCE.finditer(body):
        cell, name, pins_text = match.groups()
        if cell in ("input", "output", "wire", "inout", "assign", "module"):
            continue
        name = clean(name)
        pins = {}
        for pin, net in PIN.findall(pins_text.strip()):
            pins[pin] = clean(net)
            if pin in OUTPUT_PINS and not net.strip().startswith("{"):
                drivers[clean(net)] = (name, pin)
            elif pin == "A":
                loads.setdefault(clean(net), []).append(name)
        instances[name] = (cell, pins)
    return instances, drivers, loads, outputs


def is_scan_flop(cell):
    return cell.startswith("SDF")


def through(cell):
    """Pass-through cells on a scan or clock path, and whether they invert"""
    if re.match(r"(BUF|HB)", cell):
        return False
    if cell.startswith("INV"):
        return True
    return None


def clock_path(instances, drivers, name):
    """The clock port of a register, and the first clock gate on its way"""
    pins = instances[name][1]
    net = pins.get("CLK", pins.get("clk", ""))
    gate = ""
    for _ in range(32):
        if net not in drivers:
            return net, gate
        source, _pin = drivers[net]
        cell, pins = instances[source]
        if cell.startswith("ICG"):
            gate = gate or source
            net = pins["CLK"]
        elif through(cell) is not None:
            net = pins["A"]
        else:
            return "", gate
    return "", gate


def clock_root(instances, drivers, name):
    return clock_path(instances, drivers, name)[0]


def data_source(instances, drivers, name):
    """The flop that drives a D pin, through buffers and inverters"""
    net = instances[name][1].get("D", "")
    for _ in range(8):
        if net not in drivers:
            return None
        source, _pin = drivers[net]
        cell, pins = instances[source]
        if re.match(r"(SDF|DFF|ASYNC)", cell):
            return source
        if through(cell) is None:
            return None
        net = pins["A"]
    return None


def driven_ports(instances, loads, outputs, name):
    """Output ports that a flop drives, through buffers and inverters"""
    found = []
    nets = [instances[name][1].get("QN", "")]
    for _ in range(8):
        next_nets = []
        for net in nets:
            if net in outputs:
                found.append(net)
            for load in loads.get(net, []):
                cell, pins = instances[load]
                if through(cell) is not None:
                    next_nets.append(pins["Y"])
        nets = next_nets
    return found


def trace(instances, drivers, index):
    """Walk back from n_scan_out[index] to s_scan_in[index]"""
    start = f"s_scan_in[{index}]"
    net = f"n_scan_out[{index}]"
    flops = []
    inverters = 0
    for _ in range(200000):
        if net == start:
            return list(reversed(flops)), inverters, ""
        if not net:
            return list(reversed(flops)), inverters, f"{flops[-1] if flops else 'the output'} has an open scan input"
        if net not in drivers:
            return list(reversed(flops)), inverters, f"net {net} has no driver"
        source, pin = drivers[net]
        cell, pins = instances[source]
        if is_scan_flop(cell) and pin == "QN":
            flops.append(source)
            net = pins.get("SI", "")
            continue
        inverting = through(cell)
        if inverting is None:
            return list(reversed(flops)), inverters, f"net {net} is driven by {cell} {source}"
        inverters += inverting
        net = pins["A"]
    return list(reversed(flops)), inverters, "loop"


def unload_parities(instances, drivers, index, flops):
    """Inversions from each flop's stored bit to n_scan_out[index]

    Each scan flop stores its SI or D and drives its complement on QN, so a
    flop counts once, with the inverters after it.
    """
    parities = {}
    net = f"n_scan_out[{index}]"
    inversions = 0
    remaining = set(flops)
    while remaining and net in drivers:
        source, pin = drivers[net]
        cell, pins = instances[source]
        if source in remaining and pin == "QN":
            inversions += 1
            parities[source] = inversions % 2
            remaining.discard(source)
            net = pins.get("SI", "")
        else:
            inversions += bool(through(cell))
            net = pins["A"]
    return [parities[flop] for flop in flops]


def clock_levels(instances, drivers, name):
    """Cells between a register's clock pin and its clock port"""
    net = instances[name][1].get("CLK", "")
    levels = 0
    while net in drivers and levels < 32:
        cell, pins = instances[drivers[net][0]]
        net = pins["CLK"] if cell.startswith("ICG") else pins.get("A", "")
        levels += 1
    return levels


def find_test_register(instances, register, chains, seen):
    """The scan flop of a register, with its chain, position and load parity

    Gives the reason in place of the name when the flop is missing, is not a
    scan flop, or sits on no whole chain.
    """
    matches = sorted(name for name in instances if name == register or name.startswith(register + "$"))
    if len(matches) != 1:
        return f"test register {register}: {len(matches)} flops of that name in the netlist", None
    name = matches[0]
    if not is_scan_flop(instances[name][0]):
        return f"test register {name} is a {instances[name][0]}, not a scan flop", None
    if name not in seen:
        return f"test register {name} is on no chain", None
    chain = seen[name]
    for members, unload, total in chains:
        if name in members:
            position = members.index(name)
            return name, (chain, position, (total - unload[position]) % 2)
    return f"test register {name} is on chain {chain}, which is broken", None


def port_vectors(path):
    text = open(path).read()
    return set(re.findall(r"^\s*(?:input|output)\s+\[\d+:\d+\]\s*(\w+)\s*;", text, re.M))


def reference(net, vectors):
    """A hierarchical reference to a net of the instance dut"""
    if not net:
        return "1'bx"
    if re.fullmatch(r"1'b[01x]", net):
        return net
    if re.fullmatch(r"[A-Za-z_][\w$]*", net):
        return f"dut.{net}"
    bit = re.fullmatch(r"(\w+)\[\d+\]", net)
    if bit and bit.group(1) in vectors:
        return f"dut.{net}"
    return f"dut.\\{net} "


def table(kind, name, size, values):
    lines = [", ".join(values[start:start + 16]) for start in range(0, len(values), 16)]
    body = ",\n    ".join(lines)
    return f"localparam {kind} {name} [{size}] = '{{\n    {body}\n}};\n"


CaptureFlop = namedtuple("CaptureFlop", "name chain position unload load clock gate")


def write_capture(path, netlist, instances, drivers, chains, test_register):
    """Tables and net samples for the capture testbench"""
    vectors = port_vectors(netlist)
    roots = {"clk": 0, "pclk": 1}
    # Spare gates drive nothing and have their clock tied low
    gates = sorted(name for name, (cell, _) in instances.items()
                   if cell.startswith("ICG") and not name.startswith("spare_"))
    gate_index = {gate: index for index, gate in enumerate(gates)}
    faults = []

    # Place each gate on its clock
    gate_clocks = []
    for gate in gates:
        root, upstream = clock_path(instances, drivers, gate)
        if upstream:
            faults.append(f"clock gate {gate} is behind clock gate {upstream}")
        if root not in roots:
            faults.append(f"clock gate {gate} has no clock port on its way, found '{root}'")
        gate_clocks.append(roots.get(root, 0))

    # List every flop on a chain with its place, parities, clock and gate
    flops = []
    for index, (members, unload, total) in enumerate(chains):
        for position, (flop, parity) in enumerate(zip(members, unload)):
            root, gate = clock_path(instances, drivers, flop)
            if root not in roots:
                faults.append(f"flop {flop} has no clock port on its way, found '{root}'")
            flops.append(CaptureFlop(flop, index, position, parity, (total - parity) % 2,
                                     roots.get(root, 0), gate_index[gate] if gate else -1))

    # Give the spread of clock tree levels
    # Zero-delay capture is free of races only while this spread stays below
    # the five primitives between a flop's clock and the next flop's stored D.
    for root, clock in roots.items():
        levels = [clock_levels(instances, drivers, flop.name) for flop in flops if flop.clock == clock]
        if levels:
            print(f"scan_chains: {root} reaches its {len(levels)} flops through {min(levels)} to {max(levels)} cells")

    with open(path, "w") as header:
        header.write(f"// Generated by tests/scan_chains.py from {netlist}\n")
        header.write(f"localparam int FLOPS = {len(flops)};\n")
        header.write(f"localparam int GATES = {len(gates)};\n")
        header.write(f"localparam int TEST_FLOP = {[flop.name for flop in flops].index(test_register)};\n")
        header.write(table("int", "FLOP_CHAIN", "FLOPS", [str(flop.chain) for flop in flops]))
        header.write(table("int", "FLOP_POSITION", "FLOPS", [str(flop.position) for flop in flops]))
        header.write(table("bit", "FLOP_UNLOAD_INVERTS", "FLOPS", [str(flop.unload) for flop in flops]))
        header.write(table("bit", "FLOP_LOAD_INVERTS", "FLOPS", [str(flop.load) for flop in flops]))
        header.write(table("bit", "FLOP_CLOCK", "FLOPS", [str(flop.clock) for flop in flops]))
        header.write(table("int", "FLOP_GATE", "FLOPS", [str(flop.gate) for flop in flops]))
        header.write(table("bit", "GATE_CLOCK", "GATES", [str(clock) for clock in gate_clocks]))
        header.write(table("string", "GATE_NAME", "GATES", [f'"{gate}"' for gate in gates]))
        header.write(table("string", "FLOP_NAME", "FLOPS", [f'"{flop.name}"' for flop in flops]))
        header.write("\n")
        header.write("logic flop_data [FLOPS];\n")
        header.write("logic flop_state [FLOPS];\n")
        header.write("logic gate_enable [GATES];\n")
        header.write("\n")

        # Sample D, the stored bit and the gate enables of one clock
        # The enable is read from the net that the good netlist has on ENA,
        # so a copy with the pin tied still shows what the gate should do.
        header.write("task automatic sample_nets(input bit clock);\n")
        for clock in (0, 1):
            header.write(f"  if (clock == {clock}) begin\n")
            for index, gate in enumerate(gates):
                if gate_clocks[index] == clock:
                    net = instances[gate][1].get("ENA", "")
                    header.write(f"    gate_enable[{index}] = {reference(net, vectors)};\n")
            for index, flop in enumerate(flops):
                if flop.clock == clock:
                    pins = instances[flop.name][1]
                    header.write(f"    flop_data[{index}] = {reference(pins.get('D', ''), vectors)};\n")
                    header.write(f"    flop_state[{index}] = ~{reference(pins.get('QN', ''), vectors)};\n")
            header.write("  end\n")
        header.write("endtask\n")
    print(f"scan_chains: capture tables for {len(flops)} flops and {len(gates)} clock gates in {path}")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--header", required=True)
    parser.add_argument("--capture", help="write the capture testbench's tables here")
    parser.add_argument("--test-register", default="macro_test_q",
                        help="register of the macro bypass, which must sit on a chain")
    arguments = parser.parse_args()

    instances, drivers, loads, outputs = read_netlist(arguments.netlist)
    scan_flops = {name for name, (cell, _) in instances.items() if is_scan_flop(cell)}
    spares = {name for name in scan_flops if name.startswith("spare_")}
    scan_flops -= spares
    print(f"scan_chains: {arguments.netlist}: {len(instances)} cells, {len(scan_flops)} scan flops "
          f"and {len(spares)} spare flops, which stay off the chains")

    # Trace each chain and check its clock and its end
    faults = []
    lengths = []
    parities = []
    chains = []
    seen = {}
    for index in range(arguments.chains):
        flops, inverters, fault = trace(instances, drivers, index)
        roots = sorted({clock_root(instances, drivers, flop) for flop in flops})
        lengths.append(len(flops))
        parities.append((len(flops) + inverters) % 2)
        end = flops[-1] if flops else "-"
        print(f"scan_chains: chain {index}: {len(flops)} flops, {inverters} inverters, "
              f"clock {','.join(roots) or '-'}, ends on {end}")
        if fault:
            faults.append(f"chain {index} broken after {len(flops)} flops from its output: {fault}")
        else:
            chains.append((flops, unload_parities(instances, drivers, index, flops), parities[-1]))
        if len(roots) > 1:
            faults.append(f"chain {index} crosses clocks {', '.join(roots)}")
        for flop in flops:
            if flop in spares:
                faults.append(f"spare flop {flop} is on chain {index}")
            if flop in seen:
                faults.append(f"{flop} is on chains {seen[flop]} and {index}")
            seen[flop] = index
        if flops:
            last = flops[-1]
            source = data_source(instances, drivers, last)
            if source and clock_root(instances, drivers, source) != clock_root(instances, drivers, last):
                faults.append(f"chain {index} ends on {last}, a synchronizer's first stage")
            ports = [port for port in driven_ports(instances, loads, outputs, last)
                     if not port.startswith("n_scan_out")]
            if ports:
                print(f"scan_chains: note: chain {index} ends on {last}, which also drives {', '.join(ports)}")

    # Find the test register of the macro bypass on its chain
    test_register, test_place = find_test_register(instances, arguments.test_register, chains, seen)
    if test_place is None:
        faults.append(test_register)
        test_register = None
    else:
        chain, position, load = test_place
        print(f"scan_chains: test register {test_register} on chain {chain}, position {position} "
              f"of {lengths[chain]} counted from s_scan_in[{chain}]")

    # Count the synchronizer first stages on the chains
    first_stages = [flop for flop in seen
                    if (source := data_source(instances, drivers, flop))
                    and clock_root(instances, drivers, source) != clock_root(instances, drivers, flop)]
    print(f"scan_chains: {len(first_stages)} synchronizer first stages on the chains, checked at the chain ends")

    # Every scan flop must sit on exactly one chain
    orphans = sorted(scan_flops - set(seen))
    if orphans:
        faults.append(f"{len(orphans)} scan flops on no chain, first {orphans[0]}")
    print(f"scan_chains: {sum(lengths)} flops on chains, {len(scan_flops)} in the netlist")

    # Every flop behind a clock gate must be a scan flop on a chain
    gated = [name for name, (cell, _) in instances.items()
             if re.match(r"(SDF|DFF)", cell) and clock_path(instances, drivers, name)[1]]
    unscanned = sorted(name for name in gated if name not in seen)
    if unscanned:
        faults.append(f"{len(unscanned)} flops behind clock gates on no chain, first {unscanned[0]}")
    gates = sum(1 for name, (cell, _) in instances.items() if cell.startswith("ICG") and not name.startswith("spare_"))
    print(f"scan_chains: {len(gated)} flops behind {gates} clock gates, {len(gated) - len(unscanned)} of them on chains")

    # Write the lengths for the testbench
    with open(arguments.header, "w") as header:
        header.write(f"// Generated by tests/scan_chains.py from {arguments.netlist}\n")
        header.write(f"localparam int SCAN_CHAINS = {arguments.chains};\n")
        header.write(f"localparam int SCAN_LENGTH [SCAN_CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")
        header.write(f"localparam bit SCAN_INVERTS [SCAN_CHAINS] = '{{{', '.join(map(str, parities))}}};\n")
        if test_register:
            vectors = port_vectors(arguments.netlist)
            state = reference(instances[test_register][1].get("QN", ""), vectors).removeprefix("dut.")
            header.write(f"localparam int TEST_CHAIN = {chain};\n")
            header.write(f"localparam int TEST_POSITION = {position};\n")
            header.write(f"localparam bit TEST_LOAD_INVERTS = {load};\n")
            header.write(f"`define SCAN_TEST_STATE(path) (~path.{state.rstrip()} )\n")

    # Write the capture tables when every chain is whole
    if arguments.capture and not faults:
        faults += write_capture(arguments.capture, arguments.netlist, instances, drivers, chains, test_register)

    for fault in faults:
        print(f"scan_chains: FAIL {fault}")
    if faults:
        return 1
    print("scan_chains: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
