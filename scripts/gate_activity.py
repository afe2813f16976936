#!/usr/bin/env python3
"""Clock gate activity on the sign-off workload"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "tests"))
from scan_chains import clock_path, read_netlist  # noqa: E402

ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')


def read_activity(path):
    rates = {}
    for line in open(path):
        match = ACTIVITY.match(line)
        if match:
            rates[match.group(1).replace("\\", "")] = float(match.group(2))
    return rates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("activity")
    arguments = parser.parse_args()

    # Read the final netlist and the workload's toggle rates
    instances, drivers, _loads, _outputs = read_netlist(arguments.netlist)
    rates = read_activity(arguments.activity)
    print(f"gate_activity: {arguments.netlist}, {len(instances)} cells")
    print(f"gate_activity: {arguments.activity}, {len(rates)} pins")

    # Sort every flop by its clock and gate
    flops = {}
    for name, (cell, _pins) in instances.items():
        if re.match(r"(SDF|DFF|ASYNC)", cell):
            flops[name] = clock_path(instances, drivers, name)
    faults = []
    for clock in ("clk", "pclk"):
        if clock not in rates:
            faults.append(f"no toggle rate for the clock {clock}")

    # Share of edges that each gate passes, and of flop edges per clock
    gates = sorted(name for name, (cell, _pins) in instances.items()
                   if cell.startswith("ICG") and not name.startswith("spare_"))
    spare_gates = sum(1 for name, (cell, _pins) in instances.items()
                      if cell.startswith("ICG") and name.startswith("spare_"))
    print(f"gate_activity: {len(gates)} clock gates, and {spare_gates} spare gates left out")
    edges = {}
    print(f"{'gate':60} {'clock':5} {'flops':>5} {'open':>7}")
    for gate in gates:
        clock, _ = clock_path(instances, drivers, gate)
        behind = sum(1 for root, owner in flops.values() if owner == gate)
        key = f"{gate}.GCLK"
        if key not in rates or clock not in rates:
            faults.append(f"no toggle rate for {key} or its clock {clock}")
            continue
        share = rates[key] / rates[clock]
        print(f"{gate:60} {clock:5} {behind:5d} {100 * share:6.1f}%")
        total = edges.setdefault(clock, [0, 0.0])
        total[0] += behind
        total[1] += behind * share

    # Sum up each clock
    for clock in sorted({root for root, _ in flops.values() if root}):
        count = sum(1 for root, _ in flops.values() if root == clock)
        gated, passed = edges.get(clock, [0, 0.0])
        free = count - gated
        received = free + passed
        print(f"gate_activity: {clock}: {count} flops, {gated} behind gates ({100 * gated / max(count, 1):.1f}%), "
              f"flop clock edges {100 * received / max(count, 1):.1f}% of an ungated design")

    for fault in faults:
        print(f"gate_activity: FAIL {fault}")
    if faults:
        return 1
    print("gate_activity: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
