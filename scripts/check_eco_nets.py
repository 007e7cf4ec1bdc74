#!/usr/bin/env python3
"""Nets whose routing or pins changed between a base layout and its metal-only ECO, against the
nets that the patch names and the tie nets of the spares it used.

Usage: check_eco_nets.py BASE.def ECO.def PATCH MAP [--reach UM]

MAP is the stage's table of patch gates (gate, function, spare, tie net, distance). The pins of
every net of the ECO layout must be those of the base with the patch applied. The router may move
a neighbour's wire to make way: a net that the patch does not name passes only with its pins
unchanged and every changed piece of its wire within REACH (default 2 um) of a changed piece of
a named net's wire.
"""

import argparse
import re
import sys

PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
ROUTING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def units(path):
    with open(path) as text:
        for line in text:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                return int(match.group(1))
    raise SystemExit(f"{path}: no UNITS DISTANCE MICRONS")


def plain(name):
    """A name without the DEF's escapes, so that the patch may name an instance either way."""
    return name.replace("\\", "")


def extent(segment):
    """Bounding box of the points of one wire segment; a RECT counts as its anchor point."""
    xs, ys = [], []
    x = y = None
    for match in POINT.finditer(segment.split(" RECT ")[0]):
        x = x if match.group(1) == "*" else int(match.group(1))
        y = y if match.group(2) == "*" else int(match.group(2))
        xs.append(x)
        ys.append(y)
    if not xs:
        raise SystemExit(f"unparsed wire segment: {segment}")
    return min(xs), min(ys), max(xs), max(ys)


def gap(first, second):
    dx = max(first[0] - second[2], second[0] - first[2], 0)
    dy = max(first[1] - second[3], second[1] - first[3], 0)
    return max(dx, dy)


def changed_pieces(before, after):
    before = set(before[1]) if before else set()
    return [extent(piece) for piece in before ^ set(after[1]) if piece]


def statements(path, section):
    """The statements of one section of a DEF, each on one line."""
    inside = False
    statement = []
    with open(path) as text:
        for line in text:
            if not inside:
                if line.startswith(section + " "):
                    inside = True
                continue
            if line.startswith("END " + section):
                return
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                yield " ".join(statement)
                statement = []
    raise SystemExit(f"{path}: no {section} section")


def nets(path):
    """Name -> (pins, routing) of each net, with special nets' wiring under their own names."""
    found = {}
    for text in statements(path, "NETS"):
        match = re.match(r"-\s+(\S+)\s*(.*);$", text)
        if not match:
            raise SystemExit(f"{path}: unparsed net: {text[:120]}")
        name, rest = match.groups()
        name = plain(name)
        head, _, tail = rest.partition(" + ")
        pins = frozenset((plain(inst), pin) for inst, pin in PIN.findall(head))
        segments = []
        properties = []
        for item in re.split(r"\s\+\s(?=[A-Z])", " + " + tail if tail else ""):
            item = item.strip().lstrip("+").strip()
            if not item:
                continue
            keyword = item.split()[0]
            if keyword in ROUTING:
                segments += [" ".join(part.split()) for part in re.split(r"\bNEW\b", item[len(keyword):])]
            else:
                properties.append(item)
        if name in found:
            raise SystemExit(f"{path}: net {name} appears twice")
        found[name] = (pins, (tuple(sorted(properties)), tuple(sorted(segments))))
    for text in statements(path, "SPECIALNETS"):
        match = re.match(r"-\s+(\S+)\s*(.*);$", text)
        if not match:
            raise SystemExit(f"{path}: unparsed special net: {text[:120]}")
        name, rest = match.groups()
        parts = tuple(sorted(" ".join(part.split()) for part in re.split(r"\bNEW\b", rest)))
        found["special " + name] = (frozenset(), ((), parts))
    return found


def read_patch(path):
    gates, new_nets, connects, disconnects = {}, [], [], []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            fields = [plain(field) for field in line.split("#")[0].split()]
            if not fields:
                continue
            kind, arguments = fields[0], fields[1:]
            shapes = {"gate": 2, "net": 1, "connect": 3, "disconnect": 2, "place": 2}
            if kind not in shapes or len(arguments) != shapes[kind]:
                raise SystemExit(f"{path}:{number}: unparsed statement: {line.strip()}")
            if kind == "gate":
                gates[arguments[0]] = arguments[1]
            elif kind == "net":
                new_nets.append(arguments[0])
            elif kind == "connect":
                connects.append(tuple(arguments))
            elif kind == "disconnect":
                disconnects.append(tuple(arguments))
    return gates, new_nets, connects, disconnects


def read_map(path, gates):
    spares, ties = {}, set()
    with open(path) as text:
        for line in text:
            fields = line.split("#")[0].split()
            if not fields:
                continue
            if len(fields) != 5:
                raise SystemExit(f"{path}: unparsed line: {line.strip()}")
            gate, _, spare, tie, _ = fields
            spares[plain(gate)] = plain(spare)
            ties.add(plain(tie))
    missing = set(gates) - set(spares)
    if missing:
        raise SystemExit(f"{path}: no spare for gates {', '.join(sorted(missing))}")
    return spares, ties


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("patch")
    parser.add_argument("map")
    parser.add_argument("--reach", type=float, default=2.0)
    arguments = parser.parse_args()
    base = nets(arguments.base)
    eco = nets(arguments.eco)
    gates, new_nets, connects, disconnects = read_patch(arguments.patch)
    spares, ties = read_map(arguments.map, gates)
    reach = arguments.reach * units(arguments.eco)

    # Pins of each net as the patch leaves them
    expected = {name: set(pins) for name, (pins, _) in base.items()}
    owner = {pin: name for name, pins in expected.items() for pin in pins}
    named = set(new_nets)
    for inst, pin in disconnects:
        if (inst, pin) not in owner:
            raise SystemExit(f"FAIL: {inst}/{pin} is on no net of the base layout")
        named.add(owner[(inst, pin)])
        expected[owner.pop((inst, pin))].discard((inst, pin))
    for name in new_nets:
        expected.setdefault(name, set())
    for inst, pin, net in connects:
        cell = spares.get(inst, inst)
        named.add(net)
        if (cell, pin) in owner:
            expected[owner.pop((cell, pin))].discard((cell, pin))
        expected.setdefault(net, set()).add((cell, pin))
        owner[(cell, pin)] = net

    faults = []
    changed = []
    for name in sorted(base.keys() | eco.keys()):
        if name not in eco:
            faults.append(f"net {name} is gone from the ECO layout")
            continue
        before_pins, before_routing = base.get(name, (frozenset(), None))
        after_pins, after_routing = eco[name]
        pins_changed = before_pins != after_pins
        routing_changed = before_routing != after_routing
        if pins_changed or routing_changed:
            changed.append(name)
        if name in expected and set(after_pins) != expected[name]:
            extra = sorted(set(after_pins) - expected[name])
            lost = sorted(expected[name] - set(after_pins))
            faults.append(f"net {name}: pins differ from the base with the patch applied, "
                          f"extra {extra}, missing {lost}")
        if name not in expected and name not in base:
            faults.append(f"net {name} is new, and the patch does not declare it")
        if pins_changed and not routing_changed:
            faults.append(f"net {name}: its pins changed and its routing did not")
        if pins_changed and after_routing[1] in ((), ("",)):
            faults.append(f"net {name}: its pins changed and it has no routing")

    # Neighbours moved to make way
    named_pieces = []
    for name in changed:
        if name in named or name in ties:
            named_pieces += changed_pieces(base.get(name, (None, None))[1], eco[name][1])
    moved = []
    unexpected = []
    for name in changed:
        if name in named or name in ties:
            continue
        pieces = changed_pieces(base.get(name, (None, None))[1], eco[name][1])
        near = all(any(gap(piece, other) <= reach for other in named_pieces) for piece in pieces)
        if name in base and base[name][0] == eco[name][0] and near:
            moved.append(name)
        else:
            unexpected.append(name)
    for name in sorted(named):
        if name not in changed:
            faults.append(f"net {name}: named in the patch, and neither its pins nor its routing changed")

    print(f"Changed nets: {len(changed)}")
    for name in changed:
        if name in named:
            origin = "patch"
        elif name in ties:
            origin = "tie"
        elif name in moved:
            origin = "moved to make way"
        else:
            origin = "not named"
        print(f"  {name:40s} {origin}")
    print(f"Named in the patch: {len(named)}, tie nets of the used spares: {len(ties)}, "
          f"moved within {arguments.reach:g} um of them: {len(moved)}")
    if unexpected:
        print(f"Changed but not named: {len(unexpected)}")
        for name in unexpected:
            print(f"  {name}")
        faults.append(f"{len(unexpected)} nets changed that neither the patch nor a used spare's tie names")
    for fault in faults:
        print(f"FAIL: {fault}")
    if faults:
        sys.exit(1)
    print("PASS: only the patch's nets, the used spares' tie nets and their close neighbours changed")


if __name__ == "__main__":
    main()
