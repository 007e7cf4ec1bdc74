#!/usr/bin/env python3
"""Slow-to-typical and fast-to-typical delay ratios of the kit's standard cells.

For each threshold voltage, each of the CELLS below is read from the kit's SS, TT and FF
libraries of that Vt. A cell's delay at a corner is the mean of every cell_rise and cell_fall
table of the cell at an input transition of 20 ps and an output load of 2.88 fF (both points of
the kit's table axes). A cell's ratio is its delay at SS (or FF) over its delay at TT, and the
figure of a Vt is the mean of its 25 cells' ratios. The kit's SRAM has a typical view only, so
the SRAM's derate pair in the bank's constraints is taken from these figures.

With --derate FILE the pair written in that constraints file is compared with the one that
these figures give, and any difference fails.
"""
import argparse
import glob
import os
import re
import statistics
import sys

import liberty

CELLS = (
    "INVx1 INVx2 INVx4 BUFx2 BUFx4 BUFx8 NAND2xp5 NAND2x1 NOR2xp33 NOR2x1 AND2x2 OR2x2 "
    "XOR2xp5 XNOR2xp5 NAND3xp33 NOR3xp33 AND3x1 OR3x1 AOI21xp5 OAI21xp5 AOI22xp5 OAI22xp5 "
    "AO21x1 OA21x2 MAJIxp5"
).split()
FAMILIES = ("INVBUF", "SIMPLE", "AO", "OA")
VTS = ("RVT", "LVT", "SLVT")
SUFFIX = {"RVT": "R", "LVT": "L", "SLVT": "SL"}
TRANSITION_PS = 20.0
LOAD_FF = 2.88
# The pair on the SRAM's arcs: the delay arcs late at (1 + margin) x the largest slow ratio and
# early at (1 - margin) x the smallest fast ratio, setup checks as the late delays, hold checks
# at (1 + margin), where the margin is sign-off's 10% on an instance with a typical view alone.
MARGIN = 0.10
# Cells whose table axes do not reach the point (the larger buffers' loads start at 5.76 fF); their
# delay there is extrapolated linearly from the two nearest entries, and they are named in the output.
EXTRAPOLATED = set()


def corner_delays(path, wanted):
    library = liberty.read(path)
    templates = {group.name(): group for group in library.groups if group.kind.endswith("_template")}
    found = {}
    for cell in library.children("cell"):
        name = cell.name()
        base = re.sub(r"_ASAP7_75t_\w+$", "", name)
        if base not in wanted:
            continue
        values = []
        for pin in cell.children("pin"):
            for timing in pin.children("timing"):
                for kind in ("cell_rise", "cell_fall"):
                    for group in timing.children(kind):
                        variables, _, _ = liberty.table(group, templates)
                        point = {}
                        for variable in variables:
                            if variable == "input_net_transition":
                                point[variable] = TRANSITION_PS
                            elif variable == "total_output_net_capacitance":
                                point[variable] = LOAD_FF
                            else:
                                raise liberty.LibertyError(f"{name}: table variable {variable!r} not expected")
                        _, indices, _ = liberty.table(group, templates)
                        if any(not index[0] <= point[variable] <= index[-1] for variable, index in zip(variables, indices)):
                            EXTRAPOLATED.add(base)
                        values.append(liberty.lookup(group, templates, point))
        if not values:
            raise liberty.LibertyError(f"{name}: no delay tables in {path}")
        found[base] = statistics.mean(values)
    return found


def library(platform, family, vt, corner):
    # The kit's libraries of 2021 and 2022, which the flow and sign-off read; a later release of
    # one library (SIMPLE RVT FF of 2025) stands beside them and is not read.
    paths = sorted(path for path in glob.glob(os.path.join(platform, "lib", "NLDM", f"asap7sc7p5t_{family}_{vt}_{corner}_nldm_*.lib*"))
                   if re.search(r"_nldm_2[12]\d{4}\.lib", path))
    if len(paths) != 1:
        raise SystemExit(f"expected one {family} {vt} {corner} library under {platform}, found {len(paths)}")
    return paths[0]


def measure(platform):
    figures = {}
    for vt in VTS:
        delays = {}
        for corner in ("SS", "TT", "FF"):
            delays[corner] = {}
            for family in FAMILIES:
                delays[corner].update(corner_delays(library(platform, family, vt, corner), set(CELLS)))
            missing = [cell for cell in CELLS if cell not in delays[corner]]
            if missing:
                raise SystemExit(f"{vt} {corner}: cells not found: {' '.join(missing)}")
        rows = [(cell, delays["SS"][cell] / delays["TT"][cell], delays["FF"][cell] / delays["TT"][cell]) for cell in CELLS]
        figures[vt] = (statistics.mean(row[1] for row in rows), statistics.mean(row[2] for row in rows), rows)
    return figures


def pair(figures):
    slow = max(round(figures[vt][0], 3) for vt in VTS)
    fast = min(round(figures[vt][1], 3) for vt in VTS)
    return {
        "delay_late": round((1 + MARGIN) * slow, 4),
        "delay_early": round((1 - MARGIN) * fast, 4),
        "check_late": round((1 + MARGIN) * slow, 4),
        "check_early": round(1 + MARGIN, 4),
    }


DERATE = re.compile(r"^\s*set_timing_derate\s+-(cell_delay|cell_check)\s+-(early|late)\s+([0-9.]+)\s+\[get_lib_cells\s+\S+\]\s*$")


def read_pair(path):
    found = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.lstrip().startswith("#") or not line.strip():
                continue
            match = DERATE.match(line)
            if not match:
                raise SystemExit(f"{path}:{number}: line not understood: {line.strip()}")
            key = ("delay_" if match.group(1) == "cell_delay" else "check_") + match.group(2)
            if key in found:
                raise SystemExit(f"{path}:{number}: {key} set twice")
            found[key] = float(match.group(3))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--derate", help="constraints file whose SRAM derate pair is compared")
    parser.add_argument("--cells", action="store_true", help="print each cell's ratios")
    args = parser.parse_args()
    figures = measure(args.platform)
    print(f"Delay ratios over {len(CELLS)} cells a Vt, at {TRANSITION_PS:g} ps and {LOAD_FF:g} fF:")
    print(f"{'Vt':6} {'SS/TT':>7} {'FF/TT':>7}")
    for vt in VTS:
        print(f"{vt:6} {figures[vt][0]:7.4f} {figures[vt][1]:7.4f}")
    if args.cells:
        print()
        print(f"{'cell':10} " + " ".join(f"{vt + ' SS/TT':>10} {vt + ' FF/TT':>10}" for vt in VTS))
        for index, cell in enumerate(CELLS):
            print(f"{cell:10} " + " ".join(f"{figures[vt][2][index][1]:10.4f} {figures[vt][2][index][2]:10.4f}" for vt in VTS))
    if EXTRAPOLATED:
        print(f"Extrapolated below their load axis: {' '.join(sorted(EXTRAPOLATED))}")
    expected = pair(figures)
    print()
    print("SRAM derate pair: " + ", ".join(f"{key} {value:g}" for key, value in expected.items()))
    if args.derate:
        written = read_pair(args.derate)
        wrong = [f"{key}: {written.get(key, 'missing')} written, {value:g} expected" for key, value in expected.items()
                 if written.get(key) is None or abs(written[key] - value) > 5e-5]
        extra = sorted(set(written) - set(expected))
        if wrong or extra:
            print(f"FAIL {args.derate}: " + "; ".join(wrong + [f"{key} not expected" for key in extra]))
            return 1
        print(f"PASS {args.derate} carries the pair")
    return 0


if __name__ == "__main__":
    sys.exit(main())
