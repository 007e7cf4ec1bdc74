#!/usr/bin/env python3
"""Differences of a level's timing views between two hand-off folders: pins, arcs and the largest
change of any table value, per corner."""
import argparse
import pathlib
import sys

import liberty

CORNERS = ("slow", "typical", "fast")


def tables(path):
    """Every table value of the cell's pins, keyed by pin, arc and table kind."""
    library = liberty.read(path)
    cells = library.children("cell")
    if len(cells) != 1:
        raise liberty.LibertyError(f"{path}: expected one cell, found {len(cells)}")
    values = {}
    pins = set()
    for pin in cells[0].children("pin") + cells[0].children("bus"):
        members = [pin] + pin.children("pin")
        for member in members:
            pins.add(member.name())
            for number, timing in enumerate(member.children("timing")):
                related = timing.attributes.get("related_pin", "")
                kind = timing.attributes.get("timing_type", "combinational")
                for table in timing.groups:
                    rows = table.complex.get("values", [])
                    if len(rows) == 1:
                        key = (member.name(), related, kind, number, table.kind)
                        values[key] = [value for row in rows[0] for value in liberty.numbers(row)]
    return pins, values


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--design", required=True)
    parser.add_argument("--before", required=True, type=pathlib.Path)
    parser.add_argument("--after", required=True, type=pathlib.Path)
    arguments = parser.parse_args()

    failed = False
    for name in (f"{arguments.design}_pins.txt",):
        same = (arguments.before / name).read_bytes() == (arguments.after / name).read_bytes()
        print(f"{name}: {'equal' if same else 'DIFFERENT'}")
        failed |= not same
    for corner in CORNERS:
        name = f"{arguments.design}_{corner}.lib"
        before_pins, before = tables(arguments.before / name)
        after_pins, after = tables(arguments.after / name)
        if before_pins != after_pins or set(before) != set(after):
            print(f"{name}: pins or arcs differ ({len(before_pins ^ after_pins)} pins, "
                  f"{len(set(before) ^ set(after))} tables)")
            failed = True
            continue
        largest, where = 0.0, None
        for key, values in before.items():
            if len(values) != len(after[key]):
                print(f"{name}: table {key} changed its size")
                failed = True
                continue
            for old, new in zip(values, after[key]):
                if abs(new - old) > largest:
                    largest, where = abs(new - old), (key, old, new)
        shown = f", at {where[0][0]} {where[0][2]} {where[0][4]} ({where[1]:g} to {where[2]:g})" if where else ""
        print(f"{name}: {len(after_pins)} pins, {len(after)} tables, largest change {largest:.3f}{shown}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
