"""Random-vector simulation of a flat gate netlist, one bit-parallel word per net."""

import random
import re

LIBERTY_CELL = re.compile(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)')
LIBERTY_PIN = re.compile(r'^\s*pin\s*\(\s*"?([\w$]+)"?\s*\)')
LIBERTY_DIRECTION = re.compile(r'^\s*direction\s*:\s*"?(\w+)"?')
LIBERTY_FUNCTION = re.compile(r'^\s*function\s*:\s*"([^"]*)"')
LIBERTY_SEQUENTIAL = re.compile(r'^\s*(ff|latch|statetable)\s*\(')


def read_liberty(path):
    cells = {}
    cell = pin = None
    for line in open(path):
        match = LIBERTY_CELL.match(line)
        if match:
            cell = cells.setdefault(match.group(1), {"inputs": [], "outputs": {}, "sequential": False})
            pin = None
            continue
        if cell is None:
            continue
        if LIBERTY_SEQUENTIAL.match(line):
            cell["sequential"] = True
            continue
        match = LIBERTY_PIN.match(line)
        if match:
            pin = match.group(1)
            continue
        match = LIBERTY_DIRECTION.match(line)
        if match and pin:
            if match.group(1) == "input":
                cell["inputs"].append(pin)
            elif match.group(1) == "output":
                cell["outputs"].setdefault(pin, None)
            continue
        match = LIBERTY_FUNCTION.match(line)
        if match and pin:
            cell["outputs"][pin] = match.group(1)
    return cells


def compile_function(text):
    """Liberty function to a Python expression over pin names and MASK."""
    tokens = re.findall(r"[A-Za-z_][\w]*|[()!*+^]|[01]", text.replace(" ", "*"))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expression():
        terms = [xor_term()]
        while peek() == "+":
            take()
            terms.append(xor_term())
        return "(" + "|".join(terms) + ")"

    def xor_term():
        terms = [and_term()]
        while peek() == "^":
            take()
            terms.append(and_term())
        return "(" + "^".join(terms) + ")"

    def and_term():
        terms = [factor()]
        while peek() == "*":
            take()
            terms.append(factor())
        return "(" + "&".join(terms) + ")"

    def factor():
        token = take()
        if token == "!":
            return "(MASK^" + factor() + ")"
        if token == "(":
            inner = expression()
            assert take() == ")"
            return inner
        if token == "0":
            return "0"
        if token == "1":
            return "MASK"
        return "v_" + token

    result = expression()
    assert position == len(tokens), text
    return result


INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*;\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Instances as (name, master, {pin: net}), and assigns as (left, right)."""
    text = open(path).read()
    body = text[text.index(");", text.index("module")) + 2:]
    instances, assigns = [], []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("wire", "input", "output", "endmodule", "inout")):
            continue
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=")
            assigns.append((clean(left), clean(right)))
            continue
        match = INSTANCE.match(statement + ";")
        if not match:
            continue
        pins = {pin: clean(net) for pin, net in CONNECTION.findall(match.group(3)) if net}
        instances.append((clean(match.group(2)), match.group(1), pins))
    return instances, assigns


class Simulation:
    """Every sequential output, macro output and input port gets a random word;
    combinational cells are evaluated in order."""

    def __init__(self, liberty, instances, assigns, bits=4096, seed=1):
        self.mask = (1 << bits) - 1
        self.rng = random.Random(seed)
        self.value = {"1'b0": 0, "1'b1": self.mask}
        self.driver = {}
        compiled = {}
        pending = []
        for name, master, pins in instances:
            cell = liberty.get(master)
            if cell is None or cell["sequential"]:
                for pin, net in pins.items():
                    if cell is None or pin in cell["outputs"]:
                        if cell is None and pin.startswith(("A_DIN", "A_ADDR", "A_CLK", "A_MEN", "A_WEN", "A_REN",
                                                            "A_BM", "A_DLY", "A_BIST")):
                            continue
                        self.driver.setdefault(net, (name, pin))
                        self.value.setdefault(net, self.rng.getrandbits(bits))
                continue
            for pin, function in cell["outputs"].items():
                if pin in pins and function:
                    key = (master, pin)
                    if key not in compiled:
                        compiled[key] = eval("lambda MASK, " + ", ".join("v_" + p for p in cell["inputs"])
                                             + ": " + compile_function(function))
                    pending.append((name, master, pin, pins, compiled[key], cell["inputs"]))
                    self.driver[pins[pin]] = (name, pin)
        for left, right in assigns:
            pending.append(("assign", "assign", left, {"A": right, left: left}, lambda MASK, v_A: v_A, ["A"]))
            self.driver[left] = ("assign", right)
        self.pending = pending

    def input(self, net):
        return self.value.setdefault(net, self.rng.getrandbits(self.mask.bit_length()))

    def run(self):
        remaining = self.pending
        while remaining:
            later = []
            for entry in remaining:
                name, master, pin, pins, function, inputs = entry
                nets = [pins.get(p) for p in inputs]
                if any(net is not None and net not in self.value and net in self.driver for net in nets):
                    later.append(entry)
                    continue
                words = [self.input(net) if net is not None else 0 for net in nets]
                self.value[pins[pin]] = function(self.mask, *words)
            if len(later) == len(remaining):
                raise RuntimeError(f"{len(later)} cells in a loop or without drivers, first {later[0][0]}")
            remaining = later
