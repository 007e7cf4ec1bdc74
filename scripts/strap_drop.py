#!/usr/bin/env python3
import argparse
import csv
import json
import pathlib
import sys
from collections import defaultdict

RAILS = ("VDD", "VSS")


# SIGN-OFF CURRENTS
# The bank's own sign-off run holds every M5 node of its straps at the supply, so the current of
# each V4 via is what the strap gives the grid below at that node. The strap segments give the
# nodes of each strap. A strap's nodes can stand a few nm off its centre line where a via lands
# off-centre, so places along x are merged within half a strap width.
def strap_loads(path, layer, below, width):
    path = pathlib.Path(path)
    if not path.is_file():
        raise FileNotFoundError(f"missing input: {path}")
    segments = []
    vias = []
    with path.open(newline="") as handle:
        rows = csv.reader(handle)
        heading = next(rows, [])
        if len(heading) != 7 or "current" not in heading[6].lower():
            raise ValueError(f"{path}: heading is not two nodes and a current: {heading}")
        for number, row in enumerate(rows, start=2):
            try:
                first = (row[0], float(row[1]), float(row[2]))
                second = (row[3], float(row[4]), float(row[5]))
                current = float(row[6])
            except (IndexError, ValueError):
                raise ValueError(f"{path}:{number}: unparsed row {row}")
            if first[0] == layer and second[0] == layer:
                segments.append((number, first[1:], second[1:]))
            elif {first[0], second[0]} == {layer, below}:
                vias.append((number, (first if first[0] == layer else second)[1:], current))
    if not segments:
        raise ValueError(f"{path}: no {layer} strap segment")

    places = sorted({x for _, *ends in segments for x, y in ends})
    centre = {}
    group = [places[0]]
    for x in places[1:] + [None]:
        if x is not None and x - group[-1] <= width / 2:
            group.append(x)
            continue
        for member in group:
            centre[member] = round(group[len(group) // 2], 4)
        group = [x]

    nodes = defaultdict(set)
    for number, first, second in segments:
        if centre[first[0]] != centre[second[0]]:
            raise ValueError(f"{path}:{number}: a {layer} segment across two straps")
        nodes[centre[first[0]]].update((round(first[1], 4), round(second[1], 4)))
    loads = defaultdict(float)
    for number, (x, y), current in vias:
        key = (centre.get(x), round(y, 4))
        if key[0] is None or key[1] not in nodes[key[0]]:
            raise ValueError(f"{path}:{number}: a {below} via at ({x}, {y}) off every {layer} strap node")
        loads[key] += current
    return {x: sorted(ys) for x, ys in nodes.items()}, loads


# STRAP LADDER
# One strap as a chain of its segments, held at the supply at its fed nodes, each node drawing
# its sign-off current. Returns the drop at each node, in the current's unit times ohms.
def ladder(ys, currents, fed, ohm_per_um):
    count = len(ys)
    lower = [0.0] * count
    diagonal = [0.0] * count
    upper = [0.0] * count
    right = [0.0] * count
    for index in range(count):
        if index in fed:
            diagonal[index] = 1.0
            continue
        right[index] = currents[index]
        if index > 0:
            conductance = 1.0 / (ohm_per_um * (ys[index] - ys[index - 1]))
            diagonal[index] += conductance
            lower[index] = -conductance
        if index < count - 1:
            conductance = 1.0 / (ohm_per_um * (ys[index + 1] - ys[index]))
            diagonal[index] += conductance
            upper[index] = -conductance
    for index in range(1, count):
        factor = lower[index] / diagonal[index - 1]
        diagonal[index] -= factor * upper[index - 1]
        right[index] -= factor * right[index - 1]
    drops = [0.0] * count
    drops[-1] = right[-1] / diagonal[-1]
    for index in range(count - 2, -1, -1):
        drops[index] = (right[index] - upper[index] * drops[index + 1]) / diagonal[index]
    return drops


def crossings(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise FileNotFoundError(f"missing input: {path}")
    found = []
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        try:
            x, y = (float(value) for value in line.split(",")[:2])
        except ValueError:
            raise ValueError(f"{path}:{number}: unparsed line {line!r}")
        found.append((x, y))
    if not found:
        raise ValueError(f"{path}: no crossing")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sources", required=True, help="folder of the crossings of each bank and rail")
    parser.add_argument("--bank-signoff", required=True, help="the bank's sign-off folder")
    parser.add_argument("--layer", default="M5")
    parser.add_argument("--below", default="M4")
    parser.add_argument("--strap-width", type=float, default=0.12)
    parser.add_argument("--ohm-per-um", type=float, required=True, help="resistance of one strap along its length")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    sources = pathlib.Path(arguments.sources)
    folder = pathlib.Path(arguments.bank_signoff)
    lines = []
    try:
        banks = (sources / "banks.txt").read_text().split()
        if not banks:
            raise ValueError(f"{sources / 'banks.txt'}: no bank")
        figures = json.loads((folder / "report.json").read_text())["figures"]
        supply = figures["ir_drop_mv"] / figures["ir_drop_pct"] * 100 / 1000
        drawn = figures["power_mw"] / 1000 / supply
        for rail in RAILS:
            straps, loads = strap_loads(folder / "ir" / f"{rail}.current.csv", arguments.layer, arguments.below,
                                        arguments.strap_width)

            # The via currents must add up to the run's power, or the file was misread.
            total = sum(loads.values())
            if abs(total - drawn) > 0.01 * drawn:
                raise ValueError(f"{rail}: the {arguments.below} vias carry {total * 1000:.2f} mA, and the run's "
                                 f"power draws {drawn * 1000:.2f} mA")

            for bank in banks:
                fed = defaultdict(set)
                missed = 0
                for x, y in crossings(sources / f"{bank}.{rail}.csv"):
                    strap = min(straps, key=lambda position: abs(position - x))
                    if abs(strap - x) > arguments.strap_width / 2:
                        missed += 1
                        continue
                    ys = straps[strap]
                    fed[strap].add(min(range(len(ys)), key=lambda index: abs(ys[index] - y)))
                unfed = [x for x in straps if x not in fed]
                if unfed:
                    raise ValueError(f"{bank} {rail}: no crossing on the strap at x = {unfed[0]} um")
                worst = (0.0, None)
                for x, ys in straps.items():
                    drops = ladder(ys, [loads.get((x, y), 0.0) for y in ys], fed[x], arguments.ohm_per_um)
                    index = max(range(len(ys)), key=lambda index: drops[index])
                    if drops[index] > worst[0]:
                        worst = (drops[index], (x, ys[index]))
                place = "nowhere" if worst[1] is None else f"({worst[1][0]:.3f}, {worst[1][1]:.3f})"
                lines.append(f"strap_drop {bank} {rail} {worst[0] * 1000:.3f} mV at {place}, "
                             f"{sum(len(nodes) for nodes in fed.values())} fed nodes on {len(straps)} straps, "
                             f"{missed} crossings off the straps")
    except (OSError, ValueError, KeyError, ZeroDivisionError) as problem:
        print(f"strap drop FAIL {problem}")
        return 1
    pathlib.Path(arguments.out).write_text("".join(line + "\n" for line in lines))
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
