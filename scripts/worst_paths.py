#!/usr/bin/env python3
# Worst paths of a sign-off run

import argparse
import re
import sys
from pathlib import Path

NUMBER = re.compile(r"-?\d+(?:\.\d+)?")
CHECK_LINES = ("library setup time", "library hold time", "library recovery time",
               "library removal time", "output external delay")


class ReportError(Exception):
    pass


# Map each leading number of a table line to the header column that it ends under
def split_columns(header, line):
    ends = {match.end(): match.group() for match in re.finditer(r"\S+", header) if match.group() != "Description"}
    values = {}
    for match in re.finditer(r"\S+", line):
        if not NUMBER.fullmatch(match.group()):
            return values, line[match.start():].strip()
        column = min(ends, key=lambda end: abs(end - match.end()))
        if abs(column - match.end()) > 2 or ends[column] in values:
            raise ReportError(f"number out of its column: {line.strip()}")
        values[ends[column]] = float(match.group())
    return values, ""


def parse_row(header, line):
    values, text = split_columns(header, line)
    edge = ""
    if text[:2] in ("^ ", "v "):
        edge, text = text[0], text[2:]
    pin, cell = text, ""
    found = re.match(r"(\S+) \((.+)\)$", text)
    if edge and found:
        pin, cell = found.groups()
    return {"delay": values.get("Delay"), "time": values.get("Time"), "cap": values.get("Cap"),
            "edge": edge, "pin": pin, "cell": cell, "text": text}


def parse_path(block):
    lines = block.splitlines()
    path = {"startpoint": "", "endpoint": "", "start_kind": "", "end_kind": "", "group": "", "type": ""}
    index = 0
    while index < len(lines) and not lines[index].lstrip().startswith("Fanout") \
            and "Description" not in lines[index]:
        line = lines[index]
        for key, label in (("startpoint", "Startpoint:"), ("endpoint", "Endpoint:")):
            if line.startswith(label):
                words = line[len(label):].strip()
                path[key] = words.split(" (")[0]
                if "(" in words:
                    path[key.replace("point", "_kind")] = words[words.index("(") + 1:].rstrip(")")
                elif index + 1 < len(lines) and lines[index + 1].strip().startswith("("):
                    path[key.replace("point", "_kind")] = lines[index + 1].strip().strip("()")
        if line.startswith("Path Group:"):
            path["group"] = line.split(":", 1)[1].strip()
        if line.startswith("Path Type:"):
            path["type"] = line.split(":", 1)[1].strip()
        index += 1
    if index == len(lines) or not path["startpoint"] or not path["endpoint"] or path["type"] not in ("max", "min"):
        raise ReportError(f"path without a header or table near '{lines[0].strip() if lines else ''}'")
    header = lines[index]

    # Split the table at the arrival and the required time
    rows = []
    for line in lines[index + 2:]:
        if not line.strip() or set(line.strip()) == {"-"}:
            continue
        rows.append(parse_row(header, line))
    texts = [row["text"] for row in rows]
    try:
        arrival_at = texts.index("data arrival time")
        required_at = texts.index("data required time")
        slack_row = next(row for row in rows if row["text"].startswith("slack"))
    except (ValueError, StopIteration):
        raise ReportError(f"no arrival, required time or slack in the path to {path['endpoint']}")
    arrival_rows, required_rows = rows[:arrival_at], rows[arrival_at + 1:required_at]
    path["arrival"] = rows[arrival_at]["time"]
    path["required"] = required_rows[-1]["time"] if required_rows else rows[required_at]["time"]
    path["slack"] = slack_row["time"] if slack_row["time"] is not None else slack_row["delay"]
    if None in (path["arrival"], path["required"], path["slack"]):
        raise ReportError(f"unreadable times in the path to {path['endpoint']}")

    # Find the launch clock at the start register's clock pin, or at the reference pin of an input delay
    start_instance = path["startpoint"] + "/"
    edge_time = 0.0
    launch = None
    data_from = 0
    for position, row in enumerate(arrival_rows):
        if row["text"].startswith("clock ") and row["text"].endswith("edge)"):
            edge_time = row["time"]
        elif row["text"] == "input external delay":
            path["external"] = row["delay"]
            launch = arrival_rows[position - 1]["time"] - edge_time if position else 0.0
            data_from = position + 1
            break
        elif row["pin"].startswith(start_instance) and row["cap"] is None and row["edge"]:
            launch = row["time"] - edge_time
            data_from = position + 1
            break
    if launch is None:
        launch = 0.0
        data_from = next((position for position, row in enumerate(arrival_rows) if row["edge"]), 0)
    path["launch"] = launch
    path["data_start"] = arrival_rows[data_from - 1]["time"] if data_from else 0.0
    path["data"] = [row for row in arrival_rows[data_from:] if row["edge"] and row["delay"] is not None]

    # Read the capture clock, the uncertainty, the pessimism removed and the check
    capture_edge = 0.0
    capture = None
    path["uncertainty"] = path["crpr"] = path["check"] = 0.0
    path["check_name"] = ""
    for row in required_rows:
        if row["text"].startswith("clock ") and row["text"].endswith("edge)"):
            capture_edge = row["time"]
        elif row["edge"]:
            capture = row["time"] - capture_edge
        elif row["text"] == "clock uncertainty":
            path["uncertainty"] = row["delay"]
        elif row["text"] == "clock reconvergence pessimism":
            path["crpr"] = row["delay"]
        elif row["text"] in ("max_delay", "min_delay"):
            path["bound"] = (row["text"], row["delay"])
        elif row["text"] in CHECK_LINES:
            path["check"] = row["delay"] if path["type"] == "min" else -row["delay"]
            path["check_name"] = row["text"]
    path["capture"] = capture

    # Hold the parsed figures to the report's own sums
    sign = 1 if path["type"] == "max" else -1
    digits = max(len(match.split(".")[1]) if "." in match else 0 for match in NUMBER.findall(block))
    tolerance = 1.5 * 10 ** -digits
    if abs(sign * (path["required"] - path["arrival"]) - path["slack"]) > tolerance:
        raise ReportError(f"slack of the path to {path['endpoint']} does not match its arrival and required times")
    if path["data"] and abs(path["data"][-1]["time"] - path["arrival"]) > tolerance:
        raise ReportError(f"data path to {path['endpoint']} does not end at its arrival time")
    return path


def parse_report(file):
    if not file.is_file():
        raise ReportError(f"{file} is missing")
    text = file.read_text()
    blocks = re.split(r"\n(?=Startpoint: )", text)
    paths = [parse_path(block) for block in blocks if block.lstrip().startswith("Startpoint:")]
    if not paths:
        raise ReportError(f"{file} holds no path")
    return paths


# Read the worst slacks, every endpoint's slack and the gates' enable pins from the timer's table
def read_facts(file):
    if not file.is_file():
        raise ReportError(f"{file} is missing")
    worst, slacks, arcs, instances = {}, [], {}, {}
    for line in file.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "worst" and len(fields) == 3:
            worst[fields[1]] = float(fields[2])
        elif fields[0] == "slack" and len(fields) >= 7:
            slacks.append({"side": fields[1], "role": fields[2], "slack": float(fields[4]),
                           "pin": fields[5], "start": fields[6]})
        elif fields[0] == "cell_arc" and len(fields) >= 5:
            arcs.setdefault(fields[1], set()).add((fields[2], fields[3], fields[4]))
        elif fields[0] == "cell" and len(fields) >= 3:
            instances[fields[1]] = fields[3:]
    if set(worst) != {"max", "min"} or not slacks:
        raise ReportError(f"{file} holds no worst slack or no endpoint slacks")

    # Take as a clock gate every cell whose setup check is clocked by a pin that also drives an output
    enables = set()
    for cell, cell_arcs in arcs.items():
        passing = {start for role, start, _ in cell_arcs if role == "combinational"}
        checked = {(start, end) for role, start, end in cell_arcs if role == "setup" and start in passing}
        for _, end in checked:
            enables.update(f"{instance}/{end}" for instance in instances.get(cell, []))
    return worst, slacks, enables


def ps(value):
    return value * 1000.0


def describe(title, path, worst=None):
    lines = [f"{title}: slack {ps(path['slack']):+.1f} ps"]
    lines.append(f"  start  {path['startpoint']} ({path['start_kind']})")
    lines.append(f"  end    {path['endpoint']} ({path['end_kind']}), group {path['group']}")

    # List the largest increments of the data path
    data = path["data"]
    stages = [row for row in data if row["cap"] is not None]
    wires = sum(row["delay"] for row in data if row["cap"] is None)
    total = path["arrival"] - path["data_start"]
    summary = f"  data path {ps(total):.1f} ps in {len(stages)} stage{'' if len(stages) == 1 else 's'}"
    if len(data) - len(stages) > 1:
        summary += f", {ps(wires):.1f} ps of it on wires"
    lines.append(summary)
    for row in sorted(data, key=lambda row: row["delay"], reverse=True)[:3]:
        where = f"{row['pin']} ({row['cell']})" if row["cell"] else row["pin"]
        lines.append(f"    {ps(row['delay']):6.1f} ps  {where}")

    # Compare the clocks and give the check
    # An input or output delay counts from its reference pin, whose clock
    # arrival then stands for the launch or the capture clock.
    if "external" in path:
        lines.append(f"  input external delay {ps(path['external']):.1f} ps")
    launch_at = "input delay's reference pin" if "external" in path else "start register"
    if path["capture"] is None and "bound" in path:
        name, bound = path["bound"]
        lines.append(f"  launch clock {ps(path['launch']):.1f} ps at the {launch_at}, no capture clock under "
                     f"{name} {ps(bound):.1f} ps")
    elif path["capture"] is None:
        lines.append(f"  launch clock {ps(path['launch']):.1f} ps at the {launch_at}, capture clock ideal")
    else:
        skew = path["capture"] - path["launch"]
        check = "setup" if path["type"] == "max" else "hold"
        effect = f"costs {check} slack" if (skew < 0) == (check == "setup") else f"gives {check} slack"
        if abs(ps(skew)) < 0.05:
            effect = "no effect"
        lines.append(f"  launch clock {ps(path['launch']):.1f} ps at the {launch_at}, capture clock "
                     f"{ps(path['capture']):.1f} ps, skew {ps(skew):+.1f} ps (capture minus launch, {effect})")
    lines.append(f"  {path['check_name'] or 'check'} {ps(path['check']):.1f} ps, uncertainty "
                 f"{ps(abs(path['uncertainty'])):.1f} ps, pessimism removed {ps(abs(path['crpr'])):.1f} ps")
    if worst is not None:
        lines.append(f"  the timer's worst slack of the view is {ps(worst):+.1f} ps")
    return "\n".join(lines)


def worst_path(file):
    paths = parse_report(file)
    return min(paths, key=lambda path: path["slack"])


def main():
    parser = argparse.ArgumentParser(description="Print the worst sign-off paths and what dominates them.")
    parser.add_argument("run", type=Path, help="sign-off run folder of one design, such as build/signoff/zblend")
    parser.add_argument("--gating", type=Path,
                        help="output folder of scripts/gating_report.tcl, with MODE/CORNER/setup.rpt and hold.rpt")
    arguments = parser.parse_args()
    timing = arguments.run / "timing"
    failures = []

    # Take the worst path of each view and hold it to the timer's worst slack
    # The reports give four digits in ns and the table six, so they agree to 0.06 ps.
    views = (("func setup SS", "func", "SS", "setup", "max"), ("func hold FF", "func", "FF", "hold", "min"),
             ("shift setup SS", "shift", "SS", "setup", "max"), ("shift hold FF", "shift", "FF", "hold", "min"),
             ("capture setup SS", "capture", "SS", "setup", "max"), ("capture hold FF", "capture", "FF", "hold", "min"))
    gate_slacks = {"setup": [], "hold": []}
    for title, mode, corner, kind, side in views:
        folder = timing / mode / corner
        print(f"worst_paths: reading {folder / (kind + '.rpt')}", flush=True)
        try:
            worst, slacks, enables = read_facts(folder / "sta.tsv")
        except ReportError as error:
            failures.append(str(error))
            continue
        if not enables:
            failures.append(f"{title}: no clock gate in {folder / 'sta.tsv'}")
        gate_slacks[kind] += [(entry["slack"], mode, corner, entry) for entry in slacks
                              if entry["pin"] in enables and entry["side"] == side]
        try:
            path = worst_path(folder / f"{kind}.rpt")
        except ReportError as error:
            failures.append(str(error))
            continue
        if abs(path["slack"] - worst[side]) > 0.00006:
            failures.append(f"{title}: worst path of {kind}.rpt at {ps(path['slack']):.1f} ps, "
                            f"the timer's worst at {ps(worst[side]):.1f} ps")
            continue
        print(describe(title, path, worst[side]))
        print()

    # Find the worst clock gating checks in the timer's table of every endpoint
    for kind in ("setup", "hold"):
        if not gate_slacks[kind]:
            failures.append(f"no {kind} check at a clock gate enable")
            continue
        slack, mode, corner, entry = min(gate_slacks[kind], key=lambda item: item[0])
        print(f"worst gating {kind}: slack {ps(slack):+.1f} ps in {mode} at {corner}")
        print(f"  start  {entry['start']}")
        print(f"  end    {entry['pin']}")
        if arguments.gating is None:
            print("  no sign-off report holds this path; pass --gating with the output of scripts/gating_report.tcl")
            print()
            continue
        try:
            path = worst_path(arguments.gating / mode / corner / f"{kind}.rpt")
        except ReportError as error:
            failures.append(str(error))
            continue
        print(describe(f"  gating report, {mode} {kind} {corner}", path))
        if not entry["pin"].startswith(path["endpoint"] + "/"):
            print(f"  note that the gating report's worst ends at {path['endpoint']}")
        print(f"  the gating report differs from the sign-off timer by {ps(path['slack'] - slack):+.1f} ps")
        print()

    for failure in failures:
        print(f"FAIL worst_paths: {failure}")
    if failures:
        sys.exit(1)
    print("PASS worst_paths: every report read and matched to the timer's worst slack")


if __name__ == "__main__":
    main()
