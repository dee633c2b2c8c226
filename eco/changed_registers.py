#!/usr/bin/env python3
"""Registers whose next state the RTL change touches.

Both RTL versions are elaborated to generic gates without optimization (see
eco/rtl_gates.ys), which keeps unchanged logic unchanged. Every bit gets a
structural signature back to register outputs, ports and instance pins, and a
register, instance pin or output port whose inputs' signatures differ is
listed, with the registers that only one version has.
"""

import argparse
import hashlib
import json
import re
import sys

FLOPS = re.compile(r"^\$_(S?DFFE?|DFFSRE?|ALDFFE?|DLATCH)_")


class Design:
    def __init__(self, path, top):
        data = json.load(open(path))
        module = data["modules"][top]
        self.blackboxes = {name: body.get("port_directions", {})
                           for name, body in data["modules"].items()
                           if body.get("attributes", {}).get("blackbox")}
        self.cells = module["cells"]
        self.names = {}
        self.aliases = {}
        for name, net in sorted(module["netnames"].items(), key=lambda item: (item[1].get("hide_name", 0), item[0])):
            bits = net["bits"]
            for index, bit in enumerate(bits):
                if not isinstance(bit, int):
                    continue
                label = name if len(bits) == 1 else f"{name}[{index + net.get('offset', 0)}]"
                self.names.setdefault(bit, label)
                if not net.get("hide_name", 0):
                    self.aliases.setdefault(bit, []).append(label)
        self.driver = {}
        for name, port in module["ports"].items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self.driver[bit] = ("port", name if len(port["bits"]) == 1 else f"{name}[{index}]")
        self.outputs = {}
        for name, port in module["ports"].items():
            if port["direction"] == "output":
                for index, bit in enumerate(port["bits"]):
                    self.outputs[name if len(port["bits"]) == 1 else f"{name}[{index}]"] = bit
        for cell_name, cell in self.cells.items():
            directions = cell.get("port_directions") or self.blackboxes.get(cell["type"], {})
            for pin, bits in cell["connections"].items():
                if directions.get(pin) == "output":
                    for index, bit in enumerate(bits):
                        self.driver[bit] = (cell_name, pin if len(bits) == 1 else f"{pin}[{index}]")
        self.cache = {}

    def is_boundary(self, cell_name):
        kind = self.cells[cell_name]["type"]
        return bool(FLOPS.match(kind)) or not kind.startswith("$")

    def boundary_name(self, cell_name):
        """A register by its deepest name, the one it is declared under."""
        cell = self.cells[cell_name]
        if FLOPS.match(cell["type"]):
            bit = cell["connections"]["Q"][0]
            names = self.aliases.get(bit) or [self.names.get(bit, cell_name)]
            return sorted(names, key=lambda name: (-name.count("."), name))[0]
        return cell_name

    def all_names(self, cell_name):
        """Every visible name of a register's output, for matching the netlist's names."""
        cell = self.cells[cell_name]
        if FLOPS.match(cell["type"]):
            names = self.aliases.get(cell["connections"]["Q"][0], [cell_name])
        return sorted(names, key=lambda name: (-name.count("."), name))
        return [cell_name]

    def signature(self, bit):
        if isinstance(bit, str):
            return f"const:{bit}"
        cache = self.cache
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in cache:
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None:
                cache[current] = f"undriven:{self.names.get(current, current)}"
            elif driver[0] == "port":
                cache[current] = f"port:{driver[1]}"
            elif self.is_boundary(driver[0]):
                cache[current] = f"reg:{self.boundary_name(driver[0])}:{driver[1]}"
            else:
                cell = self.cells[driver[0]]
                inputs = [(pin, bits[0]) for pin, bits in sorted(cell["connections"].items())
                          if cell["port_directions"][pin] == "input"]
                missing = [b for _, b in inputs if not isinstance(b, str) and b not in cache]
                if missing:
                    stack.extend(missing)
                    continue
                text = cell["type"] + "(" + ",".join(
                    f"{pin}={self.signature(b) if isinstance(b, str) else cache[b]}" for pin, b in inputs) + ")"
                cache[current] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return cache[bit]

    def sinks(self):
        result = {}
        for cell_name, cell in self.cells.items():
            if not self.is_boundary(cell_name):
                continue
            directions = cell.get("port_directions") or self.blackboxes.get(cell["type"], {})
            name = self.boundary_name(cell_name)
            for pin, bits in cell["connections"].items():
                if directions.get(pin) == "input":
                    signature = ",".join(self.signature(b) for b in bits)
                    result[(name, pin)] = signature
        for name, bit in self.outputs.items():
            result[(f"port:{name}", "port")] = self.signature(bit)
        return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--top", default="pimd")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    old_design = Design(args.old, args.top)
    new_design = Design(args.new, args.top)
    old = old_design.sinks()
    new = new_design.sinks()
    old_names = {name for name, _ in old}
    new_names = {name for name, _ in new}
    changed = sorted({key[0] for key, signature in new.items() if key in old and old[key] != signature})
    added = sorted(new_names - old_names)
    removed = sorted(old_names - new_names)

    def aliases(design, wanted):
        result = {}
        for cell_name in design.cells:
            if design.is_boundary(cell_name) and design.boundary_name(cell_name) in wanted:
                result[design.boundary_name(cell_name)] = design.all_names(cell_name)
        return result

    new_aliases = aliases(new_design, set(changed) | set(added))
    old_aliases = aliases(old_design, set(removed))
    with open(args.output, "w") as handle:
        handle.write(f"# Generated by eco/changed_registers.py from {args.old} and {args.new}\n")
        for kind, names, table in (("changed", changed, new_aliases), ("added", added, new_aliases),
                                   ("removed", removed, old_aliases)):
            for name in names:
                handle.write(f"{kind} {' '.join(table.get(name, [name]))}\n")
    print(f"{len(changed)} changed, {len(added)} added, {len(removed)} removed")


if __name__ == "__main__":
    sys.exit(main())
