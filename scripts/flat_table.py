#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

KINDS = ("setup", "hold")
DIRECTIONS = ("request", "return")
SRAM_CLASSES = {"sram_read": "SRAM read", "sram_write": "SRAM write"}


def read_session(path):
    text = pathlib.Path(path).read_text()
    session = {"design": {}, "banks": {}, "sram": {}}
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "session" and len(words) == 3:
            session["name"] = (words[1], words[2])
        elif words[0] == "spef_warnings" and len(words) == 2:
            session["spef_warnings"] = int(words[1])
        elif words[0] == "unannotated" and len(words) == 2:
            session["unannotated"] = int(words[1])
        elif words[0] == "unconstrained_endpoints" and len(words) == 2:
            session["unconstrained_endpoints"] = int(words[1])
        elif words[0] == "unclocked_registers" and len(words) in (2, 3):
            session["unclocked_registers"] = (int(words[1]), words[2] if len(words) == 3 else "")
        elif words[0] == "spare_registers" and len(words) == 2:
            session["spare_registers"] = int(words[1])
        elif words[0] == "parasitics":
            session["parasitics"] = words[1:]
        elif words[0] == "design" and len(words) in (2, 3) and words[1] in KINDS:
            session["design"][words[1]] = float(words[2]) if len(words) == 3 else None
        elif words[0] in SRAM_CLASSES and len(words) == 5 and words[1] in KINDS:
            session["sram"][(words[0], words[1])] = (float(words[2]), int(words[3]), int(words[4]))
        elif len(words) in (3, 4) and words[1] in DIRECTIONS and words[2] in KINDS:
            slack = float(words[3]) if len(words) == 4 else None
            session["banks"].setdefault(words[0], {})[(words[1], words[2])] = slack
        else:
            raise ValueError(f"{path}: unparsed line '{line}'")
    for key in ("name", "spef_warnings", "unannotated", "unconstrained_endpoints", "unclocked_registers",
                "spare_registers"):
        if key not in session:
            raise ValueError(f"{path}: no {key} line")
    return session


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sessions", nargs="+", required=True)
    parser.add_argument("--banks", type=int, default=8)
    parser.add_argument("--table", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()

    # A miss listed in the pending list as bodrog_acl-flat-CHECK is reported open; a listed
    # check that passes fails, so that the row gets removed.
    listed = set()
    pending = pathlib.Path(arguments.pending)
    if pending.exists():
        for line in pending.read_text().splitlines():
            match = re.match(r"^bodrog_acl-flat-(\S+)\s", line)
            if match:
                listed.add(match.group(1))

    sessions = []
    problems = []
    for path in arguments.sessions:
        try:
            sessions.append(read_session(path))
        except (OSError, ValueError) as problem:
            problems.append(str(problem))

    banks = sorted({bank for session in sessions for bank in session["banks"]})
    if len(banks) != arguments.banks:
        problems.append(f"{len(banks)} bank placements in the sessions, expected {arguments.banks}")

    # TABLE
    # Worst slack in ps at each bank's boundary, a row for each direction, a column for each mode,
    # corner and check.
    header = ["placement", "paths"] + [f"{mode}/{corner} {kind}" for session in sessions
                                       for (mode, corner) in [session["name"]] for kind in KINDS]
    rows = []
    negative = []
    missing = []
    for bank in banks:
        for direction in DIRECTIONS:
            row = [bank, direction]
            for session in sessions:
                for kind in KINDS:
                    slack = session["banks"].get(bank, {}).get((direction, kind))
                    label = f"{bank} {direction} {kind} in {'/'.join(session['name'])}"
                    if slack is None:
                        missing.append(label)
                        row.append("none")
                    else:
                        if slack < 0:
                            negative.append(f"{label}: {slack:.1f} ps")
                        row.append(f"{slack:.1f}")
            rows.append(row)
    widths = [max(len(str(line[index])) for line in [header] + rows) for index in range(len(header))]
    lines = ["  ".join(str(cell).rjust(width) if index > 1 else str(cell).ljust(width)
                       for index, (cell, width) in enumerate(zip(line, widths))) for line in [header] + rows]

    # WHOLE DESIGN
    design_lines = []
    design_negative = []
    unclocked = []
    for session in sessions:
        mode, corner = session["name"]
        for kind in KINDS:
            slack = session["design"].get(kind)
            design_lines.append(f"{mode}/{corner} worst {kind} slack: "
                                f"{'none' if slack is None else f'{slack:.1f} ps'}")
            if slack is None:
                problems.append(f"no {kind} path in {mode}/{corner}")
            elif slack < 0:
                design_negative.append(f"{kind} {slack:.1f} ps in {mode}/{corner}")
        for name, label in SRAM_CLASSES.items():
            for kind in KINDS:
                if (name, kind) not in session["sram"]:
                    problems.append(f"no {label} {kind} line in {mode}/{corner}")
                    continue
                worst, failing, count = session["sram"][(name, kind)]
                design_lines.append(f"{mode}/{corner} {label} {kind}: {worst:.1f} ps, {failing} of {count} ends failing")
        count, example = session["unclocked_registers"]
        design_lines.append(f"{mode}/{corner} endpoints without a check: {session['unconstrained_endpoints']}, "
                            f"registers without their clock edge: {count}, spare flops tied off: "
                            f"{session['spare_registers']}")
        if count:
            unclocked.append(f"{count} in {mode}/{corner} ({example})")
        if session["spef_warnings"]:
            problems.append(f"{mode}/{corner}: {session['spef_warnings']} warnings while reading the parasitics")
        if session["unannotated"]:
            problems.append(f"{mode}/{corner}: {session['unannotated']} loaded nets without parasitics")

    table = pathlib.Path(arguments.table)
    table.parent.mkdir(parents=True, exist_ok=True)
    table.write_text("\n".join(lines + [""] + design_lines) + "\n")
    print("\n".join(lines + [""] + design_lines))
    print()

    failures = len(problems)
    for problem in problems:
        print(f"FAIL {problem}")
    for check, passed, detail in (
            ("ports", not negative and not missing,
             f"{len(negative)} negative and {len(missing)} missing entries: {'; '.join((negative + missing)[:6])}"),
            ("timing", not design_negative, f"{'; '.join(design_negative) or 'no negative slack'}"),
            ("clocked", not unclocked, f"registers without their clock edge: {'; '.join(unclocked) or 'none'}")):
        if check in listed:
            word = "FAIL" if passed else "open"
            failures += passed
        else:
            word = "pass" if passed else "FAIL"
            failures += not passed
        print(f"flat {check:<7} {word:<4} {detail}")

    if failures:
        print(f"flat timing: {failures} failures")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
