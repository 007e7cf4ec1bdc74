"""Components and nets of a DEF file, with the cell functions needed to simulate a cone of logic."""
import collections
import random
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "L", "H", "CON", "SN"}
SEQUENTIAL = ("SDF", "DFF", "ICG", "DHL", "DLL", "fakeram", "acl_bank")
CELL_FUNCTION = re.compile(r"^(FA|HA|INV|BUF|CKINVDC|HB\dxp67|AND|OR|NAND|NOR|XOR|XNOR|MAJI|MAJ|AOI|OAI|AO|OA|TIELO|TIEHI)(\d*)")
LETTERS = "ABCDE"


def cell_function(cell):
    """Kind and input-group digits of a cell, as in AOI211 -> ("AOI", "211")."""
    found = CELL_FUNCTION.match(cell.split("_ASAP7")[0])
    if not found:
        raise ValueError(f"no function known for cell {cell}")
    return found.group(1), found.group(2)


def evaluate(kind, digits, pins):
    if kind in ("INV", "CKINVDC"):
        return 1 - pins["A"]
    if kind.startswith(("BUF", "HB")):
        return pins["A"]
    if kind in ("AND", "OR", "NAND", "NOR", "XOR", "XNOR"):
        values = [pins[letter] for letter in LETTERS[:int(digits)]]
        result = {"AND": int(all(values)), "OR": int(any(values)), "NAND": 1 - int(all(values)),
                  "NOR": 1 - int(any(values))}.get(kind)
        if kind == "XOR":
            result = values[0] ^ values[1]
        if kind == "XNOR":
            result = 1 - (values[0] ^ values[1])
        return result
    if kind in ("MAJ", "MAJI"):
        majority = int(pins["A"] + pins["B"] + pins["C"] >= 2)
        return majority if kind == "MAJ" else 1 - majority
    if kind in ("AO", "OA", "AOI", "OAI"):
        groups = []
        for index, digit in enumerate(digits):
            letter = LETTERS[index]
            if int(digit) == 1:
                groups.append([pins[letter] if letter in pins else pins[letter + "1"]])
            else:
                groups.append([pins[f"{letter}{number}"] for number in range(1, int(digit) + 1)])
        if kind.startswith("AO"):
            value = int(any(all(group) for group in groups))
        else:
            value = int(all(any(group) for group in groups))
        return 1 - value if kind.endswith("I") else value
    if kind == "TIELO":
        return 0
    if kind == "TIEHI":
        return 1
    raise ValueError(f"no function known for kind {kind}")


class Layout:
    def __init__(self, path):
        text = open(path).read()
        self.comps = {}
        start, end = text.index("\nCOMPONENTS"), text.index("END COMPONENTS")
        placed = re.compile(r"-\s+(\S+)\s+(\S+)\s*(?:\+\s*SOURCE\s+\w+\s*)?\+\s*(?:PLACED|FIXED)\s*\(\s*(\d+)\s+(\d+)")
        for match in placed.finditer(text[start:end]):
            self.comps[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))

        # Pins of each net, from the connection list ahead of the routing.
        start = text.index("\nNETS")
        end = text.index("END NETS", start)
        self.nets = {}
        self.pins = collections.defaultdict(dict)
        for match in re.finditer(r"\n\s*-\s+(\S+)(.*?);", text[start:end], re.S):
            net, body = match.group(1), match.group(2)
            body = body.split("+ ROUTED")[0].split("+ USE")[0]
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
            self.nets[net] = connections
            for inst, pin in connections:
                self.pins[inst][pin] = net

        self.drv = {}
        self.loads = collections.defaultdict(list)
        for net, connections in self.nets.items():
            for inst, pin in connections:
                if inst == "PIN":
                    continue
                if pin in OUTPUT_PINS:
                    self.drv[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))

    def cell(self, inst):
        return self.comps.get(inst, ("?",))[0]

    def is_seq(self, inst):
        return self.cell(inst).startswith(SEQUENTIAL)

    def cone(self, net):
        """Nets of the combinational cone that ends on net, back to registers and ports."""
        seen = set()
        stack = [net]
        while stack:
            name = stack.pop()
            if name in seen:
                continue
            seen.add(name)
            if name not in self.drv or self.is_seq(self.drv[name][0]):
                continue
            inst, _ = self.drv[name]
            stack += [other for pin, other in self.pins[inst].items() if pin not in OUTPUT_PINS]
        return seen

    def sim(self, nets, leaves):
        """Values of nets with the given leaf values; other registers and ports take random values."""
        values = dict(leaves)
        sys.setrecursionlimit(100000)

        def value(net):
            if net in values:
                return values[net]
            if net not in self.drv or self.is_seq(self.drv[net][0]):
                values[net] = random.getrandbits(1)
                return values[net]
            inst, output = self.drv[net]
            kind, digits = cell_function(self.cell(inst))
            inputs = {pin: value(other) for pin, other in self.pins[inst].items() if pin not in OUTPUT_PINS}
            if kind == "FA":
                carry = int(inputs["A"] + inputs["B"] + inputs["CI"] >= 2)
                values[net] = 1 - carry if output == "CON" else 1 - (inputs["A"] ^ inputs["B"] ^ inputs["CI"])
            elif kind == "HA":
                values[net] = 1 - (inputs["A"] & inputs["B"]) if output == "CON" else 1 - (inputs["A"] ^ inputs["B"])
            else:
                values[net] = evaluate(kind, digits, inputs)
            return values[net]

        return {net: value(net) for net in nets}, values
