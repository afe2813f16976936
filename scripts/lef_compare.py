#!/usr/bin/env python3
# Abstract outline and pin comparison

import argparse
import sys
from decimal import Decimal, InvalidOperation

PIN_SHAPES = ("RECT", "POLYGON")


class LefError(Exception):
    pass


def statements(path):
    """Yield each statement of a LEF file as (line number, words)."""
    words = []
    start = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0]
            for word in line.split():
                if start is None:
                    start = number
                if word == ";":
                    yield start, words
                    words, start = [], None
                elif word.endswith(";"):
                    words.append(word[:-1])
                    yield start, words
                    words, start = [], None
                else:
                    words.append(word)
            # Block statements such as END, PORT and OBS end without a semicolon
            if words and words[0] in ("END", "PORT", "OBS", "UNITS", "MACRO", "PIN", "PROPERTYDEFINITIONS"):
                yield start, words
                words, start = [], None
    if words:
        raise LefError(f"{path}:{start}: statement without an end: {' '.join(words)}")


def number(path, line, word):
    try:
        return Decimal(word)
    except InvalidOperation:
        raise LefError(f"{path}:{line}: '{word}' is not a number")


def read_macros(path):
    """Return {macro name: {'size': (w, h), 'pins': {name: pin}}} of a LEF file."""
    macros = {}
    macro = pin = None
    in_port = in_obs = False
    layer = None
    for line, words in statements(path):
        keyword = words[0]

        # Macro level
        if pin is None and macro is not None and not in_obs:
            if keyword == "END" and words[1:] == [macro["name"]]:
                macro = None
            elif keyword == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    raise LefError(f"{path}:{line}: unparsed SIZE: {' '.join(words)}")
                macro["size"] = (number(path, line, words[1]), number(path, line, words[3]))
            elif keyword == "PIN":
                name = words[1]
                if name in macro["pins"]:
                    raise LefError(f"{path}:{line}: pin {name} is defined twice")
                pin = {"name": name, "attributes": {}, "shapes": []}
                macro["pins"][name] = pin
            elif keyword == "OBS":
                in_obs = True
            elif keyword == "END":
                raise LefError(f"{path}:{line}: unexpected {' '.join(words)} in macro {macro['name']}")
            else:
                macro["attributes"][keyword] = " ".join(words[1:])
            continue

        # Obstructions are not compared
        if in_obs:
            if words == ["END"]:
                in_obs = False
            continue

        # Pin level
        if pin is not None:
            if in_port:
                if keyword == "END":
                    in_port = False
                    layer = None
                elif keyword == "LAYER":
                    layer = words[1]
                elif keyword in PIN_SHAPES:
                    if layer is None:
                        raise LefError(f"{path}:{line}: {keyword} before any LAYER in pin {pin['name']}")
                    points = tuple(number(path, line, word) for word in words[1:])
                    if keyword == "RECT" and len(points) != 4:
                        raise LefError(f"{path}:{line}: unparsed RECT: {' '.join(words)}")
                    pin["shapes"].append((layer, keyword, points))
                else:
                    raise LefError(f"{path}:{line}: unparsed port statement in pin {pin['name']}: {' '.join(words)}")
            elif keyword == "PORT":
                in_port = True
            elif keyword == "END":
                if words[1:] != [pin["name"]]:
                    raise LefError(f"{path}:{line}: {' '.join(words)} closes pin {pin['name']}")
                pin["shapes"].sort()
                pin = None
            else:
                pin["attributes"][keyword] = " ".join(words[1:])
            continue

        # File level
        if keyword == "MACRO":
            name = words[1]
            macro = {"name": name, "size": None, "attributes": {}, "pins": {}}
            macros[name] = macro
    if macro is not None:
        raise LefError(f"{path}: macro {macro['name']} is not closed")
    for name, macro in macros.items():
        if macro["size"] is None:
            raise LefError(f"{path}: macro {name} has no SIZE")
        if not macro["pins"]:
            raise LefError(f"{path}: macro {name} has no pins")
    return macros


def pick_macro(path, macros, name):
    if name:
        if name not in macros:
            raise LefError(f"{path}: no macro {name}")
        return macros[name]
    if len(macros) != 1:
        raise LefError(f"{path}: {len(macros)} macros, name one with --macro")
    return next(iter(macros.values()))


def side(shape, size):
    """Name the edge that a pin shape touches, with its offset along that edge."""
    layer, kind, points = shape
    xs, ys = points[0::2], points[1::2]
    width, height = size
    if min(xs) == 0:
        return f"{layer} west y {min(ys)}"
    if max(xs) == width:
        return f"{layer} east y {min(ys)}"
    if min(ys) == 0:
        return f"{layer} south x {min(xs)}"
    if max(ys) == height:
        return f"{layer} north x {min(xs)}"
    return f"{layer} inside at {min(xs)} {min(ys)}"


def describe(pin, size):
    return ", ".join(f"{side(shape, size)} {shape[1]} {' '.join(str(p) for p in shape[2])}" for shape in pin["shapes"])


def compare(before, after):
    """Return the list of differences between two macros."""
    differences = []
    if before["size"] != after["size"]:
        differences.append(
            "SIZE {} BY {} became {} BY {}".format(*before["size"], *after["size"]))
    for key in sorted(set(before["attributes"]) | set(after["attributes"])):
        old_value = before["attributes"].get(key, "(none)")
        new_value = after["attributes"].get(key, "(none)")
        if old_value != new_value:
            differences.append(f"{key} {old_value} became {new_value}")
    for name in sorted(set(before["pins"]) - set(after["pins"])):
        differences.append(f"pin {name} is missing")
    for name in sorted(set(after["pins"]) - set(before["pins"])):
        differences.append(f"pin {name} is new")
    for name in sorted(set(before["pins"]) & set(after["pins"])):
        old, new = before["pins"][name], after["pins"][name]
        if old["shapes"] != new["shapes"]:
            differences.append(
                f"pin {name}: {describe(old, before['size'])} became {describe(new, after['size'])}")
        for key in sorted(set(old["attributes"]) | set(new["attributes"])):
            old_value = old["attributes"].get(key, "(none)")
            new_value = new["attributes"].get(key, "(none)")
            if old_value != new_value:
                differences.append(f"pin {name}: {key} {old_value} became {new_value}")
    return differences


def edge_counts(macro):
    counts = {}
    for pin in macro["pins"].values():
        for shape in pin["shapes"]:
            key = " ".join(side(shape, macro["size"]).split()[:2])
            counts[key] = counts.get(key, 0) + 1
    return ", ".join(f"{key} {counts[key]}" for key in sorted(counts))


def main():
    parser = argparse.ArgumentParser(description="Compare the outline and pins of two LEF abstracts.")
    parser.add_argument("before", help="LEF of the released block")
    parser.add_argument("after", help="LEF of the new block")
    parser.add_argument("--macro", help="macro to compare, where a file holds several")
    arguments = parser.parse_args()

    try:
        chosen = []
        for path in (arguments.before, arguments.after):
            print(f"lef_compare: reading {path}")
            macro = pick_macro(path, read_macros(path), arguments.macro)
            print("lef_compare: macro {}, SIZE {} BY {}, {} pins".format(
                macro["name"], *macro["size"], len(macro["pins"])))
            print(f"lef_compare: pin shapes by layer and edge: {edge_counts(macro)}")
            chosen.append(macro)
    except (OSError, LefError) as error:
        print(f"lef_compare: FAIL cannot compare: {error}")
        return 2

    differences = compare(*chosen)
    for difference in differences:
        print(f"lef_compare: {difference}")
    if differences:
        noun = "difference" if len(differences) == 1 else "differences"
        print(f"FAIL lef_compare: {len(differences)} {noun} in outline and pins")
        return 1
    print("PASS lef_compare: same SIZE, CLASS and origin, and every pin has the same layers, shapes, direction and use")
    return 0


if __name__ == "__main__":
    sys.exit(main())
