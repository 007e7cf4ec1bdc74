#!/usr/bin/env python3
import hashlib
import re
import sys

from layout_nets import OUTPUT_PINS, Layout

BANK_DEF, TOP_DEF, OUT_DIR = sys.argv[1:4]

REPEATERS = ("INV", "BUF", "HB", "CKINV")
FLOPS = ("SDF", "DFF")
# A load counts as slack by structure when every path from it reaches a register's D within this
# many gates, the load included.
MOST_GATES = 2


class Trial:
    def __init__(self, path):
        self.path = path
        self.layout = Layout(path)
        text = open(path).read()
        self.digest = hashlib.sha256(text.encode()).hexdigest()
        self.design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M).group(1)
        self.micron = int(re.search(r"^UNITS DISTANCE MICRONS\s+(\d+)", text, re.M).group(1))
        nets = text[text.index("\nNETS"):]
        self.clock_nets = set(re.findall(r"\n\s*-\s+(\S+)[^;]*?\+\s*USE\s+CLOCK", nets))

    def is_flop(self, inst):
        return self.layout.cell(inst).startswith(FLOPS)

    def place(self, inst):
        return self.layout.comps[inst][1:]

    # FORWARD DEPTH
    # Most gates from a net to the registers that it reaches, or None where a path leaves through
    # a port, an SRAM, a clock gate or any pin of a flop but D, or takes more than budget gates.
    def depth(self, net, budget):
        layout = self.layout
        if any(inst == "PIN" for inst, _ in layout.nets.get(net, [])):
            return None
        worst = 0
        for inst, pin in layout.loads[net]:
            if self.is_flop(inst):
                if pin != "D":
                    return None
                continue
            if layout.is_seq(inst) or budget == 0:
                return None
            for output in (other for name, other in layout.pins[inst].items() if name in OUTPUT_PINS):
                below = self.depth(output, budget - 1)
                if below is None:
                    return None
                worst = max(worst, below + 1)
        return worst

    # SPARE GROUPS
    # Groups whose two inverters and flop are all free, by the mean of their members' origins.
    def free_groups(self):
        members = {}
        for name in self.layout.comps:
            found = re.fullmatch(r"spare_g(\d+)_([a-z0-9]+)_(\d+)", name)
            if found:
                members.setdefault(int(found.group(1)), {})[f"{found.group(2)}_{found.group(3)}"] = name
        groups = {}
        for number, kinds in sorted(members.items()):
            needed = [kinds.get("inv_0"), kinds.get("inv_1"), kinds.get("dff_0")]
            if None in needed or any(self.used(spare) for spare in needed):
                continue
            points = [self.place(spare) for spare in kinds.values()]
            groups[number] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        if not groups:
            sys.exit(f"{self.design}: no spare group with two free inverters and a free flop")
        return groups

    def used(self, spare):
        return any(pin in OUTPUT_PINS for pin in self.layout.pins[spare])

    # REGISTER AND LOAD
    # A register whose QN has one load besides the scan chain, a gate that is no repeater, and
    # whose clock pin is on a net of the tree.
    def candidates(self):
        layout = self.layout
        found = []
        for register in sorted(layout.comps):
            if register.startswith("spare_") or not self.is_flop(register):
                continue
            pins = layout.pins[register]
            output = pins.get("QN")
            if output is None or pins.get("CLK") not in self.clock_nets:
                continue
            if any(inst == "PIN" for inst, _ in layout.nets[output]):
                continue
            loads = [(inst, pin) for inst, pin in layout.loads[output] if pin != "SI"]
            if len(loads) != 1:
                continue
            load, pin = loads[0]
            cell = layout.cell(load)
            if layout.is_seq(load) or cell.startswith(REPEATERS):
                continue
            outputs = [net for name, net in layout.pins[load].items() if name in OUTPUT_PINS]
            depths = [self.depth(net, MOST_GATES - 1) for net in outputs]
            if not outputs or None in depths:
                continue
            found.append((register, load, pin, max(depths) + 1))
        return found

    def choose(self):
        groups = self.free_groups()
        best = None
        for register, load, pin, gates in self.candidates():
            ends = [self.place(register), self.place(load)]
            for number, (x, y) in groups.items():
                reach = sum(abs(x - end_x) + abs(y - end_y) for end_x, end_y in ends)
                key = (reach, gates, register, number)
                if best is None or key < best[0]:
                    best = (key, register, load, pin, gates, number)
        if best is None:
            sys.exit(f"{self.design}: no register has one load that reaches registers within {MOST_GATES} gates")
        return best

    def patch(self):
        key, register, load, pin, gates, group = self.choose()
        layout = self.layout
        output = layout.pins[register]["QN"]
        clock = layout.pins[register]["CLK"]
        reach = key[0] / self.micron
        scan = [f"{inst}/{name}" for inst, name in layout.loads[output] if name == "SI"]
        scan_line = f", and {scan[0]} of the scan chain" if scan else ""
        count = {1: "one gate", 2: "two gates"}.get(gates, f"{gates} gates")
        self.summary = f"{register} -> {load}/{pin}, group {group:02d}, {reach:.1f} um"
        return f"""# Trial of the metal-only ECO stage on {self.design}, with no change of function.
# Generated by eco/write_trial_patches.py from {self.path} (sha256 {self.digest[:16]}); do not edit.
#
# Choice, by query of the DEF
#   Registers qualify whose QN net has one load besides the scan chain, a gate that is no repeater,
#   from which every path reaches a register's D within {MOST_GATES} gates, and whose clock pin is on a
#   clock net. Spare groups qualify with both inverters and the flop free. The register and group
#   taken are those with the least Manhattan distance from the group's centre to the register plus
#   to the load (placement origins), ties broken by gate count and by name.
#
# Register, load and spares
#   {register} ({layout.cell(register)}), {count} from the next register
#   {output:<10} QN of the register, to {load}/{pin} ({layout.cell(load)}){scan_line}
#   {clock:<10} clock leaf of the register
#   group {group:02d}, {reach:.1f} um from the register plus the load
#
# Reasoning
#   trial_inverted = INV({output}) = !QN
#   trial_restored = INV(trial_inverted) = QN, which takes the place of {output} at {load}/{pin}
#   trial_flop: D = {output}, CLK = {clock}, QN left open. It samples the register's
#   output and drives nothing, so no output or register of the design depends on it.

gate pair_first INV
gate pair_second INV
gate trial_flop DFF
place pair_first {group}
place pair_second {group}
place trial_flop {group}

net trial_inverted
net trial_restored

connect pair_first A {output}
connect pair_first Y trial_inverted

connect pair_second A trial_inverted
connect pair_second Y trial_restored

disconnect {load} {pin}
connect {load} {pin} trial_restored

connect trial_flop CLK {clock}
connect trial_flop D {output}
"""


for path in (BANK_DEF, TOP_DEF):
    trial = Trial(path)
    text = trial.patch()
    with open(f"{OUT_DIR}/{trial.design}_trial.eco", "w") as patch:
        patch.write(text)
    print(f"{trial.design}: {trial.summary}")
