#!/usr/bin/env python3
"""Bump feed points for the top's IR analysis, as the [power] sources lines of its sign-off file.

Each rail's bumps stand where its M8 and M9 finger groups cross, one pitch apart both ways. A bump
is a 16 um pad, modelled as five feed points along each of its M9 fingers. With --check FILE the
lines are compared with those in FILE instead of printed.
"""
import argparse
import re
import sys

PAD = 15.0
POINTS = 5


def fingers(centre, count, pitch, width, limit):
    offsets = [(index - (count - 1) / 2.0) * pitch for index in range(count)]
    return [centre + offset for offset in offsets if 0 <= centre + offset - width / 2 and centre + offset + width / 2 <= limit]


def centres(offset, pitch, limit):
    values = []
    centre = offset
    while centre < limit:
        values.append(centre)
        centre += pitch
    return values


def sources(args, offset):
    width, height = args.die
    points = []
    for x_centre in centres(offset, args.pitch, width):
        columns = fingers(x_centre, args.fingers, args.finger_pitch, args.finger_width, width)
        for y_centre in centres(offset, args.pitch, height):
            for x in columns:
                for step in range(POINTS):
                    y = y_centre - PAD / 2 + step * PAD / (POINTS - 1)
                    if 0 < y < height:
                        points.append((x, y))
    return points


def lines(args):
    text = []
    for net, offset in (("VSS", args.offset), ("VDD", args.offset + args.pitch / 2)):
        items = ", ".join('["M9", %.2f, %.2f]' % point for point in sources(args, offset))
        text.append("sources.%s = [%s]" % (net, items))
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--die", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--settings", required=True, help="the top's layout settings")
    parser.add_argument("--check")
    parser.add_argument("--vsrc", nargs=2, metavar=("NET", "FILE"),
                        help="write the rail's source points as a voltage source file (x, y, size, volts)")
    parser.add_argument("--volts", type=float, default=0.7)
    args = parser.parse_args()
    with open(args.settings) as handle:
        settings = dict(re.findall(r"^set (\w+) (\S+)", handle.read(), re.M))
    try:
        args.pitch = float(settings["bump_pitch"])
        args.offset = float(settings["bump_offset"])
        args.fingers = int(settings["top_fingers"])
        args.finger_pitch = float(settings["top_finger_pitch"])
        args.finger_width = float(settings["top_finger_width"])
    except (KeyError, ValueError) as error:
        print("FAIL %s: no usable bump setting %s" % (args.settings, error))
        return 1

    if args.vsrc:
        net, path = args.vsrc
        offsets = {"VSS": args.offset, "VDD": args.offset + args.pitch / 2}
        if net not in offsets:
            print("FAIL: no rail %s" % net)
            return 1
        with open(path, "w") as handle:
            for x, y in sources(args, offsets[net]):
                handle.write("%.2f, %.2f, 1.0, %.3f\n" % (x, y, args.volts if net == "VDD" else 0.0))
        return 0

    expected = lines(args)
    if not args.check:
        print("\n".join(expected))
        return 0
    with open(args.check) as handle:
        found = [line.rstrip() for line in handle if re.match(r"sources\.(VDD|VSS) = ", line)]
    if sorted(found) != sorted(expected):
        print("FAIL %s: its power sources differ from the bump grid's" % args.check)
        return 1
    counts = ", ".join("%s %d points" % (line.split()[0], line.count('"M9"')) for line in expected)
    print("PASS %s: power sources match the bump grid (%s)" % (args.check, counts))
    return 0


if __name__ == "__main__":
    sys.exit(main())
