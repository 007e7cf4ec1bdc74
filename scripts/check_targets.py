#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

from layout_def import bank_size, outlines, read, read_def

STANDARD_CELL = re.compile(r"^([A-Za-z0-9]+)_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
DECLARATIONS = {"input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri", "reg"}


class Checks:
    def __init__(self, design, pending_file):
        self.design = design
        self.failures = 0
        self.listed = set()
        path = pathlib.Path(pending_file)
        if path.exists():
            for line in path.read_text().splitlines():
                match = re.match(r"^(\S+)\s", line)
                if match and ":" not in match.group(1):
                    self.listed.add(match.group(1))

    # A target missed on purpose stands in the pending list as DESIGN-CHECK with its reason. It is
    # then reported open; a listed target that is met fails, so that the row gets removed.
    def result(self, design, name, passed, detail):
        key = f"{design}-targets-{name}"
        if key in self.listed:
            word = "FAIL" if passed else "open"
            if passed:
                detail += "; met, but listed as a miss in signoff/pending"
                self.failures += 1
        else:
            word = "pass" if passed else "FAIL"
            if not passed:
                self.failures += 1
        print(f"{design:<11} {name:<16} {word:<4} {detail}")

    def error(self, design, name, detail):
        self.failures += 1
        print(f"{design:<11} {name:<16} FAIL {detail}")


# SLVT SHARE
# Every instance of a standard cell counts, buffers, inverters, clock tree and repair cells
# included. Tap, fill and decap cells have no signal pin and are left out. Macros are not cells.
def vt_share(netlist, macros):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", read(netlist), flags=re.S)
    counts = {"R": 0, "L": 0, "SL": 0}
    physical = 0
    for statement in text.split(";"):
        words = statement.split()
        if not words or words[0] in DECLARATIONS:
            continue
        if words[0] == "module":
            continue
        if words[0] == "endmodule":
            words = words[1:]
            if not words:
                continue
            if words[0] == "module":
                continue
        master = words[0]
        match = STANDARD_CELL.match(master)
        if match:
            if PHYSICAL_ONLY.match(master):
                physical += 1
            else:
                counts[match.group(2)] += 1
        elif master not in macros:
            raise ValueError(f"{netlist}: unknown statement or cell '{' '.join(words[:3])}'")
    total = sum(counts.values())
    if total == 0:
        raise ValueError(f"{netlist}: no standard cells found")
    return counts, total, physical


# A channel is the gap between two banks whose facing edges overlap by at least half a bank
# side, with no other bank between them. A gap that holds a placement region of the top's logic
# is a strip for that logic, not a plain channel, and is reported but not held to the limit.
def channels(boxes, regions):
    found = []
    names = sorted(boxes)
    for first in names:
        for second in names:
            if first >= second:
                continue
            a, b = boxes[first], boxes[second]
            for axis in (0, 1):
                other = 1 - axis
                overlap = min(a[other + 2], b[other + 2]) - max(a[other], b[other])
                side = min(a[other + 2] - a[other], b[other + 2] - b[other])
                if overlap < side / 2:
                    continue
                low, high = (a, b) if a[axis] < b[axis] else (b, a)
                gap = round(high[axis] - low[axis + 2], 3)
                if gap < 0:
                    continue
                span_low = max(a[other], b[other])
                span_high = min(a[other + 2], b[other + 2])
                gap_box = [0.0] * 4
                gap_box[axis], gap_box[axis + 2] = low[axis + 2], high[axis]
                gap_box[other], gap_box[other + 2] = span_low, span_high
                blocked = any(inside_overlap(gap_box, box) for name, box in boxes.items() if name not in (first, second))
                if blocked:
                    continue
                strip = [region for region, box in regions if inside_overlap(gap_box, box)]
                found.append((first, second, "x" if axis == 0 else "y", gap, strip))
    return found


def inside_overlap(box, other):
    return min(box[2], other[2]) > max(box[0], other[0]) and min(box[3], other[3]) > max(box[1], other[1])


# TESTBENCH FIGURES
def bench_figures(directory, runs):
    figures = {}
    for run in runs:
        log = pathlib.Path(directory) / f"{run}.log"
        lines = read(log).splitlines()
        # The simulator's own summary lines, which begin with "- ", follow the verdict.
        verdict = [line.strip() for line in lines if not line.startswith("- ")]
        if not verdict or verdict[-1] != "BENCH PASS":
            raise ValueError(f"{log}: the run did not end with BENCH PASS, so its figures do not count")
        for line in lines:
            if not line.startswith("FIGURE"):
                continue
            match = re.fullmatch(r"FIGURE (\w+) (-?[\d.]+)", line.strip())
            if not match:
                raise ValueError(f"{log}: unparsed line '{line.strip()}'")
            figures.setdefault(match.group(1), []).append((float(match.group(2)), run))
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bank-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--bank-lef", required=True)
    parser.add_argument("--bench-dir", required=True)
    parser.add_argument("--bench-runs", required=True, nargs="+")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--slvt-limit", type=float, default=0.35)
    parser.add_argument("--aspect", type=float, default=1.6)
    parser.add_argument("--aspect-tolerance", type=float, default=0.05)
    parser.add_argument("--channel-limit", type=float, default=12.0)
    parser.add_argument("--banks", type=int, default=8)
    parser.add_argument("--latency-limit", type=float, default=11)
    parser.add_argument("--throughput-limit", type=float, default=1.0)
    arguments = parser.parse_args()
    checks = Checks("bodrog_acl", arguments.pending)

    # SLVT SHARE
    for design, netlist, macros in (("acl_bank", arguments.bank_netlist, {"fakeram_256x128"}),
                                    ("bodrog_acl", arguments.top_netlist, {"acl_bank"})):
        try:
            counts, total, physical = vt_share(netlist, macros)
        except (OSError, ValueError) as problem:
            checks.error(design, "slvt", str(problem))
            continue
        share = counts["SL"] / total
        checks.result(design, "slvt", share <= arguments.slvt_limit,
                      f"{100 * share:.1f}% SLVT of {total} cells (RVT {counts['R']}, LVT {counts['L']}, "
                      f"SLVT {counts['SL']}; {physical} tap, fill and decap cells left out), "
                      f"limit {100 * arguments.slvt_limit:.0f}%")

    # OUTLINE AND CHANNELS
    try:
        die, placements, regions = read_def(arguments.top_def)
        size = bank_size(arguments.bank_lef)
    except (OSError, ValueError) as problem:
        checks.error("bodrog_acl", "aspect", str(problem))
        checks.error("bodrog_acl", "channels", str(problem))
    else:
        width, height = die[2] - die[0], die[3] - die[1]
        aspect = width / height
        checks.result("bodrog_acl", "aspect", abs(aspect / arguments.aspect - 1) <= arguments.aspect_tolerance,
                      f"{width:.3f} x {height:.3f} um, {aspect:.3f}:1 west to east, target "
                      f"{arguments.aspect}:1 within {100 * arguments.aspect_tolerance:.0f}%")
        if len(placements) != arguments.banks:
            checks.error("bodrog_acl", "channels", f"{len(placements)} bank placements in {arguments.top_def}, "
                         f"expected {arguments.banks}")
        else:
            found = channels(outlines(placements, size), regions)
            plain = [entry for entry in found if not entry[4]]
            for first, second, axis, gap, strip in found:
                kind = f"strip for {', '.join(strip)}" if strip else "channel"
                print(f"{'':<11} {'':<16} {'':<4} {first} to {second} along {axis}: {gap:.3f} um, {kind}")
            widest = max((entry[3] for entry in plain), default=None)
            lonely = [name for name in placements if not any(name in entry[:2] for entry in plain)]
            if widest is None or lonely:
                checks.error("bodrog_acl", "channels", f"no channel found beside {', '.join(lonely) or 'any bank'}")
            else:
                checks.result("bodrog_acl", "channels", widest <= arguments.channel_limit,
                              f"{len(plain)} channels between bank placements, widest {widest:.3f} um, "
                              f"limit {arguments.channel_limit} um")

    # LATENCY AND THROUGHPUT
    try:
        figures = bench_figures(arguments.bench_dir, arguments.bench_runs)
    except (OSError, ValueError) as problem:
        checks.error("bodrog_acl", "latency", str(problem))
        checks.error("bodrog_acl", "throughput", str(problem))
    else:
        latency = figures.get("result_latency_cycles")
        if not latency:
            checks.error("bodrog_acl", "latency", "no result_latency_cycles figure in the bench logs")
        else:
            worst, run = max(latency)
            checks.result("bodrog_acl", "latency", worst <= arguments.latency_limit,
                          f"at most {worst:.0f} cycles from the last beat to the result, over "
                          f"{len(latency)} runs (worst in {run}), limit {arguments.latency_limit:.0f}")
        throughput = figures.get("lookups_per_cycle")
        if not throughput:
            checks.error("bodrog_acl", "throughput", "no lookups_per_cycle figure in the bench logs")
        else:
            worst, run = min(throughput)
            checks.result("bodrog_acl", "throughput", worst >= arguments.throughput_limit,
                          f"{worst:.4f} lookups a cycle in the sustained run ({run}), "
                          f"at least {arguments.throughput_limit}")

    if checks.failures:
        print(f"{checks.failures} targets missed or not measured")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
