#!/usr/bin/env python3
import argparse
import fnmatch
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


def report(label, problems, summary):
    if problems:
        print(f"FAIL {label}: {len(problems)} differences: " + "; ".join(problems[:8]))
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
INPUT_POINT = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}
OUTPUT_POINT = {"input_net_transition": 0.0, "total_output_net_capacitance": 0.0}


def view_figures(path, design, clock, inputs, outputs):
    """{(port, kind, edge): ps} from the view's tables at zero transition and zero load."""
    library, cell = liberty_cell(path, design)
    templates = {group.name(): group for group in library.children("lu_table_template")}
    figures = {}
    for name, pin in liberty_pins(library, cell).items():
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in inputs):
            for kind in ("setup", "hold"):
                groups = [group for group in pin.children("timing") if group.attributes.get("related_pin") == clock
                          and group.attributes.get("timing_type") == f"{kind}_rising"]
                for edge in ("rise", "fall"):
                    tables = [table for group in groups for table in group.children(f"{edge}_constraint")]
                    if tables:
                        figures[(name, kind, edge)] = max(liberty.lookup(table, templates, INPUT_POINT) for table in tables)
        elif any(fnmatch.fnmatchcase(name, pattern) for pattern in outputs):
            # Each clock-to-output arc has a late and an early group.
            groups = [group for group in pin.children("timing") if group.attributes.get("related_pin") == clock
                      and group.attributes.get("timing_type") == "rising_edge"]
            for edge in ("rise", "fall"):
                values = [liberty.lookup(table, templates, OUTPUT_POINT)
                          for group in groups for table in group.children(f"cell_{edge}")]
                if len(values) >= 2:
                    figures[(name, "late", edge)] = max(values)
                    figures[(name, "early", edge)] = min(values)
    return figures


def flat_figures(path, corner):
    figures = {}
    header = {}
    for line in need(path).read_text().splitlines():
        fields = line.split()
        if len(fields) == 2:
            header[fields[0]] = fields[1]
        elif len(fields) == 4 and fields[1] in ("setup", "hold", "late", "early") and fields[2] in ("rise", "fall"):
            figures[(fields[0], fields[1], fields[2])] = None if fields[3] == "none" else float(fields[3])
        else:
            raise CheckError(f"{path}: unparsed line: {line}")
    if header.get("corner") != corner:
        raise CheckError(f"{path}: a session of corner {header.get('corner')}, not {corner}")
    if header.get("spef_warnings") != "0":
        raise CheckError(f"{path}: {header.get('spef_warnings')} warnings while the parasitics were read")
    return figures


def compare_arcs(corner, view, flat, tolerance):
    problems = []
    worst = 0.0
    for key in sorted(set(view) | set(flat)):
        port, kind, edge = key
        if key not in view:
            problems.append(f"{port} {kind} {edge}: no arc in the view")
        elif flat.get(key) is None:
            problems.append(f"{port} {kind} {edge}: no timed path in the flat session")
        else:
            difference = view[key] - flat[key]
            worst = max(worst, abs(difference))
            if abs(difference) > tolerance:
                problems.append(f"{port} {kind} {edge}: view {view[key]:.2f} ps, flat {flat[key]:.2f} ps")
    if not flat:
        problems.append("the flat session gave no figures")
    return report(f"{corner} arcs", problems, f"{len(flat)} figures, largest difference {worst:.2f} ps")


def main():
    parser = argparse.ArgumentParser(description="Checks a level's hand-off views")
    parser.add_argument("--design", required=True)
    parser.add_argument("--rtl-ports", required=True, help="port list of the RTL's top module")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="CORNER=FILE for each corner")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--flat", nargs="*", default=[], help="CORNER=FILE of a flat session's figures")
    parser.add_argument("--inputs", nargs="*", default=[], help="patterns of the inputs whose arcs are compared")
    parser.add_argument("--outputs", nargs="*", default=[], help="patterns of the outputs whose arcs are compared")
    parser.add_argument("--clock", default="clk")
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

        if args.flat:
            if args.tolerance is None or not args.inputs or not args.outputs:
                raise CheckError("a flat comparison needs --tolerance, --inputs and --outputs")
            for entry in args.flat:
                corner, path = entry.split("=", 1)
                if corner not in libraries:
                    raise CheckError(f"no Liberty view for corner {corner}")
                view = view_figures(libraries[corner], args.design, args.clock, args.inputs, args.outputs)
                passed &= compare_arcs(corner, view, flat_figures(path, corner), args.tolerance)
    except (CheckError, liberty.LibertyError, OSError, ValueError, KeyError) as error:
        print(f"FAIL {args.design}: {error}")
        passed = False

    print(f"HANDOFF {'PASS' if passed else 'FAIL'} {args.design}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
