#!/usr/bin/env python3
"""Functional patch for the ECO: the changed registers' fan-in cones, from the new netlist.

eco/changed_registers.py lists the registers whose next state the RTL change
touches. For each of them, and for each register that only the new RTL has,
the new netlist's fan-in cone is copied back to the first nets that the 1.0
database already has: register outputs, macro and clock gate pins, ports, the
next states of unchanged registers, and gates of the old netlist with the same
structure. Buffers are left out, because the layout builds its own. The leaves
are named as the database names them, by the old netlist's instance and pin.

The patch is written as Tcl lists for eco/eco.tcl.
"""

import argparse
import hashlib
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^sg13g2_(s?dfrbp|dllrq|dlhq|dfrbpq|sdfrbpq|slgcp|lgcp)")
BUFFER = re.compile(r"^sg13g2_buf_\d+$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
TIE = {"sg13g2_tiehi": "1", "sg13g2_tielo": "0"}


def liberty_directions(paths):
    """Pin directions of every cell in the Liberty files."""
    directions = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    directions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(2)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
    return directions


class Netlist:
    """A flat structural netlist as synthesis writes it."""

    def __init__(self, path, directions):
        self.cells = {}        # instance -> master
        self.pins = {}         # instance -> {pin: net}
        self.driver = {}       # net -> (instance, pin) or ("port", name)
        self.loads = defaultdict(list)
        self.inputs = set()
        self.outputs = set()
        text = open(path).read()
        module = re.search(r"\bmodule\b(.*?)\bendmodule\b", text, re.S).group(1)
        statements = module.split(";")
        for statement in statements:
            statement = statement.strip()
            match = re.match(r"(input|output)\s+(\[(\d+):(\d+)\]\s+)?(.+)$", statement, re.S)
            if match:
                names = [name.strip() for name in match.group(5).split(",")]
                for name in names:
                    if match.group(2):
                        high, low = int(match.group(3)), int(match.group(4))
                        bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                    else:
                        bits = [name]
                    (self.inputs if match.group(1) == "input" else self.outputs).update(bits)
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not match or match.group(1) in ("wire", "module", "assign"):
                if statement.startswith("assign"):
                    raise SystemExit(f"{path}: assign statements are not handled: {statement[:80]}")
                continue
            master, instance, body = match.groups()
            instance = instance.lstrip("\\")
            self.cells[instance] = master
            connections = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body):
                expression = expression.strip()
                if expression.startswith("{"):
                    bits = [bit.strip().lstrip("\\") for bit in expression.strip("{} ").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        connections[f"{pin}[{index}]"] = bit
                elif expression:
                    connections[pin] = expression.lstrip("\\").strip()
            self.pins[instance] = connections
            pin_directions = directions.get(master)
            if pin_directions is None:
                raise SystemExit(f"{path}: no Liberty for {master}")
            for pin, net in connections.items():
                direction = pin_directions.get(pin, pin_directions.get(re.sub(r"\[\d+\]$", "", pin)))
                if direction is None:
                    raise SystemExit(f"{path}: no direction for {master}/{pin}")
                if direction == "output":
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))
        for name in self.inputs:
            self.driver[name] = ("port", name)
        self.directions = directions
        self.signature_cache = {}

    def register_name(self, instance):
        return re.sub(r"\$_\w+_$", "", instance)

    def is_boundary(self, instance):
        master = self.cells[instance]
        return bool(SEQUENTIAL.match(master)) or not master.startswith("sg13g2_")


    def signature(self, net):
        """Structural signature: cell functions back to the leaves, buffers taken
        as wires and inverter pairs cancelled. Nets with equal signatures are
        equal functions."""
        cache = self.signature_cache
        stack = [net]
        while stack:
            current = stack[-1]
            if current in cache:
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None:
                cache[current] = f"undriven:{current}"
                stack.pop()
                continue
            instance, pin = driver
            if instance == "port":
                cache[current] = f"port:{pin}"
                stack.pop()
                continue
            master = self.cells[instance]
            if master in TIE:
                cache[current] = f"const:{TIE[master]}"
                stack.pop()
                continue
            if self.is_boundary(instance):
                cache[current] = f"reg:{self.register_name(instance)}:{pin}"
                stack.pop()
                continue
            inputs = [(p, n) for p, n in sorted(self.pins[instance].items())
                      if self.directions[master].get(p) != "output"]
            missing = [n for _, n in inputs if n not in cache]
            if missing:
                stack.extend(missing)
                continue
            if BUFFER.match(master):
                cache[current] = cache[inputs[0][1]]
            elif INVERTER.match(master):
                inner = cache[inputs[0][1]]
                cache[current] = inner[4:] if inner.startswith("not:") else f"not:{inner}"
            else:
                function = re.sub(r"_\d+$", "", master)
                text = f"{function}:{pin}(" + ",".join(f"{p}={cache[n]}" for p, n in inputs) + ")"
                cache[current] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return cache[net]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("old", help="netlist of the 1.0 database's synthesis")
    parser.add_argument("new", help="netlist of the changed RTL")
    parser.add_argument("changed", help="list from eco/changed_registers.py")
    parser.add_argument("--def", dest="def_file", required=True,
                        help="DEF of the 1.0 database, whose instances the patch may read")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--patch", required=True, help="Tcl patch for the layout script")
    parser.add_argument("--report", required=True, help="readable summary")
    args = parser.parse_args()

    directions = liberty_directions(args.liberty)
    old = Netlist(args.old, directions)
    new = Netlist(args.new, directions)
    old_registers = {old.register_name(i): i for i in old.cells if old.is_boundary(i)}
    new_registers = {new.register_name(i): i for i in new.cells if new.is_boundary(i)}

    # Registers of the change, by any of their RTL names
    roots = []
    absent = []
    ports = []
    for line in open(args.changed):
        if line.startswith("#") or not line.strip():
            continue
        kind, *names = line.split()
        if names[0].startswith("port:"):
            ports.append(names[0][5:])
            continue
        if kind == "removed":
            raise SystemExit(f"register {names[0]} is removed, which this script does not handle")
        found = [name for name in names if name in new_registers]
        if not found:
            if any(name in old_registers for name in names):
                raise SystemExit(f"no register of the new netlist is named {' or '.join(names)}")
            absent.append(names[0])
            continue
        name = found[0]
        if kind == "changed" and name not in old_registers:
            raise SystemExit(f"changed register {name} is not in the old netlist")
        if kind == "added" and name in old_registers:
            raise SystemExit(f"added register {name} is already in the old netlist")
        roots.append((kind, name))

    reused = set()     # old driver pins that new logic reads
    new_cells = {}     # new instance -> eco name
    connections = []   # (eco cell, pin, reference)

    def source(netlist, net):
        """The net's driver, through buffers."""
        while True:
            driver = netlist.driver.get(net)
            if driver is None:
                raise SystemExit(f"net {net} has no driver")
            if driver[0] != "port" and BUFFER.match(netlist.cells[driver[0]]):
                net = netlist.pins[driver[0]]["A"]
                continue
            return driver

    # Instances of the database
    # The layout flow removed or replaced some of the netlist's gates, whose
    # outputs the patch can't read.
    placed = set()
    with open(args.def_file) as handle:
        for line in handle:
            match = re.match(r"\s+- (\S+) (sg13g2_|RM_)", line)
            if match:
                placed.add(match.group(1).replace("\\", ""))

    # Old nets by signature, named by their driver after buffers
    old_nets = {}
    for net, driver in old.driver.items():
        if driver[0] == "port" or BUFFER.match(old.cells[driver[0]]) or driver[0] not in placed:
            continue
        signature = old.signature(net)
        if not signature.startswith("const:"):
            old_nets.setdefault(signature, driver)

    # Next states of the registers that the change leaves alone
    # Their D nets are equal in both netlists, so the patch may read them. A
    # register that stores its inverse (set on reset) is left out, since the
    # two syntheses need not agree on its polarity.
    changed_names = {name for kind, name in roots}
    next_states = {}
    for name, instance in new_registers.items():
        if name in changed_names or name not in old_registers or not SEQUENTIAL.match(new.cells[instance]):
            continue
        if "PN1" in instance or "PN1" in old_registers[name] or "D" not in new.pins[instance]:
            continue
        net = new.pins[instance]["D"]
        while True:
            driver = new.driver.get(net)
            if driver and driver[0] != "port" and BUFFER.match(new.cells[driver[0]]):
                net = new.pins[driver[0]]["A"]
                continue
            break
        next_states.setdefault(net, old_registers[name])

    def realize(net):
        instance, pin = source(new, net)
        bare = net
        while True:
            driver = new.driver.get(bare)
            if driver and driver[0] != "port" and BUFFER.match(new.cells[driver[0]]):
                bare = new.pins[driver[0]]["A"]
                continue
            break
        if bare in next_states and instance != "port" and not new.is_boundary(instance):
            reused.add((next_states[bare], "D"))
            return ("next", next_states[bare], "D")
        if instance != "port" and not new.is_boundary(instance):
            match = old_nets.get(new.signature(net))
            if match:
                reused.add(match)
                return ("pin", match[0], match[1])
        if instance == "port":
            return ("port", pin)
        if new.is_boundary(instance):
            name = new.register_name(instance)
            if name in old_registers:
                return ("pin", old_registers[name], pin)
        add_cell(instance)
        return ("new", new_cells[instance], pin)

    def add_cell(instance):
        if instance in new_cells:
            return
        master = new.cells[instance]
        new_cells[instance] = instance if new.is_boundary(instance) else f"eco_{len(new_cells)}"
        for pin, net in sorted(new.pins[instance].items()):
            if directions[master].get(pin) != "output":
                connections.append((new_cells[instance], pin, realize(net)))

    # The clock and reset of a changed register must be as they were.
    rewires = []
    for kind, name in roots:
        instance = new_registers[name]
        if kind == "added":
            add_cell(instance)
            continue
        old_instance = old_registers[name]
        for pin in sorted(new.pins[instance]):
            if directions[new.cells[instance]].get(pin) == "output" or pin == "D":
                continue
            was = source(old, old.pins[old_instance][pin])
            now = source(new, new.pins[instance][pin])
            if (old.register_name(was[0]) if was[0] != "port" else was) != \
                    (new.register_name(now[0]) if now[0] != "port" else now):
                raise SystemExit(f"{name} {pin} comes from {now} in place of {was}")
        rewires.append((old_instance, "D", realize(new.pins[instance]["D"])))

    # Output ports whose driver changed
    for name in ports:
        if name not in new.outputs:
            raise SystemExit(f"port {name} is not an output of the new netlist")
        rewires.append(("port", name, realize(name)))

    # Old gates that the change leaves without a load, as a forecast of what
    # the layout script removes (the layout's own buffers in those cones come
    # on top)
    freed = {(instance, pin) for instance, pin, _ in rewires if instance != "port"}
    cone = set()
    stack = [old.pins[instance][pin] for instance, pin in freed]
    while stack:
        net = stack.pop()
        driver = old.driver.get(net)
        if not driver or driver[0] == "port" or old.is_boundary(driver[0]) or driver[0] in cone:
            continue
        cone.add(driver[0])
        stack.extend(n for p, n in old.pins[driver[0]].items() if directions[old.cells[driver[0]]].get(p) != "output")
    cone -= {instance for instance, _ in reused}
    changed_set = True
    while changed_set:
        changed_set = False
        for instance in list(cone):
            outputs = [n for p, n in old.pins[instance].items() if directions[old.cells[instance]].get(p) == "output"]
            loads = [load for n in outputs for load in old.loads[n]] + [None for n in outputs if n in old.outputs]
            if any(load is None or (load[0] not in cone and load not in freed) for load in loads):
                cone.discard(instance)
                changed_set = True
    forecast_removed = len(cone)

    def tcl(reference):
        return "{" + " ".join(reference) + "}"

    with open(args.patch, "w") as handle:
        handle.write("# Generated by eco/cones.py from\n")
        handle.write(f"#   {args.old}\n#   {args.new}\n#   {args.changed}\n")
        handle.write("set eco_cells {\n")
        for instance, name in new_cells.items():
            handle.write(f"    {{{name} {new.cells[instance]}}}\n")
        handle.write("}\nset eco_connections {\n")
        for name, pin, reference in connections:
            handle.write(f"    {{{name} {pin} {tcl(reference)}}}\n")
        handle.write("}\nset eco_rewires {\n")
        for instance, pin, reference in rewires:
            handle.write(f"    {{{instance} {pin} {tcl(reference)}}}\n")
        handle.write("}\n")

    counts = defaultdict(int)
    for instance in new_cells:
        counts[new.cells[instance]] += 1
    with open(args.report, "w") as handle:
        handle.write(f"changed registers: {sum(1 for kind, _ in roots if kind == 'changed')}\n")
        handle.write(f"added registers: {sum(1 for kind, _ in roots if kind == 'added')}\n")
        for kind, name in roots:
            if kind == "added":
                handle.write(f"  {name}\n")
        handle.write(f"registers that synthesis removed from both netlists: {len(absent)}\n")
        for name in absent:
            handle.write(f"  {name}\n")
        handle.write(f"cells to add: {len(new_cells)}\n")
        for master, count in sorted(counts.items()):
            handle.write(f"  {master}: {count}\n")
        handle.write(f"register inputs rewired: {sum(1 for r in rewires if r[0] != 'port')}\n")
        handle.write(f"output ports rewired: {len(ports)}\n")
        handle.write(f"1.0 gate outputs read by new logic: {len(reused)}\n")
        handle.write(f"1.0 netlist gates left without a load: {forecast_removed}\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    sys.exit(main())
