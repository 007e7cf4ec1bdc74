#!/usr/bin/env python3
"""Table of the ECO gates' path slacks from the timing sessions of make eco-timing, held to a
setup floor at the slow corner and a hold floor at the fast one, in every mode."""
import argparse
import collections
import re
import sys

FIELDS = ("design", "mode", "corner", "check", "gate", "function", "spare", "slack", "startpoint", "endpoint",
          "net", "wire")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--setup-ps", type=float, required=True)
    parser.add_argument("--hold-ps", type=float, required=True)
    parser.add_argument("sessions", nargs="+")
    arguments = parser.parse_args()

    rows = collections.OrderedDict()
    problems = []
    for path in arguments.sessions:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            problems.append(f"{path}: {error.strerror}")
            continue
        if len(lines) < 2:
            problems.append(f"{path}: no gate timed")
        for line in lines:
            if line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != len(FIELDS):
                problems.append(f"{path}: unparsed line: {line}")
                continue
            row = dict(zip(FIELDS, fields))
            key = (row["design"], row["gate"])
            rows.setdefault(key, {"row": row, "slacks": {}})
            rows[key]["slacks"][(row["mode"], row["corner"])] = row

    columns = [("func", "slow"), ("func", "fast"), ("shift", "slow"), ("shift", "fast")]
    print(f"{'level':<11} {'gate':<13} {'cell':<6} {'spare':<20} {'net':<16} {'wire um':>7} "
          + " ".join(f"{mode + ' ' + ('setup' if corner == 'slow' else 'hold'):>11}" for mode, corner in columns))
    failed = []
    for (design, gate), entry in rows.items():
        row = entry["row"]
        cells = []
        for mode, corner in columns:
            session = entry["slacks"].get((mode, corner))
            if session is None:
                cells.append("missing")
                failed.append(f"{design} {gate}: no {mode} session at {corner}")
                continue
            cells.append(session["slack"])
            if session["slack"] == "untimed":
                failed.append(f"{design} {gate}: untimed in {mode} at {corner}")
                continue
            floor = arguments.setup_ps if corner == "slow" else arguments.hold_ps
            if float(session["slack"]) < floor:
                failed.append(f"{design} {gate}: {session['check']} slack {session['slack']} ps in {mode} at {corner}, "
                              f"under {floor:g} ps, from {session['startpoint']} to {session['endpoint']}")
        group = re.sub(r"^spare_(g\d+)_.*", r"\1", row["spare"])
        print(f"{design:<11} {gate:<13} {row['function']:<6} {row['spare']:<20} {row['net']:<16} {float(row['wire']):>7.1f} "
              + " ".join(f"{cell:>11}" for cell in cells) + f"  {group}")

    for problem in problems + failed:
        print(f"FAIL: {problem}")
    if problems or failed:
        sys.exit(1)
    print(f"PASS: {len(rows)} gates, every path at least {arguments.setup_ps:g} ps of setup at SS and "
          f"{arguments.hold_ps:g} ps of hold at FF in both modes")


if __name__ == "__main__":
    main()
