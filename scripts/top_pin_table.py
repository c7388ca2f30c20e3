#!/usr/bin/env python3
# ============================================================================
# top_pin_table.py
# Top pins by edge, third and layer
# ============================================================================

import argparse
import hashlib
import re
import sys
from collections import Counter

GROUPS = (
    ("L2 request", re.compile(r"l2_req_")),
    ("L2 response", re.compile(r"l2_rsp_")),
    ("Controller request", re.compile(r"mc_req_")),
    ("Controller response", re.compile(r"mc_rsp_")),
    ("Clocks and resets", re.compile(r"(clk|rst_n|reg_clk|reg_rst_n)$")),
    ("Register port", re.compile(r"reg_")),
    ("Test", re.compile(r"(scan_en|test_mode|scan_in\[|scan_out\[)")),
)
EDGES = ("north", "south", "west", "east")
THIRDS = {
    "north": ("west", "middle", "east"),
    "south": ("west", "middle", "east"),
    "west": ("south", "middle", "north"),
    "east": ("south", "middle", "north"),
}
SUPPLY_USES = ("POWER", "GROUND")
SINGLE = re.compile(r"(clk|rst_n|reg_clk|reg_rst_n|scan_en|test_mode)$")


class DefError(Exception):
    pass


# ============================================================================
# DEF reading
# ============================================================================

def read_def(path):
    with open(path) as handle:
        text = handle.read()

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        raise DefError(f"{path}: no UNITS, DIEAREA or PINS section")

    scale = int(units.group(1))
    die_box = tuple(int(value) for value in die.groups())
    declared = int(section.group(1))
    pins = parse_pins(section.group(2))
    if len(pins) != declared:
        raise DefError(f"{path}: PINS declares {declared} pins, {len(pins)} found")
    return scale, die_box, pins


# Each statement ends with ";". A pin holds its name, net, use and one or
# more ports, each a layer rectangle and a placement.
def parse_pins(body):
    pins = []
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        head = re.match(r"- (\S+) \+ NET (\S+)( \+ SPECIAL)?", statement)
        if not head:
            raise DefError(f"unparsed PINS statement: {statement[:80]}")
        name = head.group(1)
        use = re.search(r"\+ USE (\w+)", statement)
        if not use:
            raise DefError(f"{name}: no USE")
        ports = []
        for port in re.split(r"\+ PORT", statement)[1:] or [statement]:
            ports.extend(parse_port(name, port))
        if not ports:
            raise DefError(f"{name}: no layer shape")
        pins.append({"name": name, "use": use.group(1), "ports": ports})
    return pins


def parse_port(name, text):
    placement = re.search(r"\+ (FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
    shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if shapes and not placement:
        raise DefError(f"{name}: a port without placement")
    if not shapes:
        return []
    x, y, orientation = int(placement.group(2)), int(placement.group(3)), placement.group(4)
    if orientation != "N":
        raise DefError(f"{name}: orientation {orientation} is not handled")
    return [(layer, x + int(x0), y + int(y0), x + int(x1), y + int(y1))
            for layer, x0, y0, x1, y1 in shapes]


# ============================================================================
# Edges and thirds
# ============================================================================

def edge_of(shape, die_box):
    _, x0, y0, x1, y1 = shape
    die_x0, die_y0, die_x1, die_y1 = die_box
    touches = []
    if y1 == die_y1:
        touches.append("north")
    if y0 == die_y0:
        touches.append("south")
    if x0 == die_x0:
        touches.append("west")
    if x1 == die_x1:
        touches.append("east")
    return touches


def third_of(shape, edge, die_box):
    _, x0, y0, x1, y1 = shape
    die_x0, die_y0, die_x1, die_y1 = die_box
    if edge in ("north", "south"):
        position, start, length = (x0 + x1) / 2, die_x0, die_x1 - die_x0
    else:
        position, start, length = (y0 + y1) / 2, die_y0, die_y1 - die_y0
    index = min(int(3 * (position - start) / length), 2)
    return THIRDS[edge][index]


def group_of(name):
    for group, pattern in GROUPS:
        if pattern.match(name):
            return group
    raise DefError(f"{name}: belongs to no port group")


# ============================================================================
# Tables
# ============================================================================

def signal_rows(pins, die_box):
    counts = Counter()
    for pin in pins:
        if pin["use"] in SUPPLY_USES:
            continue
        if len(pin["ports"]) != 1:
            raise DefError(f"{pin['name']}: {len(pin['ports'])} shapes, expected one")
        shape = pin["ports"][0]
        edges = edge_of(shape, die_box)
        if len(edges) != 1:
            raise DefError(f"{pin['name']}: on {len(edges)} die edges, expected one")
        edge = edges[0]
        counts[(group_of(pin["name"]), edge, third_of(shape, edge, die_box), shape[0])] += 1
    order = [group for group, _ in GROUPS]
    return sorted(counts.items(), key=lambda item: (order.index(item[0][0]), EDGES.index(item[0][1]),
                                                    THIRDS[item[0][1]].index(item[0][2]), item[0][3]))


# Clock, reset and test enable pins are listed one by one with their place
# along the edge, counted from the south-west corner.
def single_rows(pins, die_box, scale):
    rows = []
    for pin in pins:
        if pin["use"] in SUPPLY_USES or not SINGLE.match(pin["name"]):
            continue
        shape = pin["ports"][0]
        edge = edge_of(shape, die_box)[0]
        _, x0, y0, x1, y1 = shape
        along = (x0 + x1) / 2 - die_box[0] if edge in ("north", "south") else (y0 + y1) / 2 - die_box[1]
        rows.append((pin["name"], edge, shape[0], f"{along / scale:.2f}"))
    return sorted(rows)


def supply_rows(pins, die_box, scale):
    rows = []
    for pin in pins:
        if pin["use"] not in SUPPLY_USES:
            continue
        places = Counter()
        for shape in pin["ports"]:
            edges = edge_of(shape, die_box)
            if edges:
                places[(shape[0], " and ".join(edges) + " edge")] += 1
            else:
                _, x0, y0, x1, y1 = shape
                places[(shape[0], f"inside, at ({(x0 + x1) / 2 / scale:.3f}, {(y0 + y1) / 2 / scale:.3f})")] += 1
        for (layer, where), count in sorted(places.items()):
            rows.append((pin["name"], layer, where, f"{count}"))
    return rows


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Top pins by edge, third and layer")
    parser.add_argument("def_file")
    parser.add_argument("--source", required=True, help="layout named in the generated file")
    parser.add_argument("--output", help="file to write, standard output by default")
    arguments = parser.parse_args()

    try:
        scale, die_box, pins = read_def(arguments.def_file)
        signals = signal_rows(pins, die_box)
        singles = single_rows(pins, die_box, scale)
        supplies = supply_rows(pins, die_box, scale)
    except (DefError, OSError) as error:
        print(f"top_pin_table: FAIL {error}", file=sys.stderr)
        return 1

    width = (die_box[2] - die_box[0]) / scale
    height = (die_box[3] - die_box[1]) / scale
    total = sum(count for _, count in signals)
    with open(arguments.def_file, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    lines = [
        f".. Generated by scripts/top_pin_table.py from {arguments.source}",
        f".. (DEF SHA-256 {digest[:16]}).",
        ".. Do not edit by hand. make top-pin-table writes it again.",
        "",
        f"Die {width:.2f} x {height:.2f} um, {total} signal pins.",
        "",
    ]
    lines += rst_table(("Group", "Edge", "Third", "Layer", "Pins"),
                       [(group, edge, third, layer, f"{count:,}")
                        for (group, edge, third, layer), count in signals])
    lines += ["", "Clock, reset and test enable pins (offset along the edge from the south-west corner):", ""]
    lines += rst_table(("Pin", "Edge", "Layer", "Offset (um)"), singles)
    lines += ["", "Supply pins:", ""]
    lines += rst_table(("Net", "Layer", "Edge or place", "Shapes"), supplies)

    text = "\n".join(lines) + "\n"
    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    supply_nets = len({row[0] for row in supplies})
    print(f"top_pin_table: {total} signal pins and {supply_nets} supply pins from {arguments.def_file}",
          file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
