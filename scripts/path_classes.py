#!/usr/bin/env python3
import argparse
import collections
import json
import re
import statistics
import sys

CLASSES = (
    "SRAM read to decoder (E3 to E4)",
    "decoder to merge (E4 to E5)",
    "merge to return (E5 to E6)",
    "request and return wires",
    "crossbar (E0 to E1)",
    "fold and carry update (E5 to E8)",
    "combiner (E8 to E10)",
    "west input ports",
    "east output ports",
    "APB crossings",
    "other",
)

BANK_PREFIX = re.compile(r"^((?:g_bank\d+\.)?u_bank\d+)/")
STAGE = re.compile(r"_e(\d+)$")
BANK_RETURNS = {"ret_vec", "ret_chk", "ret_sec", "ret_ded", "ret_rdb"}
BANK_COUNTERS = {"cnt_sec", "cnt_ded", "sec_count", "ded_count"}
BANK_INPUTS = re.compile(r"^(req_|mnt_|cnt_take|rst_n)")
BANK_OUTPUTS = re.compile(r"^(ret_|cnt_sec|cnt_ded)")
BUFFERS = re.compile(r"^(BUF|INV|HB)")


class Site:
    """Where a path starts or ends: level, kind (port, sram, register) and stage."""

    def __init__(self, pin, cell, level):
        self.pin = pin
        self.cell = cell
        bank = BANK_PREFIX.match(pin)
        self.bank = bank.group(1) if bank else None
        local = pin[bank.end():] if bank else pin
        self.in_bank = level == "bank" or bank is not None
        if cell in ("acl_bank", "bodrog_acl") or "/" not in local and cell == "":
            self.kind = "port"
            self.name = re.sub(r"\[\d+\]$", "", local)
        elif cell.startswith("fakeram"):
            self.kind = "sram"
            self.name = "sram"
        else:
            self.kind = "register"
            instance = local.rsplit("/", 1)[0]
            instance = re.sub(r"\$_.*$", "", instance)
            instance = re.sub(r"\[\d+\]", "", instance)
            self.name = re.sub(r"^g_pair\.|^g_sram\.", "", instance)
        self.stage = self._stage()

    def _stage(self):
        if self.kind == "sram":
            return "E3"
        if self.kind == "port":
            return "port"
        leaf = self.name.rsplit(".", 1)[-1].rsplit("/", 1)[-1]
        if self.in_bank and leaf in BANK_RETURNS:
            return "E5"
        if self.in_bank and leaf in BANK_COUNTERS:
            return "E5"
        if ".g_entry" in self.name:
            return "carry"
        if self.name.startswith("u_combiner.east_"):
            return "E10"
        match = STAGE.search(leaf)
        if match:
            return f"E{match.group(1)}"
        return self.name

    def label(self):
        return f"{'bank ' if self.in_bank else ''}{self.stage}"


def classify(check, start, end, level):
    clocks = {check.get("source_clock"), check.get("target_clock")}
    ports = [site.name for site in (start, end) if site.kind == "port"]
    if "pclk" in clocks or any(name.startswith("apb_") for name in ports):
        return "APB crossings"
    if start.kind == "port" and start.name.startswith("west_"):
        return "west input ports"
    if end.kind == "port" and end.name.startswith("east_"):
        return "east output ports"
    if start.kind == "sram" and end.in_bank and end.stage == "E4":
        return "SRAM read to decoder (E3 to E4)"
    if start.in_bank and end.in_bank and start.stage == "E4" and end.stage == "E5":
        return "decoder to merge (E4 to E5)"
    if start.in_bank and start.stage == "E5" and start.name in BANK_RETURNS:
        if level == "bank" and end.kind == "port" or not end.in_bank and end.stage == "E6":
            return "merge to return (E5 to E6)"
    if level == "flat" and start.in_bank != end.in_bank:
        return "request and return wires"
    if level == "bank" and start.kind == "port" and BANK_INPUTS.match(start.name):
        return "request and return wires"
    if level == "bank" and end.kind == "port" and BANK_OUTPUTS.match(end.name):
        return "request and return wires"
    if not start.in_bank and not end.in_bank:
        if start.stage == "E0" and end.stage == "E1":
            return "crossbar (E0 to E1)"
        if end.name.startswith("u_fold") and start.stage in ("E5", "E6", "E7", "carry"):
            return "fold and carry update (E5 to E8)"
        if end.name.startswith("u_combiner") and start.stage in ("E8", "E9"):
            return "combiner (E8 to E10)"
    return "other"


def measure(check, level):
    """Slack, delays and depth of one path, in ps."""
    path = check.get("source_path")
    if not path:
        raise ValueError(f"path to {check.get('endpoint')} has no source_path")
    clock_path = check.get("source_clock_path") or []
    target_path = check.get("target_clock_path") or []
    launch_latency = clock_path[-1]["arrival"] - clock_path[0]["arrival"] if clock_path else 0.0
    capture_latency = target_path[-1]["arrival"] - target_path[0]["arrival"] if target_path else 0.0
    start = Site(check["startpoint"], path[0].get("cell", ""), level)
    end = Site(path[-1]["pin"], path[-1].get("cell", ""), level)
    launch = path[0]["arrival"] - (clock_path[-1]["arrival"] if clock_path else 0.0)
    cells = []
    wires = []
    for before, after in zip(path, path[1:]):
        delay = after["arrival"] - before["arrival"]
        if "capacitance" in after and after.get("instance") and after.get("instance") == before.get("instance"):
            cells.append((delay, after["cell"], after["instance"]))
        else:
            wires.append((delay, after.get("net", after["pin"])))
    logic = [cell for cell in cells if not BUFFERS.match(cell[1])]
    return {
        "slack": check["slack"] * 1e12,
        "start": start,
        "end": end,
        "class": classify(check, start, end, level),
        "launch": launch * 1e12,
        "launch_latency": launch_latency * 1e12,
        "capture_latency": capture_latency * 1e12,
        "depth": len(cells),
        "buffers": len(cells) - len(logic),
        "cell_sum": sum(cell[0] for cell in cells) * 1e12,
        "wire_sum": sum(wire[0] for wire in wires) * 1e12,
        "cell_max": max(cells, default=(0.0, "", "")),
        "wire_max": max(wires, default=(0.0, "")),
        "margin": check.get("margin", 0.0) * 1e12,
    }


def read(paths):
    """Every path of the reports, one an endpoint: where reports overlap, the worst is kept."""
    checks = {}
    for path in paths:
        with open(path) as handle:
            report = json.load(handle)
        if "checks" not in report:
            raise ValueError(f"{path}: no checks list")
        for check in report["checks"]:
            for key in ("startpoint", "endpoint", "slack", "source_path"):
                if key not in check:
                    raise ValueError(f"{path}: a path without {key}")
            key = (check["endpoint"], check.get("path_type"))
            if key not in checks or check["slack"] < checks[key]["slack"]:
                checks[key] = check
    return list(checks.values())


def describe(row):
    cell = row["cell_max"]
    wire = row["wire_max"]
    launch = "SRAM arc" if row["start"].kind == "sram" else "launch"
    return (f"{row['start'].pin} -> {row['end'].pin}; depth {row['depth']} ({row['buffers']} buf/inv); "
            f"{launch} {row['launch']:.1f}; cells {row['cell_sum']:.1f} (max {cell[0] * 1e12:.1f} {cell[1]}); "
            f"wires {row['wire_sum']:.1f} (max {wire[0] * 1e12:.1f} {wire[1]}); "
            f"clock {row['launch_latency']:.1f}/{row['capture_latency']:.1f}")


def main():
    parser = argparse.ArgumentParser(description="Sort the paths of timing reports into classes by pipeline stage.")
    parser.add_argument("--level", choices=("bank", "flat"), required=True)
    parser.add_argument("--near-ps", type=float, default=30.0, help="count of endpoints below this slack")
    parser.add_argument("--slack-max", type=float, help="paths at or above this slack are left out")
    parser.add_argument("--tsv", help="one line a path")
    parser.add_argument("reports", nargs="+")
    arguments = parser.parse_args()

    try:
        rows = [measure(check, arguments.level) for check in read(arguments.reports)]
    except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"path_classes: {error}", file=sys.stderr)
        return 1
    if arguments.slack_max is not None:
        rows = [row for row in rows if row["slack"] < arguments.slack_max]
    if not rows:
        print("path_classes: no paths in the reports", file=sys.stderr)
        return 1

    by_class = collections.defaultdict(list)
    for row in rows:
        by_class[row["class"]].append(row)

    # CLASS TABLE
    print(f"| Class | Worst slack (ps) | Failing | Below +{arguments.near_ps:g} ps | Median depth | "
          "Median cells / wires (ps) | Worst path |")
    print("|---|---:|---:|---:|---:|---|---|")
    for name in CLASSES:
        members = sorted(by_class.get(name, []), key=lambda row: row["slack"])
        if not members:
            print(f"| {name} | none | 0 | 0 | | | |")
            continue
        near = [row for row in members if row["slack"] < arguments.near_ps]
        failing = [row for row in members if row["slack"] < 0]
        print(f"| {name} | {members[0]['slack']:.1f} | {len(failing)} | {len(near)} | "
              f"{statistics.median(row['depth'] for row in members):.0f} | "
              f"{statistics.median(row['cell_sum'] for row in members):.0f} / "
              f"{statistics.median(row['wire_sum'] for row in members):.0f} | {describe(members[0])} |")

    # STAGE PAIRS
    print()
    print("| Class | Start stage | End stage | Endpoints | Worst slack (ps) | Failing |")
    print("|---|---|---|---:|---:|---:|")
    pairs = collections.defaultdict(list)
    for row in rows:
        pairs[(row["class"], row["start"].label(), row["end"].label())].append(row["slack"])
    for (name, start, end), slacks in sorted(pairs.items(), key=lambda item: (CLASSES.index(item[0][0]), min(item[1]))):
        print(f"| {name} | {start} | {end} | {len(slacks)} | {min(slacks):.1f} | {sum(slack < 0 for slack in slacks)} |")

    if arguments.tsv:
        with open(arguments.tsv, "w") as handle:
            handle.write("class\tslack\tstart\tend\tstart_stage\tend_stage\tdepth\tbuffers\tlaunch\tcell_sum\twire_sum"
                         "\tcell_max\tcell_max_type\twire_max\twire_max_net\tlaunch_latency\tcapture_latency\n")
            for row in sorted(rows, key=lambda row: row["slack"]):
                handle.write("\t".join(str(value) for value in (
                    row["class"], f"{row['slack']:.1f}", row["start"].pin, row["end"].pin, row["start"].label(),
                    row["end"].label(), row["depth"], row["buffers"], f"{row['launch']:.1f}", f"{row['cell_sum']:.1f}",
                    f"{row['wire_sum']:.1f}", f"{row['cell_max'][0] * 1e12:.1f}", row["cell_max"][1],
                    f"{row['wire_max'][0] * 1e12:.1f}", row["wire_max"][1], f"{row['launch_latency']:.1f}",
                    f"{row['capture_latency']:.1f}")) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
