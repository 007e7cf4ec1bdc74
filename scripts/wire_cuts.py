#!/usr/bin/env python3
"""Wire counts across cut lines of a routed bank, from its DEF.

For each vertical cut line in the strip under the SRAM row, the signal nets whose horizontal
wires cross it; for each logic column, the nets whose vertical wires cross its foot and cut
lines further up. Each count is given with the tracks that the cut crosses on those layers.

    wire_cuts.py DEF [--step UM]

The SRAM row and the columns are read from the DEF's placement of the SRAMs and its regions.
Stops on a DEF without routed nets or SRAMs.
"""
import argparse
import collections
import re
import sys

import layout_def

HORIZONTAL = {"M2": 0.036, "M4": 0.048}
VERTICAL = {"M3": 0.036, "M5": 0.048}


def segments(text, scale):
    """(net, layer, x1, y1, x2, y2) of each wire segment in the NETS section."""
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise ValueError("no NETS section")
    found = []
    for net in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section.group(1), re.M | re.S):
        name, body = net.groups()
        for route in re.finditer(r"(?:ROUTED|NEW) (\S+)((?: \( [-\d*]+ [-\d*]+(?: -?\d+)? \)| \S+)*)", body):
            layer = route.group(1)
            x = y = None
            for point in re.finditer(r"\( ([-\d*]+) ([-\d*]+)(?: -?\d+)? \)", route.group(2)):
                px = x if point.group(1) == "*" else int(point.group(1)) / scale
                py = y if point.group(2) == "*" else int(point.group(2)) / scale
                if x is not None and (px != x or py != y):
                    found.append((name, layer, x, y, px, py))
                x, y = px, py
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--step", type=float, default=4.0, help="distance between cut lines in the strip, um")
    args = parser.parse_args()

    text = layout_def.read(args.def_file)
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die, _, regions = layout_def.read_def(args.def_file)
    srams = [(int(x) / scale, int(y) / scale) for x, y in
             re.findall(r"^\s*- \S+ fakeram_256x128 \+ (?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \)", text, re.M)]
    if not srams:
        raise ValueError(f"{args.def_file}: no SRAMs placed")
    sram_y = min(y for _, y in srams)
    wires = segments(text, scale)
    if not wires:
        raise ValueError(f"{args.def_file}: no routed wires")

    print(f"Die {die[2]:.2f} x {die[3]:.2f} um, SRAM row from y = {sram_y:.2f} um, {len(wires)} wire segments")
    print()
    print("Strip: nets crossing each vertical cut line under the SRAM row on M2 and M4")
    print(f"{'x (um)':>8} {'M2':>5} {'M4':>5} {'nets':>5} {'tracks':>7}")
    strip_tracks = sum(int(sram_y / pitch) for pitch in HORIZONTAL.values())
    x = args.step
    while x < die[2]:
        nets = collections.defaultdict(set)
        for name, layer, x1, y1, x2, y2 in wires:
            if layer in HORIZONTAL and y1 == y2 and y1 < sram_y and min(x1, x2) < x < max(x1, x2):
                nets[layer].add(name)
        total = len(nets["M2"] | nets["M4"])
        print(f"{x:8.1f} {len(nets['M2']):5d} {len(nets['M4']):5d} {total:5d} {strip_tracks:7d}")
        x += args.step

    print()
    print("Columns: nets crossing horizontal cut lines on M3 and M5, from the column's foot up")
    columns = sorted((box for name, box in regions if name.startswith("column")), key=lambda box: box[0])
    if not columns:
        raise ValueError(f"{args.def_file}: no column regions")
    print(f"{'column':>6} {'y (um)':>7} {'M3':>5} {'M5':>5} {'nets':>5} {'tracks':>7}")
    for index, (x_low, y_low, x_high, y_high) in enumerate(columns):
        # Two SRAM halos of the column count as wire room too.
        left, right = x_low - 1.0, x_high + 1.0
        tracks = sum(int((right - left) / pitch) for pitch in VERTICAL.values())
        for y in (sram_y + 0.5, sram_y + 20, sram_y + 40, sram_y + 60):
            nets = collections.defaultdict(set)
            for name, layer, x1, y1, x2, y2 in wires:
                if layer in VERTICAL and x1 == x2 and left <= x1 <= right and min(y1, y2) < y < max(y1, y2):
                    nets[layer].add(name)
            total = len(nets["M3"] | nets["M5"])
            print(f"{index:6d} {y:7.1f} {len(nets['M3']):5d} {len(nets['M5']):5d} {total:5d} {tracks:7d}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, AttributeError) as error:
        print(f"wire_cuts: {error}", file=sys.stderr)
        sys.exit(1)
