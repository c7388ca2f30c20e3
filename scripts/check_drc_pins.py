#!/usr/bin/env python3
# ============================================================================
# check_drc_pins.py
# DRC markers of one rule against the arrays' supply pins
# ============================================================================

import argparse
import os
import re
import sys
from collections import Counter

# Coordinates are held in units of 0.1 nm, because the sign-off writes
# marker corners to four decimals.
UNITS = 10000

# x' = a x + b y, y' = c x + d y
ORIENTATIONS = {
    "N": (1, 0, 0, 1),
    "S": (-1, 0, 0, -1),
    "W": (0, -1, 1, 0),
    "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1),
    "FS": (1, 0, 0, -1),
    "FW": (0, 1, 1, 0),
    "FE": (0, -1, -1, 0),
}


class InputError(Exception):
    pass


def to_units(text, scale=UNITS):
    try:
        return round(float(text) * scale)
    except ValueError:
        raise InputError(f"not a number: {text}") from None


def normal(rect):
    x1, y1, x2, y2 = rect
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def microns(value):
    return f"{value / UNITS:.4f}".rstrip("0").rstrip(".")


# ============================================================================
# Placement transform
# ============================================================================

class Placement:
    def __init__(self, orient, x, y, width, height):
        if orient not in ORIENTATIONS:
            raise InputError(f"unknown orientation {orient}")
        self.matrix = ORIENTATIONS[orient]
        corners = [self.turn(0, 0), self.turn(width, height)]
        self.dx = x - min(c[0] for c in corners)
        self.dy = y - min(c[1] for c in corners)
        self.bbox = self.apply((0, 0, width, height))

    def turn(self, x, y):
        a, b, c, d = self.matrix
        return (a * x + b * y, c * x + d * y)

    def apply(self, rect):
        x1, y1 = self.turn(rect[0], rect[1])
        x2, y2 = self.turn(rect[2], rect[3])
        return normal((x1 + self.dx, y1 + self.dy, x2 + self.dx, y2 + self.dy))


# ============================================================================
# LEF pins
# ============================================================================

def lef_tokens(path):
    with open(path) as lef:
        for line in lef:
            for token in line.split("#")[0].replace(";", " ; ").split():
                yield token


def skip_statement(tokens):
    for token in tokens:
        if token == ";":
            return
    raise InputError("LEF ends inside a statement")


def read_port(tokens, pin, path):
    layer = None
    rects = []
    for token in tokens:
        if token == "END":
            return rects
        if token == "LAYER":
            layer = next(tokens)
            skip_statement(tokens)
        elif token == "RECT":
            values = []
            for value in tokens:
                if value == ";":
                    break
                values.append(value)
            if values[:1] == ["MASK"]:
                values = values[2:]
            if len(values) != 4 or layer is None:
                raise InputError(f"{path}: pin {pin}: unreadable RECT {' '.join(values)}")
            rects.append((layer, normal(tuple(to_units(value) for value in values))))
        elif token in ("POLYGON", "VIA"):
            raise InputError(f"{path}: pin {pin}: {token} shapes are not read")
        else:
            skip_statement(tokens)
    raise InputError(f"{path}: pin {pin}: LEF ends inside a PORT")


def read_pin(tokens, name, path):
    pin = {"use": "SIGNAL", "rects": []}
    for token in tokens:
        if token == "END":
            if next(tokens) != name:
                raise InputError(f"{path}: pin {name} ends under another name")
            return pin
        if token == "USE":
            pin["use"] = next(tokens)
            skip_statement(tokens)
        elif token == "PORT":
            pin["rects"] += read_port(tokens, name, path)
        else:
            skip_statement(tokens)
    raise InputError(f"{path}: LEF ends inside pin {name}")


def skip_block(tokens):
    for token in tokens:
        if token == "END":
            return
        skip_statement(tokens)


def read_macro(tokens, name, path):
    macro = {"size": None, "origin": (0, 0), "pins": {}}
    for token in tokens:
        if token == "END":
            if next(tokens) != name:
                raise InputError(f"{path}: macro {name} ends under another name")
            if macro["size"] is None:
                raise InputError(f"{path}: macro {name} has no SIZE")
            return macro
        if token == "SIZE":
            width, by, height, end = next(tokens), next(tokens), next(tokens), next(tokens)
            if by != "BY" or end != ";":
                raise InputError(f"{path}: macro {name}: unreadable SIZE")
            macro["size"] = (to_units(width), to_units(height))
        elif token == "ORIGIN":
            x, y = to_units(next(tokens)), to_units(next(tokens))
            macro["origin"] = (x, y)
            skip_statement(tokens)
        elif token == "PIN":
            pin = next(tokens)
            macro["pins"][pin] = read_pin(tokens, pin, path)
        elif token == "OBS":
            skip_block(tokens)
        else:
            skip_statement(tokens)
    raise InputError(f"{path}: LEF ends inside macro {name}")


def read_lef(path):
    macros = {}
    tokens = lef_tokens(path)
    for token in tokens:
        if token == "PROPERTYDEFINITIONS":
            while not (next(tokens) == "END" and next(tokens) == "PROPERTYDEFINITIONS"):
                pass
        elif token == "MACRO":
            name = next(tokens)
            macros[name] = read_macro(tokens, name, path)
    if not macros:
        raise InputError(f"{path}: no MACRO")
    return macros


def supply_shapes(macro, layer):
    shapes = []
    ox, oy = macro["origin"]
    for name, pin in macro["pins"].items():
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        for pin_layer, rect in pin["rects"]:
            if pin_layer == layer:
                shapes.append((name, (rect[0] + ox, rect[1] + oy, rect[2] + ox, rect[3] + oy)))
    return shapes


# ============================================================================
# DEF placement
# ============================================================================

def read_def(path):
    design = {"name": None, "scale": None, "die": None, "components": []}
    statement = ""
    in_components = False
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if not in_components:
                if words[0] == "DESIGN":
                    design["name"] = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    design["scale"] = UNITS / int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    if len(numbers) < 4 or design["scale"] is None:
                        raise InputError(f"{path}: unreadable DIEAREA")
                    xs = [round(value * design["scale"]) for value in numbers[0::2]]
                    ys = [round(value * design["scale"]) for value in numbers[1::2]]
                    design["die"] = (min(xs), min(ys), max(xs), max(ys))
                elif words[0] == "COMPONENTS":
                    in_components = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement += " " + line.strip()
            if statement.rstrip().endswith(";"):
                design["components"].append(read_component(statement, path, design["scale"]))
                statement = ""
    if design["name"] is None or design["die"] is None or not in_components:
        raise InputError(f"{path}: no DESIGN, DIEAREA or COMPONENTS")
    return design


def read_component(statement, path, scale):
    words = statement.replace(";", " ").split()
    if len(words) < 3 or words[0] != "-":
        raise InputError(f"{path}: unreadable component: {statement.strip()[:80]}")
    name, macro = words[1], words[2]
    place = None
    for index, word in enumerate(words):
        if word in ("FIXED", "PLACED", "COVER"):
            fields = words[index + 1:index + 5]
            if len(fields) < 4 or fields[0] != "(" or fields[3] != ")":
                raise InputError(f"{path}: unreadable placement of {name}")
            place = (round(int(fields[1]) * scale), round(int(fields[2]) * scale), words[index + 5])
    return {"name": name, "macro": macro, "place": place}


def placed(component, width, height, path):
    if component["place"] is None:
        raise InputError(f"{path}: {component['name']} is not placed")
    x, y, orient = component["place"]
    return Placement(orient, x, y, width, height)


# ============================================================================
# Markers
# ============================================================================

def read_markers(path, rule):
    if os.path.isdir(path):
        path = os.path.join(path, "violations.txt")
    markers = []
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 5:
                raise InputError(f"{path}:{number}: unreadable marker line: {line.strip()}")
            box = normal(tuple(to_units(value) for value in fields[1:]))
            if fields[0] == rule:
                markers.append(box)
    if not markers:
        raise InputError(f"{path}: no marker of rule {rule}")
    return path, markers


# ============================================================================
# Pin shapes in top coordinates
# ============================================================================

def array_shapes(lef_paths, bank_def, top_def, layer, bank_macro):
    macros = {}
    for path in lef_paths:
        macros.update(read_lef(path))
    bank = read_def(bank_def)
    top = read_def(top_def)
    bank_macro = bank_macro or bank["name"]
    bank_x0, bank_y0, bank_x1, bank_y1 = bank["die"]
    bank_size = (bank_x1 - bank_x0, bank_y1 - bank_y0)

    arrays = []
    for component in bank["components"]:
        macro = macros.get(component["macro"])
        if macro is None:
            continue
        shapes = supply_shapes(macro, layer)
        if not shapes:
            raise InputError(f"{component['macro']} has no supply pin shape on {layer}")
        place = placed(component, *macro["size"], bank_def)
        local = [(pin, place.apply(rect)) for pin, rect in shapes]
        local = [(pin, (r[0] - bank_x0, r[1] - bank_y0, r[2] - bank_x0, r[3] - bank_y0)) for pin, r in local]
        box = place.bbox
        box = (box[0] - bank_x0, box[1] - bank_y0, box[2] - bank_x0, box[3] - bank_y0)
        arrays.append((component["name"], component["macro"], box, local))
    for name in macros:
        if not any(macro == name for _, macro, _, _ in arrays):
            raise InputError(f"{bank_def}: no instance of {name}")

    banks = []
    for component in top["components"]:
        if component["macro"] != bank_macro:
            continue
        place = placed(component, *bank_size, top_def)
        placed_arrays = []
        for name, macro, box, local in arrays:
            top_shapes = [(pin, place.apply(rect)) for pin, rect in local]
            placed_arrays.append((name, macro, place.apply(box), top_shapes))
        banks.append((component["name"], place.bbox, placed_arrays))
    if not banks:
        raise InputError(f"{top_def}: no instance of {bank_macro}")
    return banks


def locate(marker, banks):
    nearest = (None, None)
    for bank_name, bank_box, arrays in banks:
        if not contains(bank_box, marker):
            continue
        nearest = (bank_name, nearest[1])
        for array_name, _, array_box, shapes in arrays:
            if not contains(array_box, marker):
                continue
            nearest = (bank_name, array_name)
            for pin, rect in shapes:
                if contains(rect, marker):
                    return True, bank_name, array_name, pin
    return (False, *nearest, None)


# ============================================================================
# Report
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("markers", help="violations list of the sign-off's drc check, or its folder")
    parser.add_argument("--rule", required=True)
    parser.add_argument("--layer", help="pin layer, by default the rule's leading layer name")
    parser.add_argument("--lef", action="append", required=True, help="LEF of an array, once for each")
    parser.add_argument("--bank-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--bank-macro", help="the bank's cell name at the top, by default the bank DEF's design")
    options = parser.parse_args()

    layer = options.layer
    if layer is None:
        match = re.match(r"(M\d+)\.", options.rule)
        if not match:
            print(f"drc_pins: ERROR no layer in rule {options.rule}; give --layer")
            return 2
        layer = match.group(1)

    try:
        path, markers = read_markers(options.markers, options.rule)
        banks = array_shapes(options.lef, options.bank_def, options.top_def, layer, options.bank_macro)
    except (OSError, InputError, ValueError, IndexError, StopIteration) as error:
        print(f"drc_pins: ERROR cannot read the inputs: {error or 'unexpected end of file'}")
        return 2

    shapes = sum(len(shapes) for _, _, arrays in banks for _, _, _, shapes in arrays)
    print(f"drc_pins: rule {options.rule}, {len(markers)} markers in {path}")
    print(f"drc_pins: {len(banks)} banks, {len(banks[0][2])} arrays each, {shapes} supply pin shapes on {layer}")

    # Count
    by_bank = Counter()
    by_array = Counter()
    by_pin = Counter()
    outside = []
    for marker in markers:
        inside, bank_name, array_name, pin = locate(marker, banks)
        if inside:
            by_bank[bank_name] += 1
            by_array[(bank_name, array_name)] += 1
            by_pin[pin] += 1
        else:
            outside.append((marker, bank_name, array_name))

    print()
    print(f"{'bank':<10} {'array':<18} {'cell':<20} {'inside':>7}")
    for bank_name, _, arrays in banks:
        for array_name, macro, _, _ in arrays:
            count = by_array[(bank_name, array_name)]
            if count:
                print(f"{bank_name:<10} {array_name:<18} {macro:<20} {count:>7}")
    print()
    print(f"{'bank':<10} {'inside':>7} {'arrays hit':>11}")
    for bank_name, _, arrays in banks:
        hit = sum(1 for array_name, _, _, _ in arrays if by_array[(bank_name, array_name)])
        print(f"{bank_name:<10} {by_bank[bank_name]:>7} {hit:>11}")
    print()
    print(f"drc_pins: by pin: {', '.join(f'{pin} {count}' for pin, count in sorted(by_pin.items()))}")

    # Markers off the pins
    for marker, bank_name, array_name in outside:
        if array_name:
            where = f"in {bank_name} over {array_name}, off its supply pins"
        elif bank_name:
            where = f"in {bank_name}, off the arrays"
        else:
            where = "outside the banks"
        corners = f"({microns(marker[0])}, {microns(marker[1])}) ({microns(marker[2])}, {microns(marker[3])})"
        print(f"drc_pins: outside {options.rule} {corners} {where}")

    inside = len(markers) - len(outside)
    if outside:
        print(f"drc_pins: FAIL {len(outside)} of {len(markers)} {options.rule} markers off the arrays' supply pins "
              f"({inside} on them)")
        return 1
    print(f"drc_pins: PASS {inside} of {len(markers)} {options.rule} markers on the arrays' supply pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
