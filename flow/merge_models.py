# Merge the timing models of both modes into one view
"""Usage: merge_models.py FUNC.lib SHIFT.lib FREE.lib BLOCK.lef OUT.lib

FUNC and SHIFT are written with each mode's case analysis on s_scan_en and
s_test_mode, FREE with both test pins free. An arc that both modes time alike
is written once. An arc that differs is written twice, under
when "!s_test_mode" and when "s_test_mode", so that a parent's case analysis
picks the mode's own figure. Arcs that neither mode times (those of the test
pins themselves) come from FREE. The cell's area is the outline's, from the
block's LEF, where the tool writes the sum of its cells.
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


def main():
    if len(sys.argv) != 6:
        raise SystemExit(__doc__)
    func = read_model(sys.argv[1], "func")
    shift = read_model(sys.argv[2], "shift")
    free = read_model(sys.argv[3], "free")
    for name, model in (("func", func), ("shift", shift)):
        if set(model["pins"]) != set(free["pins"]):
            raise SystemExit(f"merge: the {name} model has other pins than the free one")

    # Build each pin's arcs
    merged = {}
    counts = {"both": 0, "by_mode": 0, "func_only": 0, "shift_only": 0, "free_only": 0}
    for name, (_, _, free_groups) in free["pins"].items():
        func_groups = keyed(func["pins"][name][2])
        shift_groups = keyed(shift["pins"][name][2])
        free_keyed = keyed(free_groups)
        groups = []
        for key in list(dict.fromkeys(list(func_groups) + list(shift_groups) + list(free_keyed))):
            in_func, in_shift = key in func_groups, key in shift_groups
            if in_func and in_shift:
                if same(func_groups[key], func["templates"], shift_groups[key], shift["templates"]):
                    groups.extend(func_groups[key])
                    counts["both"] += 1
                else:
                    groups.extend(conditioned(group, "!s_test_mode") for group in func_groups[key])
                    groups.extend(conditioned(group, "s_test_mode") for group in shift_groups[key])
                    counts["by_mode"] += 1
            elif in_func:
                groups.extend(conditioned(group, "!s_test_mode") for group in func_groups[key])
                counts["func_only"] += 1
            elif in_shift:
                groups.extend(conditioned(group, "s_test_mode") for group in shift_groups[key])
                counts["shift_only"] += 1
            else:
                groups.extend(free_keyed[key])
                counts["free_only"] += 1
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
            output.extend(func["template_lines"] + shift["template_lines"] + free["template_lines"])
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
    text = text.replace("/* generated-by:", "/* Merged by flow/merge_models.py from the func, shift and free models.\n   generated-by:", 1)
    with open(sys.argv[4]) as handle:
        size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", handle.read(), re.M)
    if not size:
        raise SystemExit(f"merge: no SIZE in {sys.argv[4]}")
    area = float(size.group(1)) * float(size.group(2))
    text, count = re.subn(r"^    area : [\d.]+;$", f"    area : {area:.3f};", text, count=1, flags=re.M)
    if count != 1:
        raise SystemExit("merge: no cell area in the free model")
    with open(sys.argv[5], "w") as handle:
        handle.write(text)
    print("merge: " + ", ".join(f"{key} {value}" for key, value in counts.items()) + f" arcs, area {area:.3f} um2, {sys.argv[5]}")


if __name__ == "__main__":
    main()
