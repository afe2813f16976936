#!/usr/bin/env python3
"""Scan chain tracer for a flat netlist"""

import argparse
import re
import sys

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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--header", required=True)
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
    gates = sum(1 for cell, _ in instances.values() if cell.startswith("ICG"))
    print(f"scan_chains: {len(gated)} flops behind {gates} clock gates, {len(gated) - len(unscanned)} of them on chains")

    # Write the lengths for the testbench
    with open(arguments.header, "w") as header:
        header.write(f"// Generated by tests/scan_chains.py from {arguments.netlist}\n")
        header.write(f"localparam int SCAN_CHAINS = {arguments.chains};\n")
        header.write(f"localparam int SCAN_LENGTH [SCAN_CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")
        header.write(f"localparam bit SCAN_INVERTS [SCAN_CHAINS] = '{{{', '.join(map(str, parities))}}};\n")

    for fault in faults:
        print(f"scan_chains: FAIL {fault}")
    if faults:
        return 1
    print("scan_chains: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
