#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

PHYSICAL_ONLY = re.compile(r"^\s*(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+\s+\S+\s*\(\s*\)\s*;\s*$", re.M)
PASS_THROUGH = re.compile(r"^(BUF|HB\d|CKBUF|INV|CKINV)\w*_ASAP7_75t_\w+$")
INVERTING = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d_ASAP7_75t_\w+$")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK"}
DECLARATIONS = {"input", "output", "inout", "wire", "supply0", "supply1"}


def identifiers(text):
    """Net names of a connection, most significant first, escaped names kept whole."""
    text = text.strip()
    if text.startswith("{"):
        if not text.endswith("}"):
            raise ValueError(f"unparsed connection {text}")
        text = text[1:-1]
    names = []
    for match in re.finditer(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-FxzXZ]+|,", text):
        if match.group(0) != ",":
            names.append(match.group(0))
    return names


class Netlist:
    def __init__(self, path, module):
        text = pathlib.Path(path).read_text()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
        found = re.search(rf"^module {module}\b(.*?)^endmodule", text, re.M | re.S)
        if not found:
            raise ValueError(f"{path}: no module {module}")
        self.buses = {}
        self.instances = {}
        self.loads = {}
        self.aliases = {}
        for statement in found.group(1).split(";")[1:]:
            words = statement.split()
            if not words:
                continue
            if words[0] in DECLARATIONS:
                bus = re.match(r"\s*\w+\s+\[(\d+):(\d+)\]\s+(.*)", statement.strip())
                if bus:
                    for name in bus.group(3).split(","):
                        self.buses[name.strip()] = (int(bus.group(1)), int(bus.group(2)))
                continue
            if words[0] == "assign":
                match = re.fullmatch(r"\s*assign\s+(\S+)\s*=\s*(\S+)\s*", statement)
                if not match:
                    raise ValueError(f"{path}: unparsed statement '{statement.strip()[:80]}'")
                self.aliases.setdefault(match.group(2), []).append(match.group(1))
                continue
            match = re.fullmatch(r"\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*", statement, re.S)
            if not match:
                raise ValueError(f"{path}: unparsed statement '{statement.strip()[:80]}'")
            master, name, body = match.groups()
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\{[^}]*\})*)\)", body):
                nets = identifiers(pin.group(2))
                width = len(nets)
                for index, net in enumerate(nets):
                    key = pin.group(1) if width == 1 else f"{pin.group(1)}[{width - 1 - index}]"
                    pins[key] = net
                    if key not in OUTPUT_PINS and not key.startswith(("scan_out", "ret_", "cnt_sec", "cnt_ded")):
                        self.loads.setdefault(net, []).append((name, key))
            self.instances[name] = (master, pins)

    def next_on_chain(self, net, output, bank_master, depth=0):
        """The next scan flop, bank chain or the output port along a chain net, as (kind, name,
        bank chain, inverters passed on the way)."""
        if depth > 64:
            return None
        if net == output or output in self.aliases.get(net, []):
            return ("port", output, None, 0)
        loads = self.loads.get(net, [])
        for name, pin in loads:
            master = self.instances[name][0]
            if pin == "SI" and SCAN_FLOP.match(master):
                return ("flop", name, None, 0)
            if master == bank_master and pin.startswith("scan_in["):
                return ("bank", name, int(pin[8:-1]), 0)
        for name, pin in loads:
            master, pins = self.instances[name]
            if PASS_THROUGH.match(master) and pin == "A" and "Y" in pins:
                found = self.next_on_chain(pins["Y"], output, bank_master, depth + 1)
                if found:
                    kind, target, chain, inversions = found
                    return (kind, target, chain, inversions + (1 if INVERTING.match(master) else 0))
        return None

    def trace(self, input_net, output, bank_master=None, bank_chains=None):
        net = input_net
        length = 0
        inversions = 0
        seen = set()
        while True:
            found = self.next_on_chain(net, output, bank_master)
            if found is None:
                raise ValueError(f"chain from {input_net} breaks after {length} flops at net {net}")
            kind, target, chain, passed = found
            inversions += passed
            if kind == "port":
                return length, inversions
            if (target, chain) in seen:
                raise ValueError(f"chain from {input_net} loops at {target}")
            seen.add((target, chain))
            pins = self.instances[target][1]
            if kind == "flop":
                length += 1
                inversions += 1
                net = pins["QN"]
            else:
                bank_length, bank_inversions = bank_chains[chain]
                length += bank_length
                inversions += bank_inversions
                net = pins[f"scan_out[{chain}]"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bank-netlist", required=True)
    parser.add_argument("--top-netlist")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    output = pathlib.Path(arguments.output)
    output.mkdir(parents=True, exist_ok=True)

    bank = Netlist(arguments.bank_netlist, "acl_bank")
    chains = {}
    for index in range(bank.buses["scan_in"][0] + 1):
        chains[index] = bank.trace(f"scan_in[{index}]", f"scan_out[{index}]")
    level = "acl_bank"
    netlists = [(arguments.bank_netlist, "acl_bank")]
    if arguments.top_netlist:
        top = Netlist(arguments.top_netlist, "bodrog_acl")
        bank_chains = chains
        chains = {}
        for index in range(top.buses["scan_in"][0] + 1):
            chains[index] = top.trace(f"scan_in[{index}]", f"scan_out[{index}]", "acl_bank", bank_chains)
        level = "bodrog_acl"
        netlists.append((arguments.top_netlist, "bodrog_acl"))

    # Tap, fill and decap cells have no signal pins and no model, so the simulated copy leaves them out.
    for netlist, module in netlists:
        text = pathlib.Path(netlist).read_text()
        (output / f"{module}.v").write_text(PHYSICAL_ONLY.sub("", text))
    (output / "netlists.f").write_text("".join(f"{output / module}.v\n" for netlist, module in netlists))

    count = len(chains)
    lengths = ", ".join(str(chains[index][0]) for index in range(count))
    inverted = ", ".join(str(chains[index][1] % 2) for index in range(count))
    (output / "chains.svh").write_text(
        f"`define SCAN_LEVEL_{level.upper()}\n"
        f"localparam int CHAINS = {count};\n"
        f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n"
        f"localparam bit CHAIN_INVERTED [CHAINS] = '{{{inverted}}};\n")
    for index in range(count):
        length, inversions = chains[index]
        print(f"Chain {index:2d}: {length:4d} flops, {inversions:4d} inversions")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as problem:
        print(f"scan chains: {problem}", file=sys.stderr)
        sys.exit(1)
