#!/usr/bin/env python3
import argparse
import fnmatch
import math
import pathlib
import re
import sys

import liberty

BIT = re.compile(r"^(.*)\[(\d+)\]$")


class CheckError(Exception):
    pass


def need(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise CheckError(f"missing input: {path}")
    return path


def buses(bits):
    """{name: (direction, (msb, lsb), None for a scalar, or a note of the gaps)} from {bit name: direction}."""
    grouped = {}
    for name, direction in bits.items():
        match = BIT.match(name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        grouped.setdefault(base, []).append((index, direction))
    result = {}
    for base, members in grouped.items():
        directions = {direction for _, direction in members}
        indices = [index for index, _ in members]
        if len(directions) != 1:
            raise CheckError(f"{base} has bits of several directions: {sorted(directions)}")
        if None in indices:
            if len(indices) != 1:
                raise CheckError(f"{base} is both a scalar and a bus")
            result[base] = (directions.pop(), None)
            continue
        low, high = min(indices), max(indices)
        if sorted(indices) != list(range(low, high + 1)):
            result[base] = (directions.pop(), f"{len(indices)} bits of {low} to {high}")
            continue
        result[base] = (directions.pop(), (high, low))
    return result


# PORTS OF EACH VIEW
def rtl_ports(path):
    bits = {}
    seen_module = False
    for line in need(path).read_text().splitlines():
        if not line.strip():
            continue
        if line.startswith("module "):
            seen_module = True
            continue
        match = re.fullmatch(r"(input|output|inout) \[(\d+):(\d+)\] (\S+)", line.strip())
        if not match:
            raise CheckError(f"{path}: unparsed line: {line}")
        direction, msb, lsb, name = match.groups()
        msb, lsb = int(msb), int(lsb)
        if msb == 0 and lsb == 0:
            bits[name] = direction
        else:
            for index in range(min(msb, lsb), max(msb, lsb) + 1):
                bits[f"{name}[{index}]"] = direction
    if not seen_module or not bits:
        raise CheckError(f"{path}: no module or no ports")
    return bits


def lef_view(path, design):
    text = need(path).read_text()
    macro = re.search(rf"^MACRO {re.escape(design)}\s*$(.*?)^END {re.escape(design)}\s*$", text, re.M | re.S)
    if not macro:
        raise CheckError(f"{path}: no MACRO {design}")
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", macro.group(1), re.M)
    if not size:
        raise CheckError(f"{path}: MACRO {design} has no SIZE")
    bits = {}
    supplies = 0
    pins = re.findall(r"^  PIN (\S+)\s*$(.*?)^  END \1\s*$", macro.group(1), re.M | re.S)
    for name, body in pins:
        use = re.search(r"^\s*USE (\S+) ;", body, re.M)
        if use and use.group(1) in ("POWER", "GROUND"):
            supplies += 1
            continue
        direction = re.search(r"^\s*DIRECTION (\S+) ;", body, re.M)
        if not direction:
            raise CheckError(f"{path}: pin {name} has no DIRECTION")
        bits[name] = direction.group(1).lower()
    declared = len(re.findall(r"^  PIN ", macro.group(1), re.M))
    if not bits or declared != len(pins):
        raise CheckError(f"{path}: {declared} PIN groups, {len(pins)} read")
    return bits, (float(size.group(1)), float(size.group(2)))


def liberty_cell(path, design):
    library = liberty.read(need(path))
    cells = [cell for cell in library.children("cell") if cell.name() == design]
    if len(cells) != 1:
        raise CheckError(f"{path}: expected one cell {design}, found {len(cells)}")
    return library, cells[0]


def liberty_pins(library, cell):
    """Signal pins by bit name, with their groups."""
    types = {group.name(): group for group in library.children("type")}
    pins = {}
    for group in cell.groups:
        if group.kind == "pin":
            pins[group.name()] = group
        elif group.kind == "bus":
            members = group.children("pin")
            kind = types.get(group.attributes.get("bus_type", ""))
            if kind is None:
                raise CheckError(f"bus {group.name()} has no type")
            width = int(kind.attributes["bit_width"])
            if len(members) != width:
                raise CheckError(f"bus {group.name()} is {width} bits wide and has {len(members)} pins")
            for member in members:
                if "direction" not in member.attributes:
                    member.attributes["direction"] = group.attributes.get("direction", "")
                pins[member.name()] = member
    return pins


def liberty_view(path, design):
    library, cell = liberty_cell(path, design)
    pins = liberty_pins(library, cell)
    bits = {}
    for name, group in pins.items():
        direction = group.attributes.get("direction")
        if direction not in ("input", "output", "inout"):
            raise CheckError(f"{path}: pin {name} has direction {direction!r}")
        bits[name] = direction
    return bits


def netlist_view(path, design):
    text = need(path).read_text()
    module = re.search(rf"^module {re.escape(design)}\b.*?\);(.*?)^endmodule", text, re.M | re.S)
    if not module:
        raise CheckError(f"{path}: no module {design}")
    bits = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", module.group(1), re.M):
        direction, msb, lsb, name = match.groups()
        name = name.lstrip("\\")
        if msb is None:
            bits[name] = direction
        else:
            for index in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                bits[f"{name}[{index}]"] = direction
    if not bits:
        raise CheckError(f"{path}: module {design} declares no ports")
    return bits


# PIN ACCESS
EPSILON = 1e-6
EDGES = ("west", "east", "south", "north")


def overlaps(first, second):
    return (min(first[2], second[2]) - max(first[0], second[0]) > EPSILON
            and min(first[3], second[3]) - max(first[1], second[1]) > EPSILON)


def touches(first, second):
    return (min(first[2], second[2]) - max(first[0], second[0]) > -EPSILON
            and min(first[3], second[3]) - max(first[1], second[1]) > -EPSILON)


def rectangle(fields, scale=1.0):
    low_x, low_y, high_x, high_y = (float(value) / scale for value in fields)
    return (min(low_x, high_x), min(low_y, high_y), max(low_x, high_x), max(low_y, high_y))


def tech_rules(path):
    """Width, spacing and end-of-line spacing of each routing layer, and each via's shapes, in um."""
    layers, vias = {}, {}
    block, name, layer = None, None, None
    for line in need(path).read_text().splitlines():
        line = line.split("#")[0]
        fields = line.split()
        if not fields:
            continue
        if block is None and fields[0] in ("LAYER", "VIA") and len(fields) in (2, 3) and fields[-1] != ";":
            block, name = fields[0], fields[1]
            if block == "LAYER":
                layers[name] = {"routing": False}
            else:
                vias[name] = []
            continue
        if block and fields[:2] == ["END", name]:
            block = None
            continue
        if block == "LAYER":
            entry = layers[name]
            if fields[:3] == ["TYPE", "ROUTING", ";"]:
                entry["routing"] = True
            elif fields[0] in ("WIDTH", "SPACING") and len(fields) == 3 and fields[2] == ";":
                entry.setdefault(fields[0].lower(), float(fields[1]))
            match = re.search(r"ENDOFLINE (\S+)", line)
            if match:
                entry.setdefault("end_of_line", float(match.group(1)))
        elif block == "VIA":
            if fields[0] == "LAYER":
                layer = fields[1]
            elif fields[0] == "RECT":
                vias[name].append((layer, rectangle(fields[1:5])))
    routing = {}
    for name, entry in layers.items():
        if entry["routing"]:
            if "width" not in entry:
                raise CheckError(f"{path}: routing layer {name} has no WIDTH")
            routing[name] = entry
    if not routing:
        raise CheckError(f"{path}: no routing layers")
    return routing, vias


def lef_geometry(path, design):
    """The outline, each pin's use and shapes, and the obstructions by layer, of a macro."""
    text = need(path).read_text()
    macro = re.search(rf"^MACRO {re.escape(design)}\s*$(.*?)^END {re.escape(design)}\s*$", text, re.M | re.S)
    if not macro:
        raise CheckError(f"{path}: no MACRO {design}")
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", macro.group(1), re.M)
    if not size:
        raise CheckError(f"{path}: MACRO {design} has no SIZE")
    origin = re.search(r"^\s*ORIGIN (\S+) (\S+) ;", macro.group(1), re.M)
    if origin and (float(origin.group(1)), float(origin.group(2))) != (0.0, 0.0):
        raise CheckError(f"{path}: MACRO {design} has an ORIGIN other than 0 0")
    pins, obstructions = {}, {}
    for name, body in re.findall(r"^  PIN (\S+)\s*$(.*?)^  END \1\s*$", macro.group(1), re.M | re.S):
        use = re.search(r"^\s*USE (\S+) ;", body, re.M)
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes_of(path, name, body)}
    obstruction = re.search(r"^  OBS\s*$(.*?)^  END\s*$", macro.group(1), re.M | re.S)
    if obstruction:
        for layer, box in shapes_of(path, "OBS", obstruction.group(1)):
            obstructions.setdefault(layer, []).append(box)
    return {"size": (float(size.group(1)), float(size.group(2))), "pins": pins, "obstructions": obstructions}


def shapes_of(path, owner, body):
    shapes = []
    layer = None
    for line in body.splitlines():
        fields = line.split()
        if not fields or fields[0] in ("PORT", "END", "DIRECTION", "USE", "SHAPE", "CLASS"):
            continue
        if fields[0] == "LAYER":
            layer = fields[1]
        elif fields[0] == "RECT" and len(fields) == 6 and fields[5] == ";" and layer:
            shapes.append((layer, rectangle(fields[1:5])))
        else:
            raise CheckError(f"{path}: unparsed line in {owner}: {line.strip()}")
    return shapes


def nearest_edge(box, size):
    width, height = size
    distances = {"west": box[0], "east": width - box[2], "south": box[1], "north": height - box[3]}
    return min(EDGES, key=lambda edge: distances[edge])


def approach(box, edge, spacing):
    """The channel from outside the die over the pin, one spacing wider than the pin on either side."""
    x0, y0, x1, y1 = box
    return {"west": (-math.inf, y0 - spacing, x1, y1 + spacing), "east": (x0, y0 - spacing, math.inf, y1 + spacing),
            "south": (x0 - spacing, -math.inf, x1 + spacing, y1), "north": (x0 - spacing, y0, x1 + spacing, math.inf)}[edge]


def check_pin_access(label, geometry, rules):
    problems = []
    counts = {}
    for name, pin in sorted(geometry["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["shapes"]:
            problems.append(f"{name} has no shape")
        for layer, box in pin["shapes"]:
            if layer not in rules or "spacing" not in rules[layer]:
                problems.append(f"{name} is on {layer}, which has no routing spacing")
                continue
            edge = nearest_edge(box, geometry["size"])
            blocking = geometry["obstructions"].get(layer, [])
            if any(overlaps(box, other) for other in blocking):
                problems.append(f"{name} is covered by a {layer} obstruction")
            elif any(overlaps(approach(box, edge, rules[layer]["spacing"]), other) for other in blocking):
                problems.append(f"{name} has no clear {layer} channel from the {edge} edge")
            counts[(edge, layer)] = counts.get((edge, layer), 0) + 1
    if not counts and not problems:
        problems.append("no signal pins")
    summary = ", ".join(f"{count} {layer} on the {edge} edge" for (edge, layer), count in sorted(counts.items()))
    return report(f"{label} pin access", problems, f"each signal pin clear over its channel from the edge ({summary})",
                  "pins without access")


# OPENINGS AGAINST THE LAYOUT
def def_statements(handle, section):
    """Each statement of a DEF section, as its tokens."""
    statement = []
    for line in handle:
        if line.startswith(f"END {section}"):
            if statement:
                raise CheckError(f"{section} ends inside a statement")
            return
        statement.extend(line.split())
        if statement and statement[-1] == ";":
            yield statement
            statement = []
    raise CheckError(f"{section} has no end")


def generated_via(tokens, scale):
    """The metal shapes of a via that the DEF generates from a rule."""
    values = {}
    index = 0
    while index < len(tokens):
        if tokens[index] == "+":
            key = tokens[index + 1]
            count = {"VIARULE": 1, "CUTSIZE": 2, "LAYERS": 3, "CUTSPACING": 2, "ENCLOSURE": 4, "ROWCOL": 2}.get(key)
            if count is None:
                raise CheckError(f"unparsed via field {key}")
            values[key] = tokens[index + 2:index + 2 + count]
            index += 2 + count
        else:
            index += 1
    cut_x, cut_y = (int(value) for value in values["CUTSIZE"])
    space_x, space_y = (int(value) for value in values["CUTSPACING"])
    rows, columns = (int(value) for value in values["ROWCOL"])
    bottom_x, bottom_y, top_x, top_y = (int(value) for value in values["ENCLOSURE"])
    half_x = (columns * cut_x + (columns - 1) * space_x) / 2
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2
    bottom, _, top = values["LAYERS"]
    return [(bottom, rectangle((-half_x - bottom_x, -half_y - bottom_y, half_x + bottom_x, half_y + bottom_y), scale)),
            (top, rectangle((-half_x - top_x, -half_y - top_y, half_x + top_x, half_y + top_y), scale))]


def route_shapes(tokens, special, widths, vias, scale):
    """(layer, rectangle) of each wire, patch and via of a net's routing, in um."""
    index = 0
    while index < len(tokens) and tokens[index] not in ("ROUTED", "FIXED", "COVER"):
        index += 1
    while index < len(tokens) and tokens[index] in ("ROUTED", "FIXED", "COVER", "NEW"):
        layer = tokens[index + 1]
        index += 2
        width = widths.get(layer, 0.0)
        if special:
            width = int(tokens[index]) / scale
            index += 1
        last = None
        while tokens[index] not in ("NEW", ";"):
            token = tokens[index]
            if token == "+" and tokens[index + 1] == "SHAPE":
                index += 3
            elif token == "+" and tokens[index + 1] in ("ROUTED", "FIXED", "COVER"):
                index += 1
                break
            elif token == "+":
                return
            elif token == "(":
                close = tokens.index(")", index)
                x = last[0] if tokens[index + 1] == "*" else int(tokens[index + 1]) / scale
                y = last[1] if tokens[index + 2] == "*" else int(tokens[index + 2]) / scale
                # Regular wires run on half their width past each end, the supply grid's stop at them.
                extension = int(tokens[index + 3]) / scale if close == index + 4 else 0.0 if special else width / 2
                if last is not None:
                    low_x, high_x = sorted((last[0], x))
                    low_y, high_y = sorted((last[1], y))
                    if low_y == high_y:
                        yield layer, (low_x - extension, low_y - width / 2, high_x + extension, high_y + width / 2)
                    else:
                        yield layer, (low_x - width / 2, low_y - extension, high_x + width / 2, high_y + extension)
                last = (x, y)
                index = close + 1
            elif token == "RECT":
                offset = rectangle(tokens[index + 2:index + 6], scale)
                yield layer, (last[0] + offset[0], last[1] + offset[1], last[0] + offset[2], last[1] + offset[3])
                index += 7
            elif token in ("MASK", "TAPERRULE", "STYLE"):
                index += 2
            elif token in ("TAPER", "VIRTUAL"):
                index += 1
            elif token in vias:
                for via_layer, box in vias[token]:
                    yield via_layer, (last[0] + box[0], last[1] + box[1], last[0] + box[2], last[1] + box[3])
                index += 1
            else:
                raise CheckError(f"unparsed routing token {token}")


def uncovered(box, cover):
    """The parts of a rectangle outside every rectangle of a cover."""
    pieces = [box]
    for other in cover:
        remaining = []
        for piece in pieces:
            if not overlaps(piece, other):
                remaining.append(piece)
                continue
            left, right = max(piece[0], other[0]), min(piece[2], other[2])
            for part in ((piece[0], piece[1], left, piece[3]), (right, piece[1], piece[2], piece[3]),
                         (left, piece[1], right, max(piece[1], other[1])), (left, min(piece[3], other[3]), right, piece[3])):
                if part[2] - part[0] > EPSILON and part[3] - part[1] > EPSILON:
                    remaining.append(part)
        pieces = remaining
        if not pieces:
            break
    return pieces


def check_openings(label, path, geometry, rules, tech_vias):
    """Every part of the layout's routing that no obstruction covers must belong to a pin's net and touch
    that pin, directly or through other open parts of the net. Cells' own shapes are not read."""
    bucket = 5.0
    index = {}
    for layer, boxes in geometry["obstructions"].items():
        for box in boxes:
            for column in range(int(box[0] // bucket), int(box[2] // bucket) + 1):
                for row in range(int(box[1] // bucket), int(box[3] // bucket) + 1):
                    index.setdefault((layer, column, row), []).append(box)

    scale = None
    vias = dict(tech_vias)
    rule_widths = {}
    pin_shapes = {}
    open_parts = {}
    widths = {layer: entry["width"] for layer, entry in rules.items()}
    problems = []
    counts = {"shapes": 0, "open": 0}

    def inspect(net, layer, box):
        counts["shapes"] += 1
        if layer not in rules:
            return
        nearby = {id(other): other for column in range(int(box[0] // bucket), int(box[2] // bucket) + 1)
                  for row in range(int(box[1] // bucket), int(box[3] // bucket) + 1)
                  for other in index.get((layer, column, row), [])}
        pieces = uncovered(box, nearby.values())
        if not pieces:
            return
        counts["open"] += 1
        open_parts.setdefault((net, layer), []).extend(pieces)

    with open(need(path)) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = int(fields[3])
            if fields[0] in ("VIAS", "NONDEFAULTRULES", "PINS", "NETS", "SPECIALNETS") and scale is None:
                raise CheckError(f"{path}: {fields[0]} ahead of UNITS")
            if fields[0] == "VIAS":
                for tokens in def_statements(handle, "VIAS"):
                    if "RECT" in tokens:
                        vias[tokens[1]] = [(tokens[position + 1], rectangle(
                            (tokens[position + 3], tokens[position + 4], tokens[position + 7], tokens[position + 8]), scale))
                            for position, token in enumerate(tokens) if token == "RECT"]
                    else:
                        vias[tokens[1]] = generated_via(tokens[2:-1], scale)
            elif fields[0] == "NONDEFAULTRULES":
                for tokens in def_statements(handle, "NONDEFAULTRULES"):
                    rule_widths[tokens[1]] = {tokens[position + 1]: int(tokens[position + 3]) / scale
                                              for position, token in enumerate(tokens) if token == "LAYER"}
            elif fields[0] == "PINS":
                for tokens in def_statements(handle, "PINS"):
                    name = tokens[1].replace("\\", "")
                    net = tokens[tokens.index("NET") + 1].replace("\\", "")
                    for layer, box in geometry["pins"].get(name, {}).get("shapes", []):
                        pin_shapes.setdefault((net, layer), []).append(box)
            elif fields[0] in ("NETS", "SPECIALNETS"):
                if not pin_shapes:
                    raise CheckError(f"{path}: no pin of the abstract is in the PINS section ahead of {fields[0]}")
                for tokens in def_statements(handle, fields[0]):
                    net = tokens[1].replace("\\", "")
                    net_widths = widths
                    if "NONDEFAULTRULE" in tokens:
                        net_widths = {**widths, **rule_widths[tokens[tokens.index("NONDEFAULTRULE") + 1]]}
                    for layer, box in route_shapes(tokens, fields[0] == "SPECIALNETS", net_widths, vias, scale):
                        inspect(net, layer, box)
    if not counts["shapes"]:
        raise CheckError(f"{path}: no routing")

    for (net, layer), parts in sorted(open_parts.items()):
        reached = list(pin_shapes.get((net, layer), []))
        waiting = parts
        while waiting:
            joined = [part for part in waiting if any(touches(part, other) for other in reached)]
            if not joined:
                break
            reached.extend(joined)
            waiting = [part for part in waiting if part not in joined]
        for part in waiting:
            problems.append(f"{net} open on {layer} at ({part[0]:.3f} {part[1]:.3f}) ({part[2]:.3f} {part[3]:.3f})")
    return report(f"{label} openings", problems,
                  f"{counts['open']} of {counts['shapes']} routing shapes open, each joined to a pin of its own net",
                  "open shapes away from a pin of their own net")


def compare_ports(label, view, rtl):
    view_buses, rtl_buses = buses(view), buses(rtl)
    problems = []
    for name in sorted(set(rtl_buses) | set(view_buses)):
        if name not in view_buses:
            problems.append(f"{name} missing")
        elif name not in rtl_buses:
            problems.append(f"{name} not in the RTL")
        elif view_buses[name] != rtl_buses[name]:
            problems.append(f"{name} is {format_bus(view_buses[name])}, the RTL has {format_bus(rtl_buses[name])}")
    return report(f"{label} pins", problems, f"{len(rtl_buses)} ports, {len(rtl)} bits as in the RTL")


def format_bus(entry):
    direction, span = entry
    if span is None:
        return direction
    if isinstance(span, str):
        return f"{direction}, {span}"
    return f"{direction} [{span[0]}:{span[1]}]"


def report(label, problems, summary, noun="differences"):
    if problems:
        print(f"FAIL {label}: {len(problems)} {noun}: " + "; ".join(problems[:8]))
        return False
    print(f"pass {label}: {summary}")
    return True


# OUTLINE
def die_area(path):
    units = None
    with open(need(path)) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                if units is None or len(numbers) != 4:
                    raise CheckError(f"{path}: unparsed DIEAREA line: {line.strip()}")
                return (numbers[2] - numbers[0]) / units, (numbers[3] - numbers[1]) / units
    raise CheckError(f"{path}: no DIEAREA")


# ARCS AGAINST FLAT TIMING
# A view's tables are read at zero transition and, at an output, with no load beyond the port's own
# wire, which the view gives as the pin's capacitance and counts into the load of its tables. A
# point outside a table's index is an error rather than an extrapolation.
INPUT_POINT = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}
INDEX_MARGIN = 0.001
CHECK_KINDS = {"setup_rising": "setup", "recovery_rising": "setup", "hold_rising": "hold", "removal_rising": "hold"}


def output_point(path, name, pin, edge):
    for attribute in (f"{edge}_capacitance", "capacitance"):
        if attribute in pin.attributes:
            return {"input_net_transition": 0.0, "total_output_net_capacitance": float(pin.attributes[attribute])}
    raise CheckError(f"{path}: output {name} has no capacitance")


def view_figures(path, design, clock_ports):
    """{(port, clock, kind, edge): ps} of every data port's arcs, with clock_ports {port: clock}."""
    library, cell = liberty_cell(path, design)
    templates = {group.name(): group for group in library.children("lu_table_template")}
    figures = {}

    def keep(key, value, pick):
        figures[key] = pick(figures[key], value) if key in figures else value

    def read(table, point, name, timing_type, related):
        try:
            return liberty.lookup(table, templates, point, INDEX_MARGIN)
        except liberty.LibertyError as error:
            raise CheckError(f"{path}: {timing_type} arc of {name} from {related}: {error}") from None

    for name, pin in liberty_pins(library, cell).items():
        if name in clock_ports:
            continue
        direction = pin.attributes.get("direction")
        for group in pin.children("timing"):
            related = group.attributes.get("related_pin", "")
            timing_type = group.attributes.get("timing_type", "combinational")
            if related not in clock_ports:
                raise CheckError(f"{path}: {name} has a {timing_type} arc from {related or 'no pin'}, which is no clock port")
            clock = clock_ports[related]
            if direction == "input" and timing_type in CHECK_KINDS:
                for edge in ("rise", "fall"):
                    for table in group.children(f"{edge}_constraint"):
                        keep((name, clock, CHECK_KINDS[timing_type], edge),
                             read(table, INPUT_POINT, name, timing_type, related), max)
            elif direction == "output" and timing_type == "rising_edge":
                # Each clock-to-output arc has a late and an early group.
                for edge in ("rise", "fall"):
                    point = output_point(path, name, pin, edge)
                    for table in group.children(f"cell_{edge}"):
                        value = read(table, point, name, timing_type, related)
                        keep((name, clock, "late", edge), value, max)
                        keep((name, clock, "early", edge), value, min)
            else:
                raise CheckError(f"{path}: {direction} {name} has a {timing_type} arc from {related}, which the check does not read")
    return figures


def flat_figures(path, design, corner):
    """The flat session's clocks {port: (clock, period)} and figures {(port, clock, kind, edge): ps or None}."""
    header, clocks, figures = {}, {}, {}
    for line in need(path).read_text().splitlines():
        fields = line.split()
        if len(fields) == 2:
            header[fields[0]] = fields[1]
        elif len(fields) == 4 and fields[0] == "clock":
            clocks[fields[3]] = (fields[1], float(fields[2]))
        elif len(fields) == 5 and fields[2] in ("setup", "hold", "late", "early") and fields[3] in ("rise", "fall"):
            figures[tuple(fields[:4])] = None if fields[4] == "none" else float(fields[4])
        else:
            raise CheckError(f"{path}: unparsed line: {line}")
    if header.get("design") != design:
        raise CheckError(f"{path}: a session of {header.get('design')}, not {design}")
    if header.get("corner") != corner:
        raise CheckError(f"{path}: a session of corner {header.get('corner')}, not {corner}")
    if header.get("spef_warnings") != "0":
        raise CheckError(f"{path}: {header.get('spef_warnings')} warnings while the parasitics were read")
    if not clocks or not figures:
        raise CheckError(f"{path}: no clocks or no figures")
    return clocks, figures


def port_groups(label, ports, groups):
    """{group: ports}; every port falls into exactly one group."""
    members = {name: set() for name in groups}
    problems = []
    for port in sorted(ports):
        found = [name for name, patterns in groups.items() if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns)]
        if len(found) != 1:
            problems.append(f"{port} is in {len(found)} groups" + (f" ({', '.join(found)})" if found else ""))
        for name in found:
            members[name].add(port)
    problems.extend(f"group {name} holds no port" for name, found in members.items() if not found)
    counts = ", ".join(f"{name} {len(found)}" for name, found in members.items())
    return report(f"{label} port groups", problems, f"{len(ports)} ports ({counts})", "ports outside one group"), members


def compare_arcs(label, ports, view, flat, tolerance):
    problems = []
    worst = 0.0
    timed = untimed = 0
    keys = {key for key in set(view) | set(flat) if key[0] in ports}
    for key in sorted(keys):
        name = " ".join(key)
        if key not in flat:
            problems.append(f"{name}: no figure in the flat session")
        elif flat[key] is None:
            if key in view:
                problems.append(f"{name}: view {view[key]:.2f} ps, no timed path in the flat session")
            else:
                untimed += 1
        elif key not in view:
            problems.append(f"{name}: no arc in the view, flat {flat[key]:.2f} ps")
        else:
            timed += 1
            difference = view[key] - flat[key]
            worst = max(worst, abs(difference))
            if abs(difference) > tolerance:
                problems.append(f"{name}: view {view[key]:.2f} ps, flat {flat[key]:.2f} ps")
    if not timed and not untimed:
        problems.append("no figures")
    return report(label, problems, f"{timed} figures, largest difference {worst:.2f} ps; {untimed} untimed in both")


def main():
    parser = argparse.ArgumentParser(description="Checks a level's hand-off views")
    parser.add_argument("--design", required=True)
    parser.add_argument("--rtl-ports", required=True, help="port list of the RTL's top module")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="CORNER=FILE for each corner")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--tech-lef", required=True, help="technology LEF, for the layers' spacing and the vias")
    parser.add_argument("--flat", nargs="*", default=[], help="CORNER=FILE of a flat session's figures")
    parser.add_argument("--arcs", nargs="*", default=[], help="GROUP=PATTERN,... of the ports whose arcs are compared")
    parser.add_argument("--tolerance", type=float, default=None, help="ps between a view's arc and flat timing")
    args = parser.parse_args()

    passed = True
    try:
        rtl = rtl_ports(args.rtl_ports)
        lef_bits, size = lef_view(args.lef, args.design)
        passed &= compare_ports("LEF", lef_bits, rtl)
        libraries = dict(entry.split("=", 1) for entry in args.liberty)
        for corner, path in sorted(libraries.items()):
            passed &= compare_ports(f"{corner} Liberty", liberty_view(path, args.design), rtl)
        passed &= compare_ports("netlist", netlist_view(args.netlist, args.design), rtl)

        die = die_area(args.layout)
        passed &= report("LEF size", [f"SIZE {size[0]} BY {size[1]}, DIEAREA {die[0]} by {die[1]} um"]
                         if max(abs(size[0] - die[0]), abs(size[1] - die[1])) > 0.0005 else [],
                         f"{size[0]} by {size[1]} um, equal to the DIEAREA")

        rules, tech_vias = tech_rules(args.tech_lef)
        geometry = lef_geometry(args.lef, args.design)
        passed &= check_pin_access("LEF", geometry, rules)
        passed &= check_openings("LEF", args.layout, geometry, rules, tech_vias)

        if args.flat:
            if args.tolerance is None or not args.arcs:
                raise CheckError("a flat comparison needs --tolerance and --arcs")
            groups = {}
            for entry in args.arcs:
                name, patterns = entry.split("=", 1)
                groups[name] = patterns.split(",")
            for entry in args.flat:
                corner, path = entry.split("=", 1)
                if corner not in libraries:
                    raise CheckError(f"no Liberty view for corner {corner}")
                clocks, flat = flat_figures(path, args.design, corner)
                view = view_figures(libraries[corner], args.design, {port: clock for port, (clock, _) in clocks.items()})
                ports = {key[0] for key in flat}
                strays = sorted({key[0] for key in view} - ports)
                if strays:
                    raise CheckError(f"{path}: no figures of {len(strays)} ports with arcs in the view: {strays[:4]}")
                periods = ", ".join(f"{clock} {period:g} ps" for clock, period in clocks.values())
                grouped, members = port_groups(f"{corner} ({periods})", ports, groups)
                passed &= grouped
                for name, found in members.items():
                    if found:
                        passed &= compare_arcs(f"{corner} arcs, {name}", found, view, flat, args.tolerance)
    except (CheckError, liberty.LibertyError, OSError, ValueError, KeyError) as error:
        print(f"FAIL {args.design}: {error}")
        passed = False

    print(f"HANDOFF {'PASS' if passed else 'FAIL'} {args.design}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
