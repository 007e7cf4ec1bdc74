#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

from layout_def import bank_size, read, read_def

RAILS = ("VDD", "VSS")


# TOP CROSSINGS
# Each M5 to M6 via of a rail's special wiring, at its centre in um.
def crossings(text, scale):
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not section:
        raise ValueError("no SPECIALNETS section")
    vias = {}
    for net in re.split(r"^\s*- ", section.group(1), flags=re.M)[1:]:
        name = net.split()[0]
        if name not in RAILS:
            continue
        found = re.findall(r"\+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) via5_6\S*", net)
        vias[name] = [(int(x) / scale, int(y) / scale) for x, y in found]
    for rail in RAILS:
        if not vias.get(rail):
            raise ValueError(f"no M5 to M6 via on {rail}")
    return vias


# Top coordinates to the bank's own, by the instance's DEF orientation.
def local(point, placement, size):
    x, y = point[0] - placement[0], point[1] - placement[1]
    width, height = size
    orientation = placement[2]
    if orientation in ("FN", "S"):
        x = width - x
    if orientation in ("FS", "S"):
        y = height - y
    if orientation not in ("N", "FN", "FS", "S"):
        raise ValueError(f"orientation {orientation} is not handled")
    return round(x, 3), round(y, 3)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--bank-lef", required=True)
    parser.add_argument("--out", required=True, help="folder for the crossings of each bank and rail")
    parser.add_argument("--banks", type=int, default=8)
    arguments = parser.parse_args()

    try:
        die, placements, regions = read_def(arguments.top_def)
        text = read(arguments.top_def)
        scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        size = bank_size(arguments.bank_lef)
        vias = crossings(text, scale)
        if len(placements) != arguments.banks:
            raise ValueError(f"{len(placements)} bank placements, expected {arguments.banks}")
    except (OSError, ValueError) as problem:
        print(f"strap sources FAIL {problem}")
        return 1

    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    for bank, placement in sorted(placements.items()):
        width, height = size
        if placement[2] in ("E", "W", "FE", "FW"):
            width, height = height, width
        for rail in RAILS:
            points = sorted(local(point, placement, size) for point in vias[rail]
                            if placement[0] < point[0] < placement[0] + width
                            and placement[1] < point[1] < placement[1] + height)
            if not points:
                print(f"strap sources FAIL no {rail} crossing over {bank}")
                return 1
            path = out / f"{bank}.{rail}.csv"
            path.write_text("".join(f"{x:.3f}, {y:.3f}\n" for x, y in points))
            print(f"{bank:<16} {placement[2]:<2} {rail} {len(points)} crossings")

    (out / "banks.txt").write_text(" ".join(sorted(placements)) + "\n")

    return 0


if __name__ == "__main__":
    sys.exit(main())
