#!/usr/bin/env python3
# Reset arcs in the timing views
"""Usage: reset_arcs.py VIEW.lib [VIEW.lib ...]

Each view must time, in func, the fall of the outputs that a synchronized
reset gates from their reset pin: pix_in_tready, mv_tready, ref_tready,
win_valid and pix_out_valid from rst_n, and s_pready from presetn. An arc
counts for func when it has no condition or the condition !s_test_mode.
"""

import re
import sys

GATED = {"rst_n": ["pix_in_tready", "mv_tready", "ref_tready", "win_valid", "pix_out_valid"],
         "presetn": ["s_pready"]}
FUNC_CONDITIONS = {None, "!s_test_mode"}


def pin_blocks(text):
    blocks = {}
    for match in re.finditer(r'^    pin\("([^"]+)"\) \{$', text, re.M):
        end = text.index("\n    }\n", match.end())
        blocks[match.group(1)] = text[match.end():end]
    return blocks


def timing_groups(block):
    groups = []
    for match in re.finditer(r"^      timing\(\) \{$", block, re.M):
        end = block.index("\n      }", match.end())
        groups.append(block[match.end():end])
    return groups


def field(group, name):
    match = re.search(rf'^\s*{name} : "?([^";]+)"?;', group, re.M)
    return match.group(1) if match else None


def worst_fall(group):
    match = re.search(r"cell_fall\([^)]*\) \{(.*?)\n\s*\}", group, re.S)
    if not match:
        return None
    values = re.search(r'values\s*\((.*?)\);', match.group(1), re.S)
    numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", values.group(1))]
    return max(numbers) if numbers else None


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    failures = 0
    for path in sys.argv[1:]:
        print(f"reset arcs: {path}", flush=True)
        try:
            text = open(path).read()
        except OSError as error:
            print(f"FAIL reset arcs: {error}")
            failures += 1
            continue
        unit = re.search(r'time_unit : "([^"]+)"', text)
        blocks = pin_blocks(text)
        for reset, outputs in GATED.items():
            for output in outputs:
                if output not in blocks:
                    print(f"FAIL reset arcs: no pin {output}")
                    failures += 1
                    continue
                arcs = [group for group in timing_groups(blocks[output])
                        if field(group, "related_pin") == reset and field(group, "when") in FUNC_CONDITIONS]
                falls = [worst_fall(group) for group in arcs]
                falls = [value for value in falls if value is not None]
                if not falls:
                    print(f"FAIL reset arcs: no func fall arc from {reset} to {output}")
                    failures += 1
                    continue
                print(f"reset arcs: {reset} to {output}, fall up to {max(falls):g} "
                      f"({unit.group(1) if unit else 'unit unknown'}) at the largest slew and load", flush=True)
    if failures:
        print(f"FAIL reset arcs: {failures} missing")
        sys.exit(1)
    print("PASS reset arcs")


if __name__ == "__main__":
    main()
