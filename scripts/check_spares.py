#!/usr/bin/env python3
import argparse
import bisect
import heapq
import math
import pathlib
import re
import sys
import time

SHARE_BAND = (1.0, 2.5)
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
SETTINGS = ("spare_prefix", "spare_mix", "spare_tie", "spare_reach", "spare_groups")
KINDS = {"INV": "inv", "BUF": "buf", "NAND2": "nand2", "NOR2": "nor2", "AOI21": "aoi21", "OAI21": "oai21",
         "AOI22": "aoi22", "AO22": "ao22", "XOR2": "xor2", "SDFH": "dff", "TIELO": "tielo", "TIEHI": "tiehi"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
NET_KEYWORDS = {"USE", "ROUTED", "FIXED", "COVER", "NOSHIELD", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "SHIELDNET",
                "VPIN", "SUBNET", "XTALK", "PATTERN", "ESTCAP", "FREQUENCY", "ORIGINAL", "SHAPE", "PROPERTY"}
BLOCKAGE_OPTIONS = {"SOFT": 0, "PARTIAL": 1, "COMPONENT": 1, "PUSHDOWN": 0, "SPACING": 1, "DESIGNRULEWIDTH": 1,
                    "SLOTS": 0, "FILLS": 0, "EXCEPTPGNET": 0, "MASK": 1}
PRUNE_FACTOR = 2.0
INFINITY = float("inf")


class CheckError(Exception):
    pass


def read_text(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise CheckError(f"missing input: {path}")
    return path.read_text()


def kind_of(master):
    match = re.match(r"([A-Z]+[0-9]*)x", master)
    if not match or match.group(1) not in KINDS:
        raise CheckError(f"no spare kind for master {master}")
    return KINDS[match.group(1)]


# SETTINGS
def read_settings(path):
    values = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not re.match(r"\s*set\s+(" + "|".join(SETTINGS) + r")\b", line):
            continue
        match = re.fullmatch(r"\s*set\s+(spare_\w+)\s+(\{[^{}]*\}|[^\s;{}]+)\s*(;\s*#.*)?", line)
        if not match:
            raise CheckError(f"{path}:{number}: unparsed line: {line.strip()}")
        values[match.group(1)] = match.group(2).strip("{}").split()
    missing = [name for name in SETTINGS if name not in values]
    if missing:
        raise CheckError(f"{path}: no setting {', '.join(missing)}")
    try:
        mix_words = values["spare_mix"]
        if not mix_words or len(mix_words) % 2:
            raise ValueError("spare_mix is not master-count pairs")
        mix = {}
        for master, count in zip(mix_words[::2], mix_words[1::2]):
            if master in mix or int(count) < 1:
                raise ValueError(f"spare_mix repeats {master} or gives it no count")
            mix[master] = int(count)
        (prefix,), (tie,), (reach,), (groups,) = (values[name] for name in
                                                  ("spare_prefix", "spare_tie", "spare_reach", "spare_groups"))
        settings = {"prefix": prefix, "mix": mix, "tie": tie, "reach": float(reach), "groups": int(groups)}
    except ValueError as error:
        raise CheckError(f"{path}: spare settings unreadable: {error}")
    for master in list(mix) + [tie]:
        kind_of(master)
    return settings


# LEF
def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        macro = site = pin = None
        in_properties = False
        for line in read_text(path).splitlines():
            tokens = line.split()
            if not tokens:
                continue
            key = tokens[0]
            if in_properties:
                in_properties = tokens[:2] != ["END", "PROPERTYDEFINITIONS"]
            elif key == "PROPERTYDEFINITIONS":
                in_properties = True
            elif key == "MACRO" and len(tokens) == 2:
                macro = {"name": tokens[1], "class": None, "size": None, "pins": {}, "supplies": set()}
                masters[tokens[1]] = macro
                pin = None
            elif key == "SITE" and macro is None and len(tokens) == 2:
                site = tokens[1]
            elif key == "SIZE" and len(tokens) >= 4 and tokens[2] == "BY":
                size = (float(tokens[1]), float(tokens[3].rstrip(";")))
                if macro is not None and pin is None:
                    macro["size"] = size
                elif site is not None:
                    sites[site] = size
            elif key == "CLASS" and macro is not None and pin is None:
                macro["class"] = tokens[1].rstrip(";")
            elif key == "PIN" and macro is not None and len(tokens) == 2:
                pin = tokens[1]
                macro["pins"][pin] = None
            elif key == "DIRECTION" and pin is not None:
                macro["pins"][pin] = tokens[1].rstrip(";")
            elif key == "USE" and pin is not None and tokens[1].rstrip(";") in ("POWER", "GROUND"):
                macro["supplies"].add(pin)
            elif key == "END" and len(tokens) == 2:
                if pin is not None and tokens[1] == pin:
                    pin = None
                elif macro is not None and tokens[1] == macro["name"]:
                    macro = None
                elif site is not None and tokens[1] == site:
                    site = None
    for macro in masters.values():
        for pin in macro.pop("supplies"):
            macro["pins"].pop(pin, None)
    return masters, sites


# DEF
def section_bounds(lines, name, required=True):
    start = end = None
    for index, line in enumerate(lines):
        if start is None and line.startswith(name + " "):
            start = index
        elif start is not None and line.startswith("END " + name):
            end = index
            break
    if start is None or end is None:
        if required:
            raise CheckError(f"no {name} section")
        return None
    match = re.fullmatch(name + r" (\d+) ;\s*", lines[start])
    if not match:
        raise CheckError(f"line {start + 1}: unparsed line: {lines[start].strip()}")
    return start, end, int(match.group(1))


def statements(lines, start, end):
    tokens = []
    first = None
    for index in range(start + 1, end):
        words = lines[index].split()
        if not words:
            continue
        if first is None:
            first = index
        tokens.extend(words)
        if words[-1] == ";":
            yield first, tokens[:-1]
            tokens = []
            first = None
    if tokens:
        raise CheckError(f"line {first + 1}: statement without ';': {lines[first].strip()}")


def parse_point(tokens, index):
    if tokens[index] != "(" or tokens[index + 3] != ")":
        raise ValueError
    return int(tokens[index + 1]), int(tokens[index + 2])


def read_components(lines, bounds):
    start, end, declared = bounds
    components = {}
    for first, tokens in statements(lines, start, end):
        try:
            if tokens[0] != "-" or len(tokens) < 3:
                raise ValueError
            name, master = tokens[1], tokens[2]
            status, location, orientation = "UNPLACED", None, None
            index = 3
            while index < len(tokens):
                if tokens[index] != "+":
                    raise ValueError
                key = tokens[index + 1]
                if key in ("PLACED", "FIXED", "COVER"):
                    status, location, orientation = key, parse_point(tokens, index + 2), tokens[index + 6]
                    if orientation not in ORIENTATIONS:
                        raise ValueError
                    index += 7
                elif key == "UNPLACED":
                    index += 2
                elif key in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER"):
                    tokens[index + 2]
                    index += 3
                elif key == "HALO":
                    index += 3 if tokens[index + 2] == "SOFT" else 2
                    [int(value) for value in tokens[index:index + 4]]
                    index += 4
                else:
                    raise ValueError
        except (ValueError, IndexError):
            raise CheckError(f"line {first + 1}: unparsed line in COMPONENTS: {lines[first].strip()}")
        if name in components:
            raise CheckError(f"line {first + 1}: component {name} twice")
        components[name] = (master, status, location, orientation)
    if len(components) != declared:
        raise CheckError(f"COMPONENTS declares {declared}, holds {len(components)}")
    return components


def read_nets(lines, bounds, wanted):
    start, end, declared = bounds
    nets = {}
    pin_nets = {}
    count = 0
    state = "outside"
    pins = None
    name = None
    for index in range(start + 1, end):
        line = lines[index]
        stripped = line.strip()
        if not stripped:
            continue
        unparsed = CheckError(f"line {index + 1}: unparsed line in NETS: {stripped}")
        if state == "routing":
            if stripped.startswith("NEW ") or (stripped.startswith("+ ") and stripped.split()[1] in NET_KEYWORDS):
                if stripped.endswith(";"):
                    state = "outside"
                continue
            raise unparsed
        tokens = stripped.split()
        position = 0
        if state == "outside":
            if tokens[0] != "-" or len(tokens) < 2:
                raise unparsed
            name = tokens[1]
            if name in nets:
                raise CheckError(f"line {index + 1}: net {name} twice")
            pins = []
            nets[name] = pins
            count += 1
            state = "pins"
            position = 2
        while position < len(tokens):
            token = tokens[position]
            if token == "(":
                if position + 3 >= len(tokens) or tokens[position + 3] != ")":
                    raise unparsed
                pin = (tokens[position + 1], tokens[position + 2])
                pins.append(pin)
                if pin[0].startswith(wanted):
                    pin_nets.setdefault(pin, []).append(name)
                position += 4
            elif token == "+":
                if position + 1 >= len(tokens) or tokens[position + 1] not in NET_KEYWORDS:
                    raise unparsed
                state = "routing"
                break
            elif token == ";" and position == len(tokens) - 1:
                state = "outside"
                position += 1
            else:
                raise unparsed
        if state == "routing" and tokens[-1] == ";":
            state = "outside"
    if state != "outside":
        raise CheckError(f"net {name} has no ';' before END NETS")
    if count != declared:
        raise CheckError(f"NETS declares {declared}, holds {count}")
    return nets, pin_nets


def read_blockages(lines, bounds):
    every, soft = [], []
    if bounds is None:
        return every, soft
    start, end, declared = bounds
    count = 0
    for first, tokens in statements(lines, start, end):
        try:
            if tokens[0] != "-" or tokens[1] not in ("LAYER", "PLACEMENT"):
                raise ValueError
            placement = tokens[1] == "PLACEMENT"
            index = 2 if placement else 3
            options = set()
            rects = []
            while index < len(tokens):
                if tokens[index] == "+":
                    option = tokens[index + 1]
                    if option not in BLOCKAGE_OPTIONS:
                        raise ValueError
                    options.add(option)
                    index += 2 + BLOCKAGE_OPTIONS[option]
                elif tokens[index] == "RECT":
                    (x0, y0), (x1, y1) = parse_point(tokens, index + 1), parse_point(tokens, index + 5)
                    rects.append((min(x0, x1), max(x0, x1), min(y0, y1), max(y0, y1)))
                    index += 9
                elif tokens[index] == "POLYGON" and not placement:
                    index += 1
                    while index < len(tokens) and tokens[index] == "(":
                        parse_point(tokens, index)
                        index += 4
                else:
                    raise ValueError
            if not rects and placement:
                raise ValueError
        except (ValueError, IndexError):
            raise CheckError(f"line {first + 1}: unparsed line in BLOCKAGES: {lines[first].strip()}")
        count += 1
        if placement:
            every.extend(rects)
            if options & {"SOFT", "PARTIAL"}:
                soft.extend(rects)
    if count != declared:
        raise CheckError(f"BLOCKAGES declares {declared}, holds {count}")
    return every, soft


ROW = re.compile(r"ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+)(?: STEP (-?\d+) (-?\d+))? ;\s*")


def read_rows(lines, sites, scale):
    rows = []
    for index, line in enumerate(lines):
        if not line.startswith("ROW "):
            continue
        match = ROW.fullmatch(line)
        if not match or match.group(5) not in ORIENTATIONS:
            raise CheckError(f"line {index + 1}: unparsed line: {line.strip()}")
        name, site, x, y, _, across, up, step_x, step_y = match.groups()
        if site not in sites:
            raise CheckError(f"line {index + 1}: site {site} in no LEF")
        width, height = (round(value * scale) for value in sites[site])
        x, y, across, up = int(x), int(y), int(across), int(up)
        step_x, step_y = int(step_x or width), int(step_y or height)
        if across > 1 and up > 1:
            raise CheckError(f"line {index + 1}: a row array of {across} by {up} sites is not supported")
        if up > 1:
            for level in range(up):
                rows.append((name, x, x + width, y + level * step_y, y + level * step_y + height, width))
        else:
            rows.append((name, x, x + (across - 1) * step_x + width, y, y + height, step_x))
    if not rows:
        raise CheckError("no ROW statements")
    return rows


def footprint(location, orientation, size, scale):
    width, height = (round(value * scale) for value in size)
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = location
    return x, x + width, y, y + height


# DISTANCE
def subtract(span, holes):
    pieces = [span]
    for low, high in sorted(holes):
        kept = []
        for start, end in pieces:
            if high <= start or low >= end:
                kept.append((start, end))
                continue
            if low > start:
                kept.append((start, low))
            if high < end:
                kept.append((high, end))
        pieces = kept
    return pieces


# Largest squared distance from a point of the line y = level, within the pieces, to the nearest
# cell rectangle. The squared distance to one rectangle is the lower of two parabolas at its edges
# and, between them, a constant, so the envelope over all cells is exact at every breakpoint.
def farthest_on_line(level, pieces, cells):
    apexes = {}
    plateaus = []
    for x0, x1, y0, y1 in cells:
        gap = y0 - level if level < y0 else (level - y1 if level > y1 else 0)
        square = gap * gap
        for position in (x0, x1):
            if square < apexes.get(position, INFINITY):
                apexes[position] = square
        plateaus.append((x0, x1, square))
    if not apexes:
        return INFINITY, pieces[0][0]

    # Lower envelope of the parabolas (x - p)^2 + K at the cell edges
    vertices, bounds = [], []
    for position in sorted(apexes):
        square = apexes[position]
        while vertices:
            last, last_square = vertices[-1]
            crossing = ((square + position * position) - (last_square + last * last)) / (2.0 * (position - last))
            if crossing <= bounds[-1]:
                vertices.pop()
                bounds.pop()
            else:
                vertices.append((position, square))
                bounds.append(crossing)
                break
        if not vertices:
            vertices.append((position, square))
            bounds.append(-INFINITY)

    # Lowest plateau over each stretch
    plateaus.sort()
    edges = sorted({edge for x0, x1, _ in plateaus for edge in (x0, x1)})
    flat_starts, flat_values = [], []
    active = []
    next_plateau = 0
    for edge in edges:
        while next_plateau < len(plateaus) and plateaus[next_plateau][0] <= edge:
            x0, x1, square = plateaus[next_plateau]
            heapq.heappush(active, (square, x1))
            next_plateau += 1
        while active and active[0][1] <= edge:
            heapq.heappop(active)
        flat_starts.append(edge)
        flat_values.append(active[0][0] if active else INFINITY)

    # Between breakpoints the envelope is one parabola against one constant
    best, where = -1.0, None
    for start, end in pieces:
        points = {start, end}
        points.update(bound for bound in bounds if start < bound < end)
        points.update(edge for edge in edges if start < edge < end)
        points = sorted(points)
        if len(points) == 1:
            points = points * 2
        for left, right in zip(points, points[1:]):
            middle = (left + right) / 2.0
            apex, square = vertices[bisect.bisect_right(bounds, middle) - 1]
            flat = bisect.bisect_right(flat_starts, middle) - 1
            flat = flat_values[flat] if flat >= 0 else INFINITY
            left_value = (left - apex) ** 2 + square
            right_value = (right - apex) ** 2 + square
            value, point = (left_value, left) if left_value >= right_value else (right_value, right)
            value = min(value, flat)
            if value > best:
                best, where = value, point
    return best, where


def largest_distance(rows, cells, holes, reach, windows=None):
    cells = sorted(cells, key=lambda cell: cell[2])
    lows = [cell[2] for cell in cells]
    tallest = max(cell[3] - cell[2] for cell in cells)
    prune = PRUNE_FACTOR * reach
    best = (-1.0, None, None, None)
    lines = 0
    for name, x0, x1, y0, y1, _ in rows:
        for level in (y0, (y0 + y1) / 2.0, y1):
            cut = [(hx0, hx1) for hx0, hx1, hy0, hy1 in holes if hy0 < level < hy1]
            if windows is None:
                pieces = subtract((x0, x1), cut)
            else:
                pieces = [piece for wx0, wx1, wy0, wy1 in windows if wy0 < level < wy1
                          for piece in subtract((max(x0, wx0), min(x1, wx1)), cut) if piece[0] < piece[1]]
            if not pieces:
                continue
            lines += 1
            near = cells[bisect.bisect_left(lows, level - prune - tallest):bisect.bisect_right(lows, level + prune)]
            value, where = farthest_on_line(level, pieces, near)
            if value > prune * prune:
                value, where = farthest_on_line(level, pieces, cells)
            if value > best[0]:
                best = (value, where, level, name)
    return best, lines


# CHECKS
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, help="the level's final DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell, SRAM and block LEFs")
    parser.add_argument("--settings", required=True, help="the level's settings with the spare_* lines")
    parser.add_argument("--list", type=int, default=20, help="problems listed per check")
    arguments = parser.parse_args()

    started = time.time()
    try:
        settings = read_settings(arguments.settings)
        masters, sites = read_lefs(arguments.lef)
        lines = read_text(arguments.layout).splitlines()
        units = [re.fullmatch(r"UNITS DISTANCE MICRONS (\d+) ;\s*", line) for line in lines[:200]
                 if line.startswith("UNITS ")]
        if len(units) != 1 or not units[0]:
            raise CheckError("no readable UNITS DISTANCE MICRONS line")
        scale = int(units[0].group(1))
        design = next((line.split()[1] for line in lines[:200] if line.startswith("DESIGN ")), "?")
        rows = read_rows(lines, sites, scale)
        components = read_components(lines, section_bounds(lines, "COMPONENTS"))
        nets, pin_nets = read_nets(lines, section_bounds(lines, "NETS"), settings["prefix"])
        blockages, soft_blockages = read_blockages(lines, section_bounds(lines, "BLOCKAGES", required=False))
        del lines
        for name, (master, *_) in components.items():
            if master not in masters or masters[master]["size"] is None or masters[master]["class"] is None:
                raise CheckError(f"master {master} of {name} has no SIZE or CLASS in the LEFs")
        for master in list(settings["mix"]) + [settings["tie"]]:
            if master not in masters:
                raise CheckError(f"spare master {master} in no LEF")
    except CheckError as error:
        print(f"spare check: cannot run: {error}")
        print("SPARES FAIL")
        return 1

    prefix, mix, tie, reach = settings["prefix"], settings["mix"], settings["tie"], settings["reach"]
    problems = {}
    table = []

    def problem(check, text):
        problems.setdefault(check, []).append(text)

    # COUNT AND MIX
    expected = {f"{kind_of(master)}_{index}": master for master, count in mix.items() for index in range(count)}
    expected[f"{kind_of(tie)}_0"] = tie
    pattern = re.compile(re.escape(prefix) + r"g(\d{2})_([a-z0-9]+_\d+)")
    groups = {}
    spares = {name: value for name, value in components.items() if name.startswith(prefix)}
    for name, (master, status, location, orientation) in sorted(spares.items()):
        match = pattern.fullmatch(name)
        if not match:
            problem("mix", f"{name} ({master}) does not follow {prefix}g<NN>_<kind>_<k>")
            continue
        groups.setdefault(int(match.group(1)), {})[match.group(2)] = name
        if status not in ("PLACED", "FIXED"):
            problem("mix", f"{name} is {status}")
    wanted_groups = set(range(settings["groups"]))
    for number in sorted(set(groups) - wanted_groups):
        problem("mix", f"group {number:02d} is beyond spare_groups {settings['groups']}")
    for number in sorted(wanted_groups - set(groups)):
        problem("mix", f"group {number:02d} has no cells")
    complete = 0
    for number in sorted(set(groups) & wanted_groups):
        members = groups[number]
        faults = 0
        for suffix, master in expected.items():
            name = f"{prefix}g{number:02d}_{suffix}"
            if suffix not in members:
                problem("mix", f"group {number:02d}: {name} ({master}) missing")
                faults += 1
            elif spares[name][0] != master:
                problem("mix", f"group {number:02d}: {name} is {spares[name][0]}, the mix wants {master}")
                faults += 1
        for suffix in sorted(set(members) - set(expected)):
            problem("mix", f"group {number:02d}: {members[suffix]} ({spares[members[suffix]][0]}) is not in the mix")
            faults += 1
        complete += faults == 0
    gate_count = sum(mix.values())
    table.append(("groups", f"{len(groups)}", f"{settings['groups']} (spare_groups)",
                  len(groups) == settings["groups"] and not set(groups) ^ wanted_groups))
    table.append(("group contents", f"{complete} of {len(wanted_groups)} groups as the mix",
                  f"{gate_count} gates + {tie}", "mix" not in problems))

    # Placed on row sites
    row_starts = {}
    for name, x0, x1, y0, y1, step in rows:
        row_starts.setdefault(y0, []).append((x0, x1, step))
    off_row = 0
    for name, (master, status, location, orientation) in sorted(spares.items()):
        if location is None:
            continue
        x0, x1, y0, y1 = footprint(location, orientation, masters[master]["size"], scale)
        if not any(start <= x0 and x1 <= end and (x0 - start) % step == 0
                   for start, end, step in row_starts.get(y0, [])):
            problem("rows", f"{name} at ({x0 / scale:.3f}, {y0 / scale:.3f}) is not on a row site")
            off_row += 1
    table.append(("placed on row sites", f"{len(spares) - off_row} of {len(spares)} spares", "all", off_row == 0))

    # Share
    gates = [name for name, value in spares.items() if value[0] != tie]
    logic = sum(1 for name, (master, *_) in components.items()
                if not name.startswith(prefix) and not master.startswith(PHYSICAL_ONLY)
                and not masters[master]["class"].startswith("BLOCK"))
    share = 100.0 * len(gates) / logic if logic else INFINITY
    table.append(("share of placed cells", f"{share:.2f}% ({len(gates)} gates of {logic} cells)",
                  f"{SHARE_BAND[0]:.1f}% to {SHARE_BAND[1]:.1f}%", SHARE_BAND[0] <= share <= SHARE_BAND[1]))

    # Group extent
    extent = (0.0, 0.0, None)
    for number, members in groups.items():
        boxes = [footprint(spares[name][2], spares[name][3], masters[spares[name][0]]["size"], scale)
                 for name in members.values() if spares[name][2] is not None]
        if boxes:
            width = (max(box[1] for box in boxes) - min(box[0] for box in boxes)) / scale
            height = (max(box[3] for box in boxes) - min(box[2] for box in boxes)) / scale
            if width * height >= extent[0] * extent[1]:
                extent = (width, height, number)
    if extent[2] is not None:
        table.append(("largest group box", f"{extent[0]:.2f} x {extent[1]:.2f} um (g{extent[2]:02d})", "none", None))

    # USE
    # A spare is used once an output drives another pin: a metal change took it, and its inputs left the tie net.
    def loaded(name):
        master = spares[name][0]
        return any(pin_key != (name, pin) for pin, pin_direction in masters[master]["pins"].items()
                   if pin_direction in ("OUTPUT", "INOUT") for net in pin_nets.get((name, pin), []) for pin_key in nets[net])

    used = sorted(name for name in gates if loaded(name))
    left = [name for name in gates if name not in used]
    kinds = {}
    for name in used:
        kinds[kind_of_safe(spares[name][0])] = kinds.get(kind_of_safe(spares[name][0]), 0) + 1
    used_groups = sorted({pattern.fullmatch(name).group(1) for name in used if pattern.fullmatch(name)})
    shown = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
    table.append(("spares used", f"{len(used)} gates ({shown or 'none'}) in groups {', '.join(used_groups) or 'none'}",
                  "none", None))
    table.append(("spares left", f"{len(left)} of {len(gates)} gates", "none", None))

    # DISTANCE
    # The reach is that of the spares left.
    holes = []
    for name, (master, status, location, orientation) in components.items():
        if masters[master]["class"].startswith("BLOCK") and location is not None:
            holes.append(footprint(location, orientation, masters[master]["size"], scale))
    macro_count = len(holes)
    gate_boxes = {name: footprint(spares[name][2], spares[name][3], masters[spares[name][0]]["size"], scale)
                  for name in left if spares[name][2] is not None}
    cells = list(gate_boxes.values())

    def nearest_gate(x, y):
        return min(gate_boxes, key=lambda name: max(gate_boxes[name][0] - x, 0, x - gate_boxes[name][1]) ** 2
                   + max(gate_boxes[name][2] - y, 0, y - gate_boxes[name][3]) ** 2)

    # Rows under soft or partial blockages hold cells after legalization, so they count too.
    hard = [box for box in blockages if box not in soft_blockages]
    line_count = 0
    if cells:
        (square, where, level, row), line_count = largest_distance(rows, cells, holes + hard, reach * scale)
    if cells and where is None:
        distance, found = INFINITY, "no free row points"
        problem("distance", "every row lies under a macro or a placement blockage")
    elif cells:
        distance = math.sqrt(square) / scale
        nearest = nearest_gate(where, level)
        found = f"{distance:.2f} um at ({where / scale:.3f}, {level / scale:.3f}) in {row}, nearest {nearest}"
        if distance > reach:
            problem("distance", f"row point ({where / scale:.3f}, {level / scale:.3f}) in {row} is "
                    f"{distance:.2f} um from the nearest spare gate ({nearest}), over {reach:.1f} um")
    else:
        distance, found = INFINITY, "no spare gates placed"
        problem("distance", "no spare gates placed")
    table.append(("largest distance", found, f"{reach:.1f} um (spare_reach)", distance <= reach))

    # TIES AND LOADS
    def direction(instance, pin):
        if instance == "PIN":
            return "PORT"
        return masters[components[instance][0]]["pins"].get(pin) if instance in components else None

    tie_nets = {}
    for name, (master, *_) in spares.items():
        if master == tie:
            for pin, pin_direction in masters[master]["pins"].items():
                if pin_direction == "OUTPUT":
                    on = pin_nets.get((name, pin), [])
                    if not on:
                        problem("ties", f"{name} {pin} is on no net")
                    for net in on:
                        tie_nets[net] = name
    tied = inputs = outputs = unloaded = 0
    for name in sorted(left):
        master = spares[name][0]
        match = pattern.fullmatch(name)
        own_net = f"{prefix}g{match.group(1)}_tie" if match else None
        own_tie = f"{prefix}g{match.group(1)}_{kind_of(tie)}_0" if match else None
        for pin, pin_direction in sorted(masters[master]["pins"].items()):
            on = pin_nets.get((name, pin), [])
            if pin_direction == "INPUT":
                inputs += 1
                if not on:
                    problem("inputs", f"{name} {pin} is on no net (untied)")
                    continue
                net = on[0]
                drivers = [pin_key for pin_key in nets[net] if direction(*pin_key) in ("OUTPUT", "INOUT", "PORT")]
                tie_driven = (len(drivers) == 1 and drivers[0][0] in components
                              and kind_of_safe(components[drivers[0][0]][0]) in ("tielo", "tiehi"))
                if len(on) > 1 or not tie_driven:
                    shown = ", ".join(" ".join(pin_key) for pin_key in drivers) or "nothing"
                    problem("inputs", f"{name} {pin} is on {net}, driven by {shown}, not by one tie cell")
                elif net != own_net or drivers[0][0] != own_tie:
                    problem("inputs", f"{name} {pin} is on {net} from {drivers[0][0]}, "
                            f"not its group's {own_net} from {own_tie}")
                else:
                    tied += 1
            elif pin_direction in ("OUTPUT", "INOUT"):
                outputs += 1
                loads = [pin_key for net in on for pin_key in nets[net] if pin_key != (name, pin)]
                if loads:
                    shown = ", ".join(" ".join(pin_key) for pin_key in loads[:3])
                    problem("outputs", f"{name} {pin} shares {', '.join(on)} with {plural(len(loads), 'pin')} ({shown})")
                else:
                    unloaded += 1
            else:
                problem("inputs", f"{name} {pin} has no DIRECTION in the LEFs")
    table.append(("inputs tied", f"{tied} of {inputs} inputs of the gates left", "group's tie net",
                  tied == inputs and inputs > 0))
    table.append(("outputs unloaded", f"{unloaded} of {outputs} outputs of the gates left", "no other pin",
                  unloaded == outputs))
    clean = 0
    for net, driver in sorted(tie_nets.items()):
        others = [pin_key for pin_key in nets[net] if pin_key[0] != driver and
                  (pin_key[0] == "PIN" or not pin_key[0].startswith(prefix))]
        if others:
            shown = ", ".join(" ".join(pin_key) for pin_key in others[:3])
            problem("ties", f"tie net {net} of {driver} feeds {plural(len(others), 'pin')} of no spare ({shown})")
        else:
            clean += 1
    table.append(("tie nets", f"{clean} of {len(tie_nets)} feed spares only", "spares only",
                  "ties" not in problems and len(tie_nets) > 0))

    # REPORT
    print(f"Spare cells of {design} ({arguments.layout})")
    print(f"{'check':<22} {'found':<64} {'limit':<32} result")
    for check, found, limit, passed in table:
        word = "info" if passed is None else ("pass" if passed else "FAIL")
        print(f"{check:<22} {found:<64} {limit:<32} {word}")
    print(f"Distance: exact along the bottom, centre and top lines of every row ({len(rows)} rows, {line_count} lines), "
          f"so within a quarter row height of the largest over the row area. It is taken to the rectangles of the "
          f"spare gates left, used ones and tie cells left out. Rows lose the footprints of {macro_count} macros and "
          f"{len(hard)} hard placement blockages; {len(soft_blockages)} soft or partial ones keep their rows.")
    print(f"Share: placed cells leave out {', '.join(prefix + '*' for prefix in PHYSICAL_ONLY)} masters, "
          f"the macros and the spares.")
    failures = sum(1 for row in table if row[3] is False)
    for check, texts in problems.items():
        for text in texts[:arguments.list]:
            print(f"  {text}")
        if len(texts) > arguments.list:
            print(f"  ... {len(texts) - arguments.list} more {check} problems")
    print(f"Checked in {time.time() - started:.1f} s")
    print("SPARES PASS" if failures == 0 and not problems else f"SPARES FAIL: {failures} checks failed")
    return 0 if failures == 0 and not problems else 1


def plural(count, noun):
    return f"{count} {noun}" + ("" if count == 1 else "s")


def kind_of_safe(master):
    try:
        return kind_of(master)
    except CheckError:
        return None


if __name__ == "__main__":
    sys.exit(main())
