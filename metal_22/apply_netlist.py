#!/usr/bin/env python3
"""Apply the planned gate change to a netlist: apply_netlist.py NETLIST CHANGE OUT"""

import re
import sys


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else "\\" + name + " "


def main(netlist_path, change_path, out_path):
    text = open(netlist_path).read()
    changes = {}
    nets = set()
    for line in open(change_path):
        if line.startswith("#") or line.startswith("cell\t"):
            continue
        cell, pin, net = line.rstrip("\n").split("\t")
        changes.setdefault(cell, {})[pin] = net
        nets.add(net)

    # Each changed instance is written again with its new connections.
    done = set()

    def rewrite(match):
        master, name, body = match.group(1), match.group(2), match.group(3)
        key = name[1:].strip() if name.startswith("\\") else name
        if key not in changes:
            return match.group(0)
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)", body))
        pins = {pin: net.strip() for pin, net in pins.items() if net}
        for pin, net in changes[key].items():
            pins[pin] = escaped(net).strip()
        done.add(key)
        connections = ",\n    ".join(f".{pin}({net if not net.startswith(chr(92)) else net + ' '})"
                                     for pin, net in sorted(pins.items()))
        return f" {master} {name} ({connections});"

    text = re.sub(r"^ (\w+) (\\\S+ |\w+) \((.*?)\);", rewrite, text, flags=re.M | re.S)
    missing = set(changes) - done
    if missing:
        sys.exit(f"cells not found in the netlist: {' '.join(sorted(missing))}")

    declared = set(re.findall(r"^\s*wire\s+(?:\[[^]]*\]\s*)?(\\\S+|\w+)\s*;", text, flags=re.M))
    declared = {name.lstrip("\\") for name in declared}
    new = sorted(net for net in nets if net not in declared and net.startswith("metal22_"))
    anchor = text.index("\n", text.index(");", text.index("module"))) + 1
    text = text[:anchor] + "".join(f" wire {net};\n" for net in new) + text[anchor:]
    open(out_path, "w").write(text)
    print(f"NETLIST: {len(done)} cells rewired, {len(new)} nets added")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    main(*sys.argv[1:])
