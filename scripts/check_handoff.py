#!/usr/bin/env python3
# ============================================================================
# check_handoff.py
# Hand-off views held to each other and the layout
# ============================================================================

import argparse
import fnmatch
import re
import statistics
import sys
from pathlib import Path

CORNERS = ("slow", "typical", "fast")
MODES = ("func", "scan_shift")
SENSOR_CORNERS = {"slow": "ss", "typical": "tt", "fast": "ff"}
SUPPLY_USES = ("POWER", "GROUND")
DIRECTIONS = {"in": "input", "input": "input", "out": "output", "output": "output",
              "inout": "inout", "feedthru": "inout"}

# Pin sides are read with this reach from the die edge, in um. A GDS label
# stands at the middle of its pin shape, so half a pin's depth is enough.
EDGE_REACH = 0.2


class Unreadable(Exception):
    pass


class Result:
    def __init__(self):
        self.failures = 0

    def check(self, name, problems, passed):
        if problems:
            self.failures += len(problems)
            for problem in problems[:20]:
                print(f"FAIL  {name}: {problem}")
            if len(problems) > 20:
                print(f"FAIL  {name}: {len(problems) - 20} more")
        else:
            print(f"PASS  {name}: {passed}")


def read_text(path):
    try:
        return Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"cannot read {path}: {error}")


# ============================================================================
# Geometry
# ============================================================================

def sides(rectangle, width, height, reach=0.0):
    x1, y1, x2, y2 = rectangle
    found = set()
    if x1 <= reach:
        found.add("W")
    if x2 >= width - reach:
        found.add("E")
    if y1 <= reach:
        found.add("S")
    if y2 >= height - reach:
        found.add("N")
    return found


def orient(x, y, orientation):
    return {"N": (x, y), "S": (-x, -y), "E": (y, -x), "W": (-y, x),
            "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x)}[orientation]


# ============================================================================
# Layout (DEF)
# ============================================================================

def read_def(path):
    text = read_text(path)
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.S | re.M)
    if not (units and die and section):
        raise Unreadable(f"{path}: no UNITS, DIEAREA or PINS section")
    scale = float(units.group(1))
    box = [int(value) / scale for value in die.groups()]
    pins = {}
    for entry in re.split(r"^\s*-\s+", section.group(2), flags=re.M)[1:]:
        name = entry.split()[0]
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", entry)
        use = re.search(r"\+\s*USE\s+(\w+)", entry)
        shapes = []
        for port in re.split(r"\+\s*PORT\b", entry):
            layers = re.findall(r"\+\s*LAYER\s+(\S+)(?:\s+MASK\s+\d+)?\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", port)
            if not layers:
                continue
            if not place:
                raise Unreadable(f"{path}: pin {name} has shapes but no location")
            px, py, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
            for layer, *corners in layers:
                ax, ay = orient(int(corners[0]), int(corners[1]), orientation)
                bx, by = orient(int(corners[2]), int(corners[3]), orientation)
                shapes.append((layer, ((min(ax, bx) + px) / scale, (min(ay, by) + py) / scale,
                                       (max(ax, bx) + px) / scale, (max(ay, by) + py) / scale)))
        if not direction or not shapes:
            raise Unreadable(f"{path}: pin {name} without direction or shapes")
        pins[name] = {"direction": DIRECTIONS[direction.group(1).lower()],
                      "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    if len(pins) != int(section.group(1)):
        raise Unreadable(f"{path}: {section.group(1)} pins declared, {len(pins)} read")
    return box, pins


# ============================================================================
# LEF
# ============================================================================

def read_lef(path, macro):
    text = read_text(path)
    body = re.search(rf"^MACRO\s+{re.escape(macro)}\s*$(.*?)^END\s+{re.escape(macro)}\s*$", text, re.S | re.M)
    if not body:
        raise Unreadable(f"{path}: no MACRO {macro}")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body.group(1), re.M)
    if not size:
        raise Unreadable(f"{path}: {macro} has no SIZE")
    pins = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body.group(1), re.S | re.M):
        direction = re.search(r"DIRECTION\s+(\w+)", pin)
        use = re.search(r"USE\s+(\w+)", pin)
        shapes = []
        layer = None
        for line in pin.splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+(?:MASK\s+\d+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", line)
            if found:
                if layer is None:
                    raise Unreadable(f"{path}: pin {name} has a RECT before any LAYER")
                shapes.append((layer, tuple(float(value) for value in found.groups())))
        pins[name] = {"direction": DIRECTIONS[direction.group(1).lower()] if direction else None,
                      "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    if not pins:
        raise Unreadable(f"{path}: {macro} has no pins")
    return (float(size.group(1)), float(size.group(2))), pins


# ============================================================================
# Liberty
# ============================================================================

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return LIBERTY_TOKEN.findall(text)


def read_liberty(path):
    """Groups as (kind, arguments, attributes, children)."""
    tokens = liberty_tokens(read_text(path))
    position = 0

    def value(token):
        return token[1:-1] if token.startswith('"') else token

    def group(kind, arguments):
        nonlocal position
        attributes, children = {}, []
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return (kind, arguments, attributes, children)
            name = token
            position += 1
            if tokens[position] == ":":
                attributes[name] = value(tokens[position + 1])
                position += 2
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                continue
            if tokens[position] != "(":
                raise Unreadable(f"{path}: unexpected '{tokens[position]}' after {name}")
            position += 1
            items = []
            while tokens[position] != ")":
                if tokens[position] != ",":
                    items.append(value(tokens[position]))
                position += 1
            position += 1
            if position < len(tokens) and tokens[position] == "{":
                position += 1
                children.append(group(name, items))
            else:
                attributes.setdefault(name, []).append(items)
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
        raise Unreadable(f"{path}: group {kind} not closed")

    try:
        if not tokens or tokens[0] != "library":
            raise Unreadable(f"{path}: not a Liberty library")
        position = 1
        while tokens[position] != "{":
            position += 1
        position += 1
        library = group("library", [])
    except IndexError:
        raise Unreadable(f"{path}: ends inside a group")
    return library


def children(group, kind):
    return [child for child in group[3] if child[0] == kind]


def liberty_cell(path, name):
    library = read_liberty(path)
    cells = [cell for cell in children(library, "cell") if cell[1] == [name]]
    if len(cells) != 1:
        raise Unreadable(f"{path}: no cell {name}")
    templates = {template[1][0]: template for template in children(library, "lu_table_template")}
    return library, cells[0], templates


def liberty_pins(library, cell):
    """Pin groups by bit name; a bus without pin groups stands for each of its bits."""
    types = {group[1][0]: group[2] for group in children(library, "type")}
    pins = {}
    for pin in children(cell, "pin"):
        pins[pin[1][0]] = pin
    for bus in children(cell, "bus"):
        members = children(bus, "pin")
        if members:
            for pin in members:
                pins[pin[1][0]] = pin
            continue
        kind = types.get(bus[2].get("bus_type"))
        if kind is None:
            raise Unreadable(f"bus {bus[1][0]} has no type")
        first, last = int(kind["bit_from"]), int(kind["bit_to"])
        for bit in range(min(first, last), max(first, last) + 1):
            pins[f"{bus[1][0]}[{bit}]"] = bus
    return pins


def numbers(text):
    return [float(item) for item in re.split(r"[,\s]+", text.strip()) if item]


def table_value(table, templates, point):
    """Bilinear value of a table at the point given by variable name."""
    kind, arguments, attributes, _ = table
    rows = [numbers(row) for row in attributes.get("values", [[]])[0]]
    if arguments == ["scalar"]:
        return rows[0][0]
    template = templates.get(arguments[0])
    if template is None:
        raise Unreadable(f"table template {arguments[0]} not found")
    axes = []
    for index in (1, 2):
        variable = template[2].get(f"variable_{index}")
        if variable is None:
            break
        local = attributes.get(f"index_{index}") or template[2].get(f"index_{index}")
        if local is None:
            raise Unreadable(f"table {arguments[0]} has no index_{index}")
        if variable not in point:
            raise Unreadable(f"no value for {variable}")
        axes.append((numbers(local[0][0] if isinstance(local, list) else local), point[variable]))

    def locate(index, x):
        if len(index) == 1:
            return 0, 0, 0.0
        upper = 1
        while upper < len(index) - 1 and index[upper] < x:
            upper += 1
        lower = upper - 1
        return lower, upper, (x - index[lower]) / (index[upper] - index[lower])

    if len(axes) == 1:
        lower, upper, share = locate(*axes[0])
        line = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        return line[lower] + share * (line[upper] - line[lower])
    (row_low, row_high, row_share), (column_low, column_high, column_share) = locate(*axes[0]), locate(*axes[1])

    def along(row):
        return rows[row][column_low] + column_share * (rows[row][column_high] - rows[row][column_low])
    return along(row_low) + row_share * (along(row_high) - along(row_low))


SETUP_TYPES = {"setup_rising", "recovery_rising"}
HOLD_TYPES = {"hold_rising", "removal_rising"}
CLOCK_TYPES = {"min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"}


def cell_derates(path):
    """The SDC's own early and late cell derates, which a timer puts on the model's delay arcs."""
    found = dict(re.findall(r"^\s*set_timing_derate\s+-(early|late)\s+([\d.]+)\s+-cell_delay\s*$",
                            read_text(path), re.M))
    if set(found) != {"early", "late"}:
        raise Unreadable(f"{path}: no early and late cell derate")
    return float(found["early"]), float(found["late"])


def model_figures(library, cell, templates, load, derates):
    """{(port, figure, clock): ps} of a timing model at zero slews and the port load.

    The check arcs hold the derates of the constraints that the model was
    written from, and the delay arcs are derated by the timer that reads the
    model, as here.
    """
    figures = {}
    constraint_point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}
    for name, pin in liberty_pins(library, cell).items():
        # The net at an output holds the pin's own capacitance beside the load.
        capacitance = float(pin[2].get("capacitance", 0.0))
        delay_point = {"input_net_transition": 0.0, "total_output_net_capacitance": load + capacitance}
        for timing in children(pin, "timing"):
            kind = timing[2].get("timing_type", "combinational")
            if kind in CLOCK_TYPES:
                continue
            related = timing[2].get("related_pin")
            tables = {table[0]: table for table in timing[3]}
            if kind in SETUP_TYPES | HOLD_TYPES:
                figure = "setup" if kind in SETUP_TYPES else "hold"
                values = [table_value(tables[key], templates, constraint_point)
                          for key in ("rise_constraint", "fall_constraint") if key in tables]
                value = max(values)
            elif kind in ("rising_edge", "combinational"):
                figure = "early" if "sdf_cond" in timing[2] else "late"
                if kind == "combinational":
                    figure = f"through_{figure}"
                values = [table_value(tables[key], templates, delay_point)
                          for key in ("cell_rise", "cell_fall") if key in tables]
                value = min(values) * derates[0] if figure.endswith("early") else max(values) * derates[1]
            else:
                raise Unreadable(f"pin {name}: arc type {kind} is not compared by this check")
            if not values or related is None:
                raise Unreadable(f"pin {name}: {kind} arc without tables or related pin")
            key = (name, figure, related)
            if key in figures:
                value = min(figures[key], value) if figure.endswith("early") else max(figures[key], value)
            figures[key] = value
    return figures


# ============================================================================
# Netlist and GDS
# ============================================================================

def netlist_ports(path, module):
    text = read_text(path)
    body = re.search(rf"^\s*module\s+{re.escape(module)}\b(.*?)^\s*endmodule", text, re.S | re.M)
    if not body:
        raise Unreadable(f"{path}: no module {module}")
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body.group(1), re.M):
        for name in (item.strip() for item in names.split(",")):
            if msb:
                step = 1 if int(lsb) <= int(msb) else -1
                for bit in range(int(lsb), int(msb) + step, step):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if not ports:
        raise Unreadable(f"{path}: module {module} has no ports")
    return ports


def layer_names(technology):
    text = read_text(technology)
    found = {}
    for name, layer, datatype in re.findall(r"'(\w+)\.LABEL\s*:\s*(\d+)/(\d+)'", text):
        found[(int(layer), int(datatype))] = name
    if not found:
        raise Unreadable(f"{technology}: no label layers in its layer map")
    return found


def read_gds(path, technology, top, block):
    try:
        import klayout.db as db
    except ImportError as error:
        raise Unreadable(f"the GDS reader is missing: {error}")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except Exception as error:
        raise Unreadable(f"cannot read {path}: {error}")
    labels = layer_names(technology)
    tops = [cell.name for cell in layout.top_cells()]
    cell = layout.cell(top)
    found = {}
    if cell is not None:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            name = labels.get((info.layer, info.datatype))
            if name is None:
                continue
            for text in cell.shapes(index).each(db.Shapes.STexts):
                found.setdefault(text.text.string, []).append(
                    (name, (text.text.x * layout.dbu, text.text.y * layout.dbu)))
    inner = layout.cell(block)
    copies = 0
    if cell is not None and inner is not None:
        copies = sum(1 for instance in cell.each_inst() if instance.cell_index == inner.cell_index())
    merged = inner is not None and not inner.is_empty() and inner.bbox().width() > 0
    bounds = None
    if cell is not None:
        box = cell.dbbox()
        bounds = (box.left, box.bottom, box.right, box.top)
    return {"tops": tops, "labels": found, "copies": copies, "merged": merged, "bounds": bounds}


# ============================================================================
# Checks
# ============================================================================

def compare_names(reference, view, label):
    problems = []
    missing = sorted(set(reference) - set(view))
    extra = sorted(set(view) - set(reference))
    if missing:
        problems.append(f"{label} lacks {len(missing)} pins of the layout: {', '.join(missing[:5])}")
    if extra:
        problems.append(f"{label} has {len(extra)} pins that the layout lacks: {', '.join(extra[:5])}")
    return problems


def compare_values(reference, view, label, what):
    problems = []
    for name in sorted(set(reference) & set(view)):
        if reference[name] != view[name]:
            problems.append(f"{name} {what} is {reference[name]} in the layout, {view[name]} in {label}")
    return problems


def shape_layers(pin):
    return " ".join(sorted({layer for layer, _ in pin["shapes"]}))


def shape_sides(pin, width, height, reach=0.0):
    found = set()
    for _, rectangle in pin["shapes"]:
        found |= sides(rectangle, width, height, reach)
    return "".join(sorted(found)) or "inside"


def check_pins(result, arguments, die, layout):
    width, height = die[2] - die[0], die[3] - die[1]
    views = Path(arguments.views)
    signals = {name: pin for name, pin in layout.items() if pin["use"] not in SUPPLY_USES}
    supplies = {name: pin for name, pin in layout.items() if pin["use"] in SUPPLY_USES}
    top = views / "wcb_top"

    # LEF
    size, lef = read_lef(top / "wcb_top.lef", "wcb_top")
    problems = []
    if die[0] != 0 or die[1] != 0:
        problems.append(f"the die starts at ({die[0]}, {die[1]}), not at the origin")
    if abs(size[0] - width) > 0.0005 or abs(size[1] - height) > 0.0005:
        problems.append(f"LEF size {size[0]} x {size[1]} um, die {width} x {height} um")
    result.check("size", problems, f"LEF {size[0]} x {size[1]} um equals the die")

    lef_signals = {name: pin for name, pin in lef.items() if pin["use"] not in SUPPLY_USES}
    lef_supplies = {name: pin for name, pin in lef.items() if pin["use"] in SUPPLY_USES}
    problems = compare_names(signals, lef_signals, "LEF")
    problems += compare_values({n: p["direction"] for n, p in signals.items()},
                               {n: p["direction"] for n, p in lef_signals.items()}, "LEF", "direction")
    problems += compare_values({n: shape_layers(p) for n, p in signals.items()},
                               {n: shape_layers(p) for n, p in lef_signals.items()}, "LEF", "layer")
    problems += compare_values({n: shape_sides(p, width, height) for n, p in signals.items()},
                               {n: shape_sides(p, width, height) for n, p in lef_signals.items()}, "LEF", "side")
    problems += compare_names(supplies, lef_supplies, "LEF supplies")
    problems += compare_values({n: p["use"] for n, p in supplies.items()},
                               {n: p["use"] for n, p in lef_supplies.items()}, "LEF", "use")
    problems += compare_values({n: shape_layers(p) for n, p in supplies.items()},
                               {n: shape_layers(p) for n, p in lef_supplies.items()}, "LEF", "layer")
    result.check("lef pins", problems, f"{len(lef_signals)} signal and {len(lef_supplies)} supply pins "
                 "match the layout in name, direction, layer and side")

    # Netlist
    ports = netlist_ports(top / "wcb_top.v", "wcb_top")
    problems = compare_names(signals, ports, "netlist")
    problems += compare_values({n: p["direction"] for n, p in signals.items()}, ports, "netlist", "direction")
    result.check("netlist ports", problems, f"{len(ports)} ports match the layout in name and direction")

    # Liberty
    power = {name for name, pin in supplies.items() if pin["use"] == "POWER"}
    ground = {name for name, pin in supplies.items() if pin["use"] == "GROUND"}
    models = {}
    for mode in MODES:
        for corner in CORNERS:
            path = top / f"wcb_top_{mode}_{corner}.lib"
            library, cell, templates = liberty_cell(path, "wcb_top")
            models[(mode, corner)] = (library, cell, templates)
            pins = {name: DIRECTIONS.get(pin[2].get("direction"), pin[2].get("direction"))
                    for name, pin in liberty_pins(library, cell).items()}
            label = path.name
            problems = compare_names(signals, pins, label)
            problems += compare_values({n: p["direction"] for n, p in signals.items()}, pins, label, "direction")
            kinds = {pg[1][0]: pg[2].get("pg_type") for pg in children(cell, "pg_pin")}
            for name in power:
                if kinds.get(name) != "primary_power":
                    problems.append(f"{label} has no power pin {name}")
            for name in ground:
                if kinds.get(name) != "primary_ground":
                    problems.append(f"{label} has no ground pin {name}")
            for name in sorted(set(kinds) - power - ground):
                problems.append(f"{label} has a supply pin {name} that the layout lacks")
            result.check(f"liberty pins {mode} {corner}", problems,
                         f"{len(pins)} pins and {len(kinds)} supply pins match the layout")

    # GDS
    gds = read_gds(top / "wcb_top.gds", arguments.technology, "wcb_top", "wcb_bank")
    problems = []
    if gds["tops"] != ["wcb_top"]:
        problems.append(f"top cells {gds['tops']}, expected wcb_top alone")
    if not gds["merged"]:
        problems.append("the cell wcb_bank is missing or empty, so the bank's layout is not merged")
    if gds["copies"] != 4:
        problems.append(f"wcb_top places {gds['copies']} copies of wcb_bank, expected 4")
    if gds["bounds"] and not (gds["bounds"][0] >= die[0] - 0.0005 and gds["bounds"][1] >= die[1] - 0.0005 and
                              gds["bounds"][2] <= die[2] + 0.0005 and gds["bounds"][3] <= die[3] + 0.0005):
        problems.append(f"the layout reaches {gds['bounds']}, outside the die")
    result.check("gds cells", problems, "one top cell wcb_top with four merged copies of wcb_bank, within the die")

    labels = gds["labels"]
    problems = compare_names(layout, labels, "GDS labels")
    label_layers = {name: " ".join(sorted({layer for layer, _ in found})) for name, found in labels.items()}
    problems += compare_values({n: shape_layers(p) for n, p in signals.items()},
                               {n: v for n, v in label_layers.items() if n in signals}, "GDS labels", "layer")
    for name in sorted(set(supplies) & set(labels)):
        if not set(label_layers[name].split()) <= set(shape_layers(supplies[name]).split()):
            problems.append(f"{name} is labelled on {label_layers[name]}, its pins lie on {shape_layers(supplies[name])}")
    label_sides = {}
    for name, found in labels.items():
        where = set()
        for _, (x, y) in found:
            where |= sides((x, y, x, y), width, height, EDGE_REACH)
        label_sides[name] = "".join(sorted(where)) or "inside"
    problems += compare_values({n: shape_sides(p, width, height) for n, p in signals.items()},
                               {n: v for n, v in label_sides.items() if n in signals}, "GDS labels", "side")
    result.check("gds labels", problems, f"{len(labels)} label names match the layout's pins, "
                 "signal labels in layer and side")
    return models


def check_blocks(result, arguments):
    views = Path(arguments.views)

    # Bank views for flat timing
    size, lef = read_lef(views / "wcb_bank" / "wcb_bank.lef", "wcb_bank")
    lef_signals = {name: pin["direction"] for name, pin in lef.items() if pin["use"] not in SUPPLY_USES}
    ports = netlist_ports(views / "wcb_bank" / "wcb_bank.v", "wcb_bank")
    problems = compare_names(lef_signals, ports, "the bank netlist")
    problems += compare_values(lef_signals, ports, "the bank netlist", "direction")
    for corner in CORNERS:
        library, cell, _ = liberty_cell(views / "wcb_bank" / f"wcb_bank_{corner}.lib", "wcb_bank")
        pins = {name: DIRECTIONS.get(pin[2].get("direction"), pin[2].get("direction"))
                for name, pin in liberty_pins(library, cell).items()}
        problems += compare_names(lef_signals, pins, f"wcb_bank_{corner}.lib")
        problems += compare_values(lef_signals, pins, f"wcb_bank_{corner}.lib", "direction")
        spef = views / "wcb_bank" / f"wcb_bank_{corner}.spef"
        with open(spef, errors="replace") as channel:
            head = channel.read(4096)
        if not re.search(r'\*DESIGN\s+"?wcb_bank"?', head):
            problems.append(f"{spef.name} does not describe wcb_bank")
    result.check("bank views", problems, f"{len(lef_signals)} bank pins agree in LEF, netlist and Liberty, "
                 "and every SPEF names wcb_bank")

    # Sensor views
    size, lef = read_lef(views / "thermal_sensor" / "thermal_sensor.lef", "thermal_sensor")
    lef_signals = {name: pin["direction"] for name, pin in lef.items() if pin["use"] not in SUPPLY_USES}
    problems = []
    for corner in CORNERS:
        name = f"thermal_sensor_{SENSOR_CORNERS[corner]}.lib"
        library, cell, _ = liberty_cell(views / "thermal_sensor" / name, "thermal_sensor")
        pins = {pin: DIRECTIONS.get(group[2].get("direction"), group[2].get("direction"))
                for pin, group in liberty_pins(library, cell).items()}
        problems += compare_names(lef_signals, pins, name)
        problems += compare_values(lef_signals, pins, name, "direction")
    model = read_text(views / "thermal_sensor" / "thermal_sensor.sv")
    ports = re.search(r"module\s+thermal_sensor\s*\((.*?)\);", model, re.S)
    declared = {}
    for direction, width, name in re.findall(r"\b(input|output)\s+(?:logic\s+)?(?:\[(\d+):0\]\s*)?(\w+)",
                                             ports.group(1) if ports else ""):
        for bit in range(int(width) + 1) if width else [None]:
            declared[name if bit is None else f"{name}[{bit}]"] = direction
    problems += compare_names(lef_signals, declared, "the bench model")
    problems += compare_values(lef_signals, declared, "the bench model", "direction")
    result.check("sensor views", problems, f"{len(lef_signals)} sensor pins agree in LEF, Liberty and bench model")


# ============================================================================
# Port delays
# ============================================================================

FIGURES = ("setup", "hold", "late", "early", "through_late", "through_early")


def flat_figures(path):
    figures, unclocked = {}, []
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t")[:5] != ["port", "direction", "figure", "clock", "value_ps"]:
        raise Unreadable(f"{path}: not a port timing table")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) < 5 or fields[2] not in FIGURES:
            raise Unreadable(f"{path}, line {number}: cannot read '{line}'")
        port, _, figure, clock, value = fields[:5]
        try:
            value = float(value)
        except ValueError:
            raise Unreadable(f"{path}, line {number}: value '{value}'")
        if clock == "-":
            unclocked.append((port, f"{port} {figure} ({fields[5] if len(fields) > 5 else '?'})"))
            continue
        key = (port, figure, clock)
        if key in figures:
            value = min(figures[key], value) if figure.endswith("early") else max(figures[key], value)
        figures[key] = value
    if not figures:
        raise Unreadable(f"{path}: no port figures")
    return figures, unclocked


def check_delays(result, arguments, models):
    derates = cell_derates(arguments.sdc)
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            flat, unclocked = flat_figures(Path(arguments.flat) / f"flat_{mode}_{corner}" / "ports.tsv")
            library, cell, templates = models[(mode, corner)]
            model = model_figures(library, cell, templates, arguments.load, derates)
            skipped = [pattern.split(":", 1)[1] for pattern in arguments.not_compared
                       if pattern.split(":", 1)[0] == mode]
            problems, listed = [], []
            differences = {figure: [] for figure in FIGURES}

            def is_listed(port):
                return any(fnmatch.fnmatchcase(port, pattern.replace("[", "[[]")) for pattern in skipped)

            for port, text in unclocked:
                if not is_listed(port):
                    problems.append(f"{text}: a flat path without a capture clock, which no model arc stands for")
            for key in sorted(set(model) | set(flat)):
                port, figure, clock = key
                if is_listed(port):
                    listed.append(port)
                    if key in model and key in flat:
                        print(f"LIST  delays {mode} {corner}: {port} {figure} on {clock}: model {model[key]:.1f} ps, "
                              f"flat {flat[key]:.1f} ps, {model[key] - flat[key]:+.1f} ps")
                    continue
                if key not in flat:
                    problems.append(f"{port} {figure} on {clock}: the model has an arc, the flat timing no path")
                    continue
                if key not in model:
                    problems.append(f"{port} {figure} on {clock}: the flat timing has a path, the model no arc")
                    continue
                difference = model[key] - flat[key]
                differences[figure].append((abs(difference), difference, port, model[key], flat[key]))
                if abs(difference) > arguments.tolerance:
                    problems.append(f"{port} {figure} on {clock}: model {model[key]:.1f} ps, "
                                    f"flat {flat[key]:.1f} ps, {difference:+.1f} ps")
            for figure in FIGURES:
                if differences[figure]:
                    worst = max(differences[figure])
                    rows.append((mode, corner, figure, len(differences[figure]),
                                 statistics.mean(item[1] for item in differences[figure]), worst[1], worst[2]))
                else:
                    rows.append((mode, corner, figure, 0, 0.0, 0.0, "-"))
            note = f"{sum(len(items) for items in differences.values())} figures within {arguments.tolerance} ps"
            if listed:
                note += f"; {len(set(listed))} listed ports not compared"
            if unclocked:
                note += f"; unclocked flat paths of listed ports: {', '.join(text for _, text in unclocked)}"
            result.check(f"delays {mode} {corner}", problems, note)

    lines = [f"{'mode':<11} {'corner':<8} {'figure':<13} {'count':>5} {'mean_ps':>8} {'worst_ps':>9}  worst_port"]
    for mode, corner, figure, count, mean, worst, port in rows:
        lines.append(f"{mode:<11} {corner:<8} {figure:<13} {count:>5} {mean:>+8.2f} {worst:>+9.2f}  {port}")
    print("\n".join(lines))
    if arguments.report:
        Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.report).write_text("\n".join(lines) + "\n")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Holds the hand-off views to each other and to the layout.")
    parser.add_argument("--views", required=True, help="hand-off folder")
    parser.add_argument("--def", dest="layout", required=True, help="final DEF of wcb_top")
    parser.add_argument("--flat", required=True, help="folder of the flat port timing tables")
    parser.add_argument("--technology", required=True, help="KLayout technology file with the GDS layer map")
    parser.add_argument("--sdc", required=True, help="constraints that the models were written from")
    parser.add_argument("--tolerance", type=float, required=True, help="largest model-to-flat difference, ps")
    parser.add_argument("--load", type=float, required=True, help="port load of the outputs, fF")
    parser.add_argument("--not-compared", action="append", default=[],
                        help="MODE:PATTERN of ports whose model arcs stand for constraints that a model cannot hold")
    parser.add_argument("--report", help="file for the delay table")
    arguments = parser.parse_args()

    result = Result()
    try:
        die, layout = read_def(arguments.layout)
        models = check_pins(result, arguments, die, layout)
        check_blocks(result, arguments)
        check_delays(result, arguments, models)
    except Unreadable as error:
        print(f"FAIL  unreadable: {error}")
        return 2
    except (KeyError, IndexError, ValueError, OSError) as error:
        print(f"FAIL  unreadable: {type(error).__name__} {error}")
        return 2
    if result.failures:
        print(f"check_handoff: FAIL, {result.failures} problems")
        return 1
    print("check_handoff: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
