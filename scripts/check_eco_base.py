#!/usr/bin/env python3
"""Holds a metal-only ECO layout to its base: every component keeps its master, location and
orientation, and none is added or removed.

Usage: check_eco_base.py BASE.def ECO.def
"""

import re
import sys

COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(.*)", re.S)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def components(path):
    """Name -> (master, status, x, y, orientation) of each component of a DEF."""
    found = {}
    inside = False
    statement = ""
    with open(path) as text:
        for line in text:
            if not inside:
                if line.startswith("COMPONENTS "):
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                return found
            statement += line
            if ";" not in line:
                continue
            match = COMPONENT.match(statement.strip())
            if not match:
                raise SystemExit(f"{path}: unparsed component: {statement.strip()}")
            name, master, rest = match.groups()
            placement = PLACEMENT.search(rest)
            if "UNPLACED" in rest:
                place = ("UNPLACED", None, None, None)
            elif placement:
                status, x, y, orientation = placement.groups()
                place = (status, int(x), int(y), orientation)
            else:
                raise SystemExit(f"{path}: no placement for {name}")
            if name in found:
                raise SystemExit(f"{path}: component {name} appears twice")
            found[name] = (master,) + place
            statement = ""
    raise SystemExit(f"{path}: no COMPONENTS section")


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__.strip())
    base = components(sys.argv[1])
    eco = components(sys.argv[2])

    faults = []
    for name in sorted(base.keys() - eco.keys()):
        faults.append(f"removed  {name} {base[name][0]}")
    for name in sorted(eco.keys() - base.keys()):
        faults.append(f"added    {name} {eco[name][0]}")
    for name in sorted(base.keys() & eco.keys()):
        before = base[name]
        after = eco[name]
        if before[0] != after[0]:
            faults.append(f"master   {name} {before[0]} -> {after[0]}")
        if before[2:] != after[2:]:
            faults.append(f"moved    {name} ({before[2]} {before[3]}) {before[4]} -> ({after[2]} {after[3]}) {after[4]}")
        elif before[1] != after[1]:
            faults.append(f"status   {name} {before[1]} -> {after[1]}")

    for fault in faults:
        print(fault)
    print(f"Base layers: {len(base)} components in the base, {len(eco)} in the ECO layout, {len(faults)} differences")
    if faults:
        print("FAIL: the ECO layout does not keep the base layers")
        sys.exit(1)
    print("PASS: every component keeps its master, location and orientation")


if __name__ == "__main__":
    main()
