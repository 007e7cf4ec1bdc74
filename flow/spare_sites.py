#!/usr/bin/env python3
"""Sites of the spare-cell groups: spread over the free rows so that every row point is near one."""

import argparse
import math
import sys


def read_layout(path):
    rows, obstructions, cells = [], [], []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            fields = line.split()
            if not fields:
                continue
            try:
                kind, box = fields[0], [float(value) for value in fields[1:5]]
            except ValueError:
                sys.exit(f"{path}:{number}: unreadable line: {line.strip()}")
            if kind == "row" and len(fields) == 5:
                rows.append(box)
            elif kind == "obstruction" and len(fields) == 5:
                obstructions.append(box)
            elif kind == "cell" and len(fields) == 5:
                cells.append(box)
            else:
                sys.exit(f"{path}:{number}: unreadable line: {line.strip()}")
    if not rows:
        sys.exit(f"{path}: no rows")
    return rows, obstructions, cells


# Free stretches of a row, as x intervals, once the obstructions that overlap it are cut out.
def free_spans(row, obstructions):
    x0, y0, x1, y1 = row
    spans = [(x0, x1)]
    for ox0, oy0, ox1, oy1 in obstructions:
        if oy1 <= y0 or oy0 >= y1:
            continue
        cut = []
        for start, end in spans:
            if ox1 <= start or ox0 >= end:
                cut.append((start, end))
                continue
            if ox0 > start:
                cut.append((start, ox0))
            if ox1 < end:
                cut.append((ox1, end))
        spans = cut
    return spans


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="rows, obstructions and cells, one 'row|obstruction|cell x0 y0 x1 y1' a line, in um")
    parser.add_argument("--groups", type=int, required=True)
    parser.add_argument("--reach", type=float, required=True, help="largest distance from a row point to a site")
    parser.add_argument("--step", type=float, default=1.0, help="sample pitch along and across the rows")
    parser.add_argument("--candidate-step", type=float, nargs="+", default=[4.0],
                        help="pitches of the candidate grid; each is tried and the closest cover kept")
    parser.add_argument("--bin", type=float, default=2.0)
    parser.add_argument("--passes", type=int, default=3)
    parser.add_argument("--density-bin", type=float, default=3.0)
    parser.add_argument("--max-density", type=float, default=0.3, help="cell density above which a site is taken only if no other serves")
    parser.add_argument("--radii", type=int, default=4)
    parser.add_argument("--radius-step", type=float, default=1.0)
    parser.add_argument("--edge", type=float, default=3.0, help="sites stay this far inside a free span")
    args = parser.parse_args()

    rows, obstructions, cells = read_layout(args.layout)

    # SAMPLES
    # One row in every step across with points every step along its free spans, and candidate
    # sites on a coarser grid, kept off the ends of the spans.
    def grid(pitch):
        next_row, taken = -1.0, set()
        for y in sorted({(row[1] + row[3]) / 2 for row in rows}):
            if y >= next_row:
                taken.add(y)
                next_row = y + pitch
        for row in rows:
            y = (row[1] + row[3]) / 2
            if y not in taken:
                continue
            for start, end in free_spans(row, obstructions):
                yield start, end, y

    samples = []
    for start, end, y in grid(args.step):
        count = max(1, int((end - start) / args.step))
        samples += [(start + (index + 0.5) * (end - start) / count, y) for index in range(count)]

    def candidate_grid(pitch):
        points = []
        for start, end, y in grid(pitch):
            if end - start > 2 * args.edge:
                count = max(1, int((end - start - 2 * args.edge) / pitch))
                inner = end - start - 2 * args.edge
                points += [(start + args.edge + (index + 0.5) * inner / count, y) for index in range(count)]
        return points

    candidates = candidate_grid(args.candidate_step[0])
    if not samples or not candidates:
        sys.exit("no free row points")

    # CELL DENSITY
    # Cell area over each bin of the rows, averaged over the bin and its neighbours. A group placed
    # where the cells already crowd pushes them aside, and their wires with them.
    cell_area, row_area = {}, {}

    def spread(box, table):
        x0, y0, x1, y1 = box
        for i in range(int(x0 // args.density_bin), int(x1 // args.density_bin) + 1):
            for j in range(int(y0 // args.density_bin), int(y1 // args.density_bin) + 1):
                width = min(x1, (i + 1) * args.density_bin) - max(x0, i * args.density_bin)
                height = min(y1, (j + 1) * args.density_bin) - max(y0, j * args.density_bin)
                if width > 0 and height > 0:
                    table[(i, j)] = table.get((i, j), 0.0) + width * height

    for box in cells:
        spread(box, cell_area)
    for row in rows:
        for start, end in free_spans(row, obstructions):
            spread((start, row[1], end, row[3]), row_area)

    def density(point):
        bx, by = int(point[0] // args.density_bin), int(point[1] // args.density_bin)
        used = sum(cell_area.get((i, j), 0.0) for i in (bx - 1, bx, bx + 1) for j in (by - 1, by, by + 1))
        free = sum(row_area.get((i, j), 0.0) for i in (bx - 1, bx, bx + 1) for j in (by - 1, by, by + 1))
        return used / free if free else 1.0

    roomy = [density(point) <= args.max_density for point in candidates]

    # GREEDY COVER
    # Each new group goes where it brings the most samples within the radius, among the candidates
    # within the radius of the farthest sample, so that the groups spread from the edges in. Once
    # every sample is within it, the remaining groups halve the largest distance left.
    sample_bin = [(int(x // args.bin), int(y // args.bin)) for x, y in samples]

    def gaps(sites):
        distance = [math.inf] * len(samples)
        owner = [0] * len(samples)
        for index, (sx, sy) in enumerate(samples):
            for site_index, (cx, cy) in enumerate(sites):
                gap = math.hypot(sx - cx, sy - cy)
                if gap < distance[index]:
                    distance[index], owner[index] = gap, site_index
        return distance, owner

    def cover(radius):
        distance = [math.inf] * len(samples)
        sites = []
        while len(sites) < args.groups:
            far = max(range(len(samples)), key=distance.__getitem__)
            limit = radius if distance[far] > radius else distance[far] / 2
            weight = {}
            for index, key in enumerate(sample_bin):
                if distance[index] > limit:
                    weight[key] = weight.get(key, 0) + 1
            fx, fy = samples[far]
            span = int(limit // args.bin) + 1
            near = [index for index, (cx, cy) in enumerate(candidates) if math.hypot(cx - fx, cy - fy) <= limit]
            if any(roomy[index] for index in near):
                near = [index for index in near if roomy[index]]
            best, best_gain = None, -1
            for cx, cy in (candidates[index] for index in near):
                gain = 0
                bx, by = int(cx // args.bin), int(cy // args.bin)
                for i in range(bx - span, bx + span + 1):
                    for j in range(by - span, by + span + 1):
                        if (i, j) in weight and math.hypot((i + 0.5) * args.bin - cx, (j + 0.5) * args.bin - cy) <= limit:
                            gain += weight[(i, j)]
                if gain > best_gain:
                    best, best_gain = (cx, cy), gain
            if best is None:
                best = min(candidates, key=lambda point: math.hypot(point[0] - fx, point[1] - fy))
            sites.append(best)
            for index, (sx, sy) in enumerate(samples):
                gap = math.hypot(sx - best[0], sy - best[1])
                if gap < distance[index]:
                    distance[index] = gap
        return sites

    # REFINEMENT
    # Each site in turn moves to the candidate that brings the farthest sample it serves nearest,
    # which evens out the gaps that the greedy order leaves.
    def refine(sites):
        for _ in range(args.passes):
            distance, owner = gaps(sites)
            moved = 0
            for site_index in range(len(sites)):
                served = [samples[index] for index in range(len(samples)) if owner[index] == site_index]
                if not served:
                    continue
                cx, cy = sites[site_index]
                current = max(math.hypot(sx - cx, sy - cy) for sx, sy in served)
                mx = sum(point[0] for point in served) / len(served)
                my = sum(point[1] for point in served) / len(served)
                for point in (point for index, point in enumerate(candidates) if roomy[index]):
                    if math.hypot(point[0] - mx, point[1] - my) > current:
                        continue
                    worst = 0.0
                    for sx, sy in served:
                        worst = max(worst, math.hypot(sx - point[0], sy - point[1]))
                        if worst >= current:
                            break
                    if worst < current:
                        sites[site_index], current = point, worst
                        moved += 1
            if not moved:
                break
        return sites

    # The greedy order leaves gaps that depend on the radius and the candidate grid, so a few radii
    # up to the reach are tried on each grid and the closest cover is kept.
    best_sites, best_worst = None, math.inf
    for pitch in args.candidate_step:
        candidates = candidate_grid(pitch)
        roomy = [density(point) <= args.max_density for point in candidates]
        for step in range(args.radii):
            sites = refine(cover(args.reach - step * args.radius_step))
            worst = max(gaps(sites)[0])
            if worst < best_worst:
                best_sites, best_worst = sites, worst
    sites = best_sites
    distance = gaps(sites)[0]

    worst = max(range(len(samples)), key=distance.__getitem__)
    print(f"# {len(sites)} sites, {len(samples)} samples, farthest sample {distance[worst]:.1f} um "
          f"at ({samples[worst][0]:.1f}, {samples[worst][1]:.1f})")
    for x, y in sites:
        print(f"site {x:.3f} {y:.3f}")
    if distance[worst] > args.reach:
        sys.exit(f"{args.groups} groups leave a row point {distance[worst]:.1f} um from the nearest, over {args.reach} um")


if __name__ == "__main__":
    main()
