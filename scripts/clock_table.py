#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

CORNERS = {"slow": "SS", "fast": "FF"}


def read_session(path):
    session = {"groups": {}, "pins": {}, "clocks": [], "hold_buffers": {}, "unreached": {}, "srams": {}, "port_pins": {}}
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        try:
            if words[0] == "session" and len(words) == 3:
                session["name"] = (words[1], words[2])
            elif words[0] == "parasitics" and len(words) == 3:
                session["parasitics"] = (int(words[1]), int(words[2]))
            elif words[0] == "hold" and len(words) == 4:
                session["hold"] = (float(words[1]), words[2], words[3])
            elif words[0] == "hold_buffers" and len(words) >= 3:
                session["hold_buffers"][words[1]] = (int(words[2]), words[3:])
            elif words[0] == "clock" and len(words) == 3:
                session["clocks"].append(words[1])
            elif words[0] == "group" and len(words) == 7:
                count, low, high, mean = int(words[3]), float(words[4]), float(words[5]), float(words[6])
                session["groups"][(words[1], words[2])] = (count, low, high, mean)
            elif words[0] == "unreached" and len(words) == 5:
                session["unreached"][(words[1], words[2])] = (int(words[3]), words[4])
            elif words[0] == "sram" and len(words) == 7:
                session["srams"][(words[1], words[2], int(words[3]))] = (float(words[4]), float(words[5]), int(words[6]))
            elif words[0] == "port_pins" and len(words) == 4:
                session["port_pins"][(words[1], words[2])] = [float(value) for value in words[3].split(",")]
            elif words[0] == "pin" and len(words) == 4:
                session["pins"][(words[1], words[2])] = float(words[3])
            else:
                raise ValueError
        except ValueError:
            raise ValueError(f"{path}: unparsed line '{line}'") from None
    for key in ("name", "parasitics", "hold"):
        if key not in session:
            raise ValueError(f"{path}: no {key} line")
    if not session["clocks"]:
        raise ValueError(f"{path}: no clock")
    return session


def merge(groups):
    count = sum(group[0] for group in groups)
    return (count, min(group[1] for group in groups), max(group[2] for group in groups),
            sum(group[0] * group[3] for group in groups) / count)


def is_number(cell):
    try:
        float(cell)
    except ValueError:
        return False
    return True


def format_rows(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    numeric = [all(is_number(row[index]) for row in rows if row[index] != "") for index in range(len(header))]
    return ["  " + "  ".join(str(cell).rjust(width) if numeric[index] else str(cell).ljust(width)
                             for index, (cell, width) in enumerate(zip(row, widths))).rstrip()
            for row in [header] + rows]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sessions", nargs="+", required=True)
    parser.add_argument("--banks", type=int, default=8)
    parser.add_argument("--table", required=True)
    parser.add_argument("--port-spread-ps", type=float,
                        help="largest distance of a west input or east output register from the mean, in the first mode")
    parser.add_argument("--balance-ps", type=float, help="largest top-less-banks difference of means, at the slow corner")
    parser.add_argument("--skew-ps", type=float, help="largest skew over every register clock pin of the clock, at the slow corner")
    parser.add_argument("--sram-lead-ps", type=float,
                        help="aim of each bank's SRAM clock pins ahead of its registers' mean, at the slow corner")
    parser.add_argument("--sram-lead-tolerance-ps", type=float, default=10.0)
    parser.add_argument("--limited-clock", default="clk", help="the clock that the limits hold")
    parser.add_argument("--port-mode", default="func", help="the mode in which the port registers' spread is held")
    parser.add_argument("--design", default="bodrog_acl", help="the configuration whose rows of the pending list apply")
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()

    sessions = []
    problems = []
    # Misses of a limit, by the key under which the pending list may carry them.
    keyed = {}
    for path in arguments.sessions:
        try:
            sessions.append(read_session(path))
        except (OSError, ValueError) as problem:
            problems.append(str(problem))

    # LATENCY
    # One block for each clock, mode and corner. A bank's rows also give their mean less the arrival
    # at that bank's clock pin, which is the part of the latency inside the bank.
    lines = ["Clock latency from the root port and skew, flat, in ps, without on-chip variation derates", ""]
    header = ["group", "pins", "min", "max", "mean", "skew", "after pin"]
    for session in sessions:
        mode, corner = session["name"]
        groups = session["groups"]
        for clock in session["clocks"]:
            label = f"{clock} in {mode} at {CORNERS.get(corner, corner)}"
            banks = sorted(bank for (pin_clock, bank) in session["pins"] if pin_clock == clock)
            if banks and len(banks) != arguments.banks:
                problems.append(f"{label}: {len(banks)} bank clock pins reached, expected {arguments.banks}")
            rows = []
            port_offsets = []

            def row(name, group, pin=None):
                count, low, high, mean = group
                rows.append([name, count, f"{low:.1f}", f"{high:.1f}", f"{mean:.1f}", f"{high - low:.1f}",
                             "" if pin is None else f"{mean - pin:.1f}"])

            for key, name in (("all", "all registers and SRAMs"), ("registers", "all registers"), ("top", "top registers")):
                if (clock, key) in groups and groups[(clock, key)][0] > 0:
                    row(name, groups[(clock, key)])
                else:
                    problems.append(f"{label}: no {name}")
            limited = clock == arguments.limited_clock and corner == "slow"
            # The skew bar holds over the registers' clock pins; the SRAM pins are clocked ahead of
            # the registers on purpose and are held to their own aim below.
            if limited and arguments.skew_ps is not None and (clock, "registers") in groups:
                skew = groups[(clock, "registers")][2] - groups[(clock, "registers")][1]
                if skew > arguments.skew_ps:
                    keyed.setdefault("skew", []).append(
                        f"{label}: skew over every register clock pin {skew:.1f} ps, over {arguments.skew_ps:.1f} ps")
            # The port registers: those capturing the west inputs and those launching the east
            # outputs, each side and both together, held within the spread of their own mean (in the
            # functional mode, at both corners).
            sides = [side for side in ("west", "east") if (clock, side) in session["port_pins"]]
            if sides:
                names = {"west": "west input registers", "east": "east output registers"}
                for side in sides:
                    row(names[side], groups[(clock, f"port_{side}")])
                every = [value for side in sides for value in session["port_pins"][(clock, side)]]
                together = (len(every), min(every), max(every), sum(every) / len(every))
                row("port registers", together)
                if (clock, "top") in groups:
                    offset = together[3] - groups[(clock, "top")][3]
                    port_offsets.append(f"  mean of the port registers less that of the top registers: {offset:+.1f}")
                if clock == arguments.limited_clock and mode == arguments.port_mode and arguments.port_spread_ps is not None:
                    if len(sides) != 2:
                        problems.append(f"{label}: port registers found on {sides} only")
                    checked = [(names[side], session["port_pins"][(clock, side)]) for side in sides]
                    checked.append(("port registers", every))
                    for name, values in checked:
                        mean = sum(values) / len(values)
                        spread = max(mean - min(values), max(values) - mean)
                        if spread > arguments.port_spread_ps:
                            problems.append(f"{label}: {name} up to {spread:.1f} ps from their mean, "
                                            f"beyond {arguments.port_spread_ps:.1f} ps")
            elif clock == arguments.limited_clock and mode == arguments.port_mode and arguments.port_spread_ps is not None:
                problems.append(f"{label}: no port registers")
            if banks:
                for kind, name in (("registers", "bank registers"), ("srams", "SRAM clock pins")):
                    found = [groups[(clock, f"{bank}.{kind}")] for bank in banks if (clock, f"{bank}.{kind}") in groups]
                    if len(found) != len(banks) or any(group[0] == 0 for group in found):
                        problems.append(f"{label}: {name} missing in {len(banks) - len(found)} banks or empty")
                    if found:
                        row(f"{name}, all banks", merge(found))
                arrivals = [session["pins"][(clock, bank)] for bank in banks]
                row("bank clock pins", (len(arrivals), min(arrivals), max(arrivals), sum(arrivals) / len(arrivals)))
                for bank in banks:
                    pin = session["pins"][(clock, bank)]
                    rows.append([f"{bank} clock pin", 1, f"{pin:.1f}", f"{pin:.1f}", f"{pin:.1f}", "0.0", ""])
                    for kind, name in (("registers", "registers"), ("srams", "SRAMs")):
                        if (clock, f"{bank}.{kind}") in groups:
                            row(f"{bank} {name}", groups[(clock, f"{bank}.{kind}")], pin)
            for (unreached_clock, group), (count, example) in sorted(session["unreached"].items()):
                if unreached_clock != clock:
                    continue
                name = "top registers" if group == "top" else group.replace(".srams", " SRAMs").replace(".", " ")
                rows.append([f"{name}, no rising edge", count, "", "", "", "", ""])
                problems.append(f"{label}: {count} clock pins of the {name} see no rising edge, such as {example}")
            lines += [label] + format_rows(header, rows) + port_offsets
            # Each bank's SRAM clock pins against their aim ahead of the bank's registers' mean.
            if banks and arguments.sram_lead_ps is not None:
                leads = []
                for bank in banks:
                    registers = groups.get((clock, f"{bank}.registers"))
                    srams = groups.get((clock, f"{bank}.srams"))
                    if not registers or not srams:
                        continue
                    leads += [registers[3] - srams[2], registers[3] - srams[1]]
                own = [e4 - pin for (sram_clock, _, _), (pin, e4, _) in session["srams"].items() if sram_clock == clock]
                if own:
                    lines.append(f"  SRAM clock pins ahead of the E4 registers of their own read: {min(own):.1f} to {max(own):.1f} ps "
                                 f"over {len(own)} SRAMs")
                if leads:
                    low, high = min(leads), max(leads)
                    aim, tolerance = arguments.sram_lead_ps, arguments.sram_lead_tolerance_ps
                    lines.append(f"  SRAM clock pins ahead of their bank's registers' mean: {low:.1f} to {high:.1f} ps "
                                 f"(aim {aim:.1f} +/- {tolerance:.1f} ps)")
                    if limited and (low < aim - tolerance or high > aim + tolerance):
                        problems.append(f"{label}: SRAM clock pins {low:.1f} to {high:.1f} ps ahead of their registers, "
                                        f"beyond {aim:.1f} +/- {tolerance:.1f} ps")
            bank_groups = [groups[(clock, f"{bank}.registers")] for bank in banks if (clock, f"{bank}.registers") in groups]
            if bank_groups and (clock, "top") in groups:
                top_mean = groups[(clock, "top")][3]
                bank_mean = merge(bank_groups)[3]
                lines.append(f"  mean of the top registers less that of the bank registers: {top_mean - bank_mean:+.1f}")
                if limited and arguments.balance_ps is not None and abs(top_mean - bank_mean) > arguments.balance_ps:
                    problems.append(f"{label}: top less banks {top_mean - bank_mean:+.1f} ps, beyond +/-{arguments.balance_ps:.1f} ps")
            lines.append("")

    # HOLD BUFFERS
    # Counted once for each level, since every bank copy holds the same netlist.
    if sessions:
        first = sessions[0]["hold_buffers"]
        for session in sessions[1:]:
            if session["hold_buffers"] != first:
                problems.append(f"{'/'.join(session['name'])}: hold buffer counts differ from the first session")
        copies = [level for level in first if level != "top"]
        if "top" not in first or len(copies) != arguments.banks:
            problems.append(f"hold buffers counted at the top: {'top' in first}, in {len(copies)} bank copies")
        else:
            top_count, top_kinds = first["top"]
            bank_count, bank_kinds = first[copies[0]]
            rows = [["bodrog_acl", top_count, 1, top_count, " ".join(top_kinds)],
                    ["acl_bank", bank_count, len(copies), bank_count * len(copies), " ".join(bank_kinds)],
                    ["flat", "", "", top_count + bank_count * len(copies), ""]]
            lines += ["Hold buffers (cells named hold*) in each level's final netlist"]
            lines += format_rows(["level", "cells", "copies", "flat", "cell types"], rows) + [""]
            for level, (count, _) in (("bodrog_acl", first["top"]), ("acl_bank", first[copies[0]])):
                if count == 0:
                    lines.append(f"note: no cell named hold* in {level}; look for the repair's names in its netlist")

    # HOLD MARGIN
    rows = []
    for session in sessions:
        mode, corner = session["name"]
        slack, start, end = session["hold"]
        rows.append([f"{mode}/{CORNERS.get(corner, corner)}", f"{slack:.1f}", start, end])
    lines += ["Worst flat hold slack (ps, with the derates)"]
    lines += format_rows(["session", "slack", "start", "end"], rows)

    for session in sessions:
        warnings, unannotated = session["parasitics"]
        if warnings or unannotated:
            problems.append(f"{'/'.join(session['name'])}: {warnings} warnings while reading the parasitics, "
                            f"{unannotated} loaded nets without them")

    names = [session["name"] for session in sessions]
    if len(set(names)) != len(names):
        problems.append(f"sessions repeat a mode and corner: {names}")

    table = pathlib.Path(arguments.table)
    table.parent.mkdir(parents=True, exist_ok=True)
    table.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print()
    # A miss listed in the pending list as DESIGN-clock-KEY is reported open; a listed limit that
    # is met fails, so that the row gets removed.
    listed = set()
    pending = pathlib.Path(arguments.pending)
    if pending.exists():
        for line in pending.read_text().splitlines():
            match = re.match(rf"^{re.escape(arguments.design)}-clock-(\S+)\s", line)
            if match:
                listed.add(match.group(1))
    opened = []
    for key, texts in sorted(keyed.items()):
        if key in listed:
            opened += texts
        else:
            problems += texts
    for key in sorted(listed - set(keyed)):
        problems.append(f"{arguments.design}-clock-{key}: met, but listed as a miss in {arguments.pending}")
    for text in opened:
        print(f"open {text} (listed in {arguments.pending})")
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        print(f"clock latency: {len(problems)} failures")
        return 1
    print(f"clock latency: measured in {len(sessions)} sessions, {len(opened)} listed misses open")
    return 0


if __name__ == "__main__":
    sys.exit(main())
