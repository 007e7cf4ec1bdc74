#!/usr/bin/env python3
import argparse
import csv
import json
import pathlib
import re
import sys

from layout_def import bank_size, outlines, read_def

RAILS = ("VDD", "VSS")


def report(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise FileNotFoundError(f"missing input: {path}")
    data = json.loads(path.read_text())
    if "figures" not in data:
        raise ValueError(f"{path}: no figures")
    return data["figures"]


def figure(figures, name, source):
    if name not in figures or not isinstance(figures[name], (int, float)):
        raise ValueError(f"{source}: no figure {name}")
    return float(figures[name])


# VOLTAGE FILES
# Each row is a node of the rail's grid, with its place in um and its voltage. Columns are
# found by their heading, so that a change of column order reads the same; a file without a
# place or voltage column, or a row that does not parse, stops the check.
def nodes(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise FileNotFoundError(f"missing input: {path}")
    with path.open(newline="") as handle:
        rows = csv.reader(handle)
        heading = [cell.strip().lower() for cell in next(rows, [])]

        def column(*patterns):
            for index, cell in enumerate(heading):
                if any(re.fullmatch(pattern, cell) for pattern in patterns):
                    return index
            raise ValueError(f"{path}: no column for {patterns[0]} in {heading}")

        x_column = column(r"x(_?um| location| \(um\))?", r"x.*")
        y_column = column(r"y(_?um| location| \(um\))?", r"y.*")
        voltage_column = column(r"voltage(_?v| \(v\))?", r"v")
        found = []
        for number, row in enumerate(rows, start=2):
            if not row or not "".join(row).strip():
                continue
            try:
                found.append((float(row[x_column]), float(row[y_column]), float(row[voltage_column])))
            except (IndexError, ValueError):
                raise ValueError(f"{path}:{number}: unparsed row {row}")
    if not found:
        raise ValueError(f"{path}: no nodes")
    return found


# STRAP DROP
# One line a bank and rail from the strap analysis: the drop along the bank's M5 straps between
# the top's M6 crossings, which neither sign-off run counts.
def strap_drops(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise FileNotFoundError(f"missing input: {path}")
    found = {}
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        if not line.strip():
            continue
        match = re.match(r"^strap_drop (\S+) (VDD|VSS) (\d+(?:\.\d+)?) mV\b", line)
        if not match:
            raise ValueError(f"{path}:{number}: unparsed line {line!r}")
        found[(match.group(1), match.group(2))] = float(match.group(3)) / 1000
    if not found:
        raise ValueError(f"{path}: no strap drop")
    return found


def deviation(rail, voltage, supply):
    return supply - voltage if rail == "VDD" else voltage


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bank-signoff", required=True, help="the bank's sign-off folder")
    parser.add_argument("--top-signoff", required=True, help="the top's sign-off folder")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--bank-lef", required=True)
    parser.add_argument("--strap-drop", required=True, help="the strap analysis' report")
    parser.add_argument("--banks", type=int, default=8)
    parser.add_argument("--limit-pct", type=float, default=3.0)
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()

    listed = set()
    pending = pathlib.Path(arguments.pending)
    if pending.exists():
        for line in pending.read_text().splitlines():
            match = re.match(r"^bodrog_acl-ir-(\S+)\s", line)
            if match:
                listed.add(match.group(1))
    failures = 0

    # A miss listed in the pending list as bodrog_acl-ir-CHECK is reported open; a listed check
    # that passes fails, so that the row gets removed.
    def result(name, passed, detail):
        nonlocal failures
        if name in listed:
            word = "FAIL" if passed else "open"
            if passed:
                detail += "; met, but listed as a miss in signoff/pending"
        else:
            word = "pass" if passed else "FAIL"
        failures += (name in listed) == passed
        print(f"ir {name:<6} {word:<4} {detail}")

    def error(name, detail):
        nonlocal failures
        failures += 1
        print(f"ir {name:<6} FAIL {detail}")

    bank_folder = pathlib.Path(arguments.bank_signoff)
    top_folder = pathlib.Path(arguments.top_signoff)

    # POWER AT THE TOP
    # The top's analysis adds each bank's power as a macro. It must hold every copy's power from
    # the bank's own run, or the top's drop is too small.
    try:
        bank_figures = report(bank_folder / "report.json")
        top_figures = report(top_folder / "report.json")
        bank_power = figure(bank_figures, "power_mw", bank_folder / "report.json")
        macro_power = figure(top_figures, "macro_power_mw", top_folder / "report.json")
    except (OSError, ValueError) as problem:
        error("power", str(problem))
        bank_figures = top_figures = None
    else:
        needed = arguments.banks * bank_power
        result("power", bank_power > 0 and macro_power >= needed * (1 - 1e-6),
               f"top's macro power {macro_power:.2f} mW against {arguments.banks} x {bank_power:.2f} mW "
               f"= {needed:.2f} mW from the bank's own run")

    # DROP PER RAIL
    # The supply is the one that the sign-off's figures imply (drop in mV over drop in percent).
    try:
        die, placements, regions = read_def(arguments.top_def)
        boxes = outlines(placements, bank_size(arguments.bank_lef))
        if len(boxes) != arguments.banks:
            raise ValueError(f"{len(boxes)} bank placements in {arguments.top_def}, expected {arguments.banks}")
        if bank_figures is None:
            raise ValueError("the sign-off reports could not be read")
        supplies = {}
        for name, figures, folder in (("bank", bank_figures, bank_folder), ("top", top_figures, top_folder)):
            percent = figure(figures, "ir_drop_pct", folder / "report.json")
            millivolts = figure(figures, "ir_drop_mv", folder / "report.json")
            if percent <= 0:
                raise ValueError(f"{folder / 'report.json'}: ir_drop_pct is {percent}")
            supplies[name] = (millivolts / percent * 100 / 1000, millivolts)
        straps = strap_drops(arguments.strap_drop)
    except (OSError, ValueError) as problem:
        for rail in RAILS:
            error(rail, str(problem))
        boxes = None

    if boxes is not None:
        for rail in RAILS:
            try:
                supply, bank_reported = supplies["bank"]
                bank_nodes = nodes(bank_folder / "ir" / f"{rail}.voltage.csv")
                bank_drop = max(deviation(rail, voltage, supply) for x, y, voltage in bank_nodes)
                if bank_drop * 1000 > bank_reported + 0.05:
                    raise ValueError(f"the bank's {rail} file gives {bank_drop * 1000:.2f} mV, more than the "
                                     f"{bank_reported:.2f} mV of its report, so the file was misread")
                supply_top, top_reported = supplies["top"]
                top_nodes = nodes(top_folder / "ir" / f"{rail}.voltage.csv")
                top_drop = max(deviation(rail, voltage, supply_top) for x, y, voltage in top_nodes)
                if top_drop * 1000 > top_reported + 0.05:
                    raise ValueError(f"the top's {rail} file gives {top_drop * 1000:.2f} mV, more than the "
                                     f"{top_reported:.2f} mV of its report, so the file was misread")
                worst = None
                for bank, (x0, y0, x1, y1) in sorted(boxes.items()):
                    under = [deviation(rail, voltage, supply_top) for x, y, voltage in top_nodes
                             if x0 <= x <= x1 and y0 <= y <= y1]
                    if not under:
                        raise ValueError(f"no node of the top's {rail} grid over {bank}")
                    if (bank, rail) not in straps:
                        raise ValueError(f"no {rail} strap drop for {bank} in {arguments.strap_drop}")
                    strap = straps[(bank, rail)]
                    total = (max(under) + bank_drop + strap) / supply_top * 100
                    print(f"ir {rail:<6}      {bank:<16} top {max(under) * 1000:6.2f} mV + bank "
                          f"{bank_drop * 1000:6.2f} mV + strap {strap * 1000:6.2f} mV = {total:.2f}%")
                    if worst is None or total > worst[0]:
                        worst = (total, bank)
            except (OSError, ValueError) as problem:
                error(rail, str(problem))
                continue
            result(rail, worst[0] <= arguments.limit_pct,
                   f"worst {worst[0]:.2f}% of {supply_top:.3f} V over {worst[1]}, limit {arguments.limit_pct}%")

    if failures:
        print(f"ir: {failures} failures")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
