# Merge the timing models of the three modes into one view
"""Usage: merge_models.py FUNC.lib SHIFT.lib CAPTURE.lib FREE.lib BLOCK.lef OUT.lib

FUNC, SHIFT and CAPTURE are written with each mode's case analysis on
s_scan_en and s_test_mode, FREE with both test pins free. An arc that every
mode times alike is written once. An arc that differs is written under the
condition of each mode ("!s_test_mode", "s_test_mode & s_scan_en",
"s_test_mode & !s_scan_en"), or once under "s_test_mode" where shift and
capture agree, so that a parent's case analysis picks the mode's own figure.
Arcs that no mode times (those of the test pins themselves) come from FREE.
A clock's minimum period is func's alone, without a condition, because
timers check minimum_period whatever its condition, and shift and capture
run at 10 ns, far above their own minimum (the bypass paths' 1.6 ns at SS).
The cell's area is the outline's, from the block's LEF, where the tool writes
the sum of its cells.
"""

import re
import sys

TOLERANCE_PS = 0.5
TEMPLATE = re.compile(r"\btemplate_(\d+)\b")
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")
FUNCTIONS = {"n_scan_en": "s_scan_en", "n_test_mode": "s_test_mode",
             "win_x[0]": "0", "win_x[1]": "0", "win_y[0]": "0", "win_y[1]": "0"}


def read_model(path, tag):
    with open(path) as handle:
        text = handle.read()
    text = TEMPLATE.sub(lambda match: f"{tag}_template_{match.group(1)}", text)
    lines = text.split("\n")
    templates = {}
    template_lines = []
    pins = {}
    index = 0
    while index < len(lines):
        line = lines[index]
        match = re.match(r"  lu_table_template\((\w+)\) \{$", line)
        if match:
            end = index
            while lines[end] != "  }":
                end += 1
            block = lines[index:end + 1]
            templates[match.group(1)] = "\n".join(block[1:])
            template_lines.extend(block)
            index = end + 1
            continue
        match = re.match(r'    pin\("([^"]+)"\) \{$', line)
        if match:
            name = match.group(1)
            end = index + 1
            groups = []
            while lines[end] != "    }":
                if lines[end] == "      timing() {":
                    close = end
                    while lines[close] != "      }":
                        close += 1
                    groups.append(lines[end:close + 1])
                    end = close + 1
                else:
                    end += 1
            pins[name] = (index, end, groups)
            index = end + 1
            continue
        index += 1
    return {"lines": lines, "templates": templates, "template_lines": template_lines, "pins": pins}


def group_key(group):
    related = timing_type = ""
    early = False
    for line in group:
        stripped = line.strip()
        if stripped.startswith("related_pin :"):
            related = stripped.split('"')[1]
        elif stripped.startswith("timing_type :"):
            timing_type = stripped.split(":")[1].strip(" ;")
        elif stripped.startswith("sdf_cond :"):
            early = True
    return related, timing_type, early


def keyed(groups):
    # Early and late groups of one arc are kept together, since an arc
    # without a condition beside conditioned ones between the same pins is
    # taken as their default and dropped.
    result = {}
    for group in groups:
        related, timing_type, _ = group_key(group)
        result.setdefault((related, timing_type), []).append(group)
    return result


def expanded_numbers(group, templates):
    numbers = []
    for line in group:
        for name in re.findall(r"\((\w+_template_\d+)\)", line):
            numbers.extend(float(value) for value in NUMBER.findall(templates[name]))
        if "template" not in line:
            numbers.extend(float(value) for value in NUMBER.findall(line))
    return numbers


def same(groups_a, templates_a, groups_b, templates_b):
    if len(groups_a) != len(groups_b):
        return False
    for group_a, group_b in zip(groups_a, groups_b):
        numbers_a = expanded_numbers(group_a, templates_a)
        numbers_b = expanded_numbers(group_b, templates_b)
        if len(numbers_a) != len(numbers_b) or any(
                abs(a - b) > TOLERANCE_PS for a, b in zip(numbers_a, numbers_b)):
            return False
    return True


def conditioned(group, condition):
    for position, line in enumerate(group):
        if line.strip().startswith("timing_type :"):
            return group[:position + 1] + [f'        when : "{condition}";'] + group[position + 1:]
    raise SystemExit(f"merge: timing group without timing_type: {group[:3]}")


MODES = (("func", "!s_test_mode"), ("shift", "s_test_mode & s_scan_en"), ("capture", "s_test_mode & !s_scan_en"))


def main():
    if len(sys.argv) != 7:
        raise SystemExit(__doc__)
    models = {name: read_model(path, name) for (name, _), path in zip(MODES, sys.argv[1:4])}
    free = read_model(sys.argv[4], "free")
    for name, model in models.items():
        if set(model["pins"]) != set(free["pins"]):
            raise SystemExit(f"merge: the {name} model has other pins than the free one")

    # Build each pin's arcs
    merged = {}
    counts = {"all": 0, "by_mode": 0, "some_modes": 0, "func_period": 0, "free_only": 0}
    for name, (_, _, free_groups) in free["pins"].items():
        by_mode = {mode: keyed(models[mode]["pins"][name][2]) for mode, _ in MODES}
        free_keyed = keyed(free_groups)
        groups = []
        keys = [key for mode, _ in MODES for key in by_mode[mode]] + list(free_keyed)
        for key in dict.fromkeys(keys):
            present = [(mode, condition) for mode, condition in MODES if key in by_mode[mode]]
            if not present:
                groups.extend(free_keyed[key])
                counts["free_only"] += 1
                continue

            def alike(mode_a, mode_b):
                return same(by_mode[mode_a][key], models[mode_a]["templates"],
                            by_mode[mode_b][key], models[mode_b]["templates"])

            if len(present) == 3 and alike("func", "shift") and alike("func", "capture"):
                groups.extend(by_mode["func"][key])
                counts["all"] += 1
                continue
            if key[1] == "minimum_period" and key in by_mode["func"]:
                groups.extend(by_mode["func"][key])
                counts["func_period"] += 1
                continue
            counts["by_mode" if len(present) == 3 else "some_modes"] += 1
            if key in by_mode["shift"] and key in by_mode["capture"] and alike("shift", "capture"):
                present = [entry for entry in present if entry[0] == "func"] + [("shift", "s_test_mode")]
            for mode, condition in present:
                groups.extend(conditioned(group, condition) for group in by_mode[mode][key])
        merged[name] = groups

    # Write the free model's frame with the merged arcs and every template
    lines = free["lines"]
    output = []
    index = 0
    templates_written = False
    starts = {start: (name, end) for name, (start, end, _) in free["pins"].items()}
    while index < len(lines):
        line = lines[index]
        if line.startswith("  lu_table_template(") and not templates_written:
            for model in list(models.values()) + [free]:
                output.extend(model["template_lines"])
            templates_written = True
            while index < len(lines) and (lines[index].startswith("  lu_table_template(") or
                                          lines[index].startswith("    ") or lines[index] == "  }"):
                index += 1
            continue
        if index in starts:
            name, end = starts[index]
            body = lines[index:end]
            kept = []
            inside = False
            for entry in body:
                if entry == "      timing() {":
                    inside = True
                elif inside and entry == "      }":
                    inside = False
                elif not inside:
                    kept.append(entry)
                    if name in FUNCTIONS and entry == "      direction : output;":
                        kept.append(f'      function : "{FUNCTIONS[name]}";')
            output.extend(kept)
            for group in merged[name]:
                output.extend(group)
            output.append(lines[end])
            index = end + 1
            continue
        output.append(line)
        index += 1
    if not templates_written:
        raise SystemExit("merge: no lu_table_template in the free model")
    missing = [name for name in FUNCTIONS if name not in merged]
    if missing:
        raise SystemExit(f"merge: no pin {missing}")

    text = "\n".join(output)
    text = text.replace("/* generated-by:", "/* Merged by flow/merge_models.py from the func, shift, capture and free models.\n   generated-by:", 1)
    with open(sys.argv[5]) as handle:
        size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", handle.read(), re.M)
    if not size:
        raise SystemExit(f"merge: no SIZE in {sys.argv[5]}")
    area = float(size.group(1)) * float(size.group(2))
    text, count = re.subn(r"^    area : [\d.]+;$", f"    area : {area:.3f};", text, count=1, flags=re.M)
    if count != 1:
        raise SystemExit("merge: no cell area in the free model")
    with open(sys.argv[6], "w") as handle:
        handle.write(text)
    print("merge: " + ", ".join(f"{key} {value}" for key, value in counts.items()) + f" arcs, area {area:.3f} um2, {sys.argv[6]}")


if __name__ == "__main__":
    main()
