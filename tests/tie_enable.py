#!/usr/bin/env python3
"""Netlist copy with one clock gate's enable tied to a constant"""

import argparse
import re
import sys

from scan_chains import INSTANCE, clean


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("gate")
    parser.add_argument("output")
    parser.add_argument("--value", choices=("0", "1"), default="1")
    arguments = parser.parse_args()

    tie = f"1'b{arguments.value}"
    text = open(arguments.netlist).read()
    body = text.index(");") + 2

    # Find the gate and rewrite its ENA connection alone
    for match in INSTANCE.finditer(text, body):
        cell, name, pins = match.groups()
        if clean(name) != arguments.gate:
            continue
        if not cell.startswith("ICG"):
            print(f"tie_enable: FAIL {arguments.gate} is a {cell}, not a clock gate")
            return 1
        tied, count = re.subn(r"\.ENA\((.*?)\)(?=\s*,\s*\.|\s*$)", f".ENA({tie})", pins, flags=re.S)
        if count != 1:
            print(f"tie_enable: FAIL {arguments.gate} has {count} ENA connections")
            return 1
        start, end = match.span(3)
        with open(arguments.output, "w") as output:
            output.write(text[:start] + tied + text[end:])
        print(f"tie_enable: {arguments.gate} ENA tied to {tie} in {arguments.output}")
        return 0

    print(f"tie_enable: FAIL no instance {arguments.gate} in {arguments.netlist}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
