# Static IR drop over both levels
"""Usage: ir_sum.py BLOCK_REPORT.json PAIR_REPORT.json [LIMIT_PCT]

Adds the block's and the pair's worst static drop on each rail, from the
ir check of each level's sign-off report, and fails where a sum exceeds the
limit (3% of the supply by default) or a rail's figure is missing.
"""

import json
import re
import sys


def drops(path):
    with open(path) as handle:
        report = json.load(handle)
    check = report.get("checks", {}).get("ir")
    if not check:
        raise SystemExit(f"ir_sum: {path} has no ir check")
    if check.get("status") not in ("pass", "fail", "open"):
        raise SystemExit(f"ir_sum: the ir check in {path} did not run ({check.get('status')})")
    result = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = re.match(r"\s*([\d.]+) %", item.get("text", ""))
        if not match:
            raise SystemExit(f"ir_sum: unread item {name} in {path}: {item.get('text')}")
        result[name[len("drop/"):]] = float(match.group(1))
    if not result:
        raise SystemExit(f"ir_sum: no drop figure in {path}")
    return result


def main():
    if len(sys.argv) not in (3, 4):
        raise SystemExit(__doc__)
    limit = float(sys.argv[3]) if len(sys.argv) == 4 else 3.0
    block = drops(sys.argv[1])
    pair = drops(sys.argv[2])
    print(f"ir_sum: block {sys.argv[1]}, pair {sys.argv[2]}, limit {limit:.2f}% a rail")
    print(f"  {'rail':6} {'block %':>8} {'pair %':>8} {'sum %':>8}")
    failed = False
    for rail in sorted(set(block) | set(pair)):
        if rail not in block or rail not in pair:
            print(f"  {rail:6} missing at the {'block' if rail not in block else 'pair'}")
            failed = True
            continue
        total = block[rail] + pair[rail]
        verdict = "over" if total > limit else "ok"
        failed |= total > limit
        print(f"  {rail:6} {block[rail]:8.3f} {pair[rail]:8.3f} {total:8.3f}  {verdict}")
    print("FAIL ir sum" if failed else "PASS ir sum")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
