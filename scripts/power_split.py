#!/usr/bin/env python3
"""Power of a routed pimd by unit and class of cell, and by register bank."""

import argparse
import collections
import json
import math
import re
import sys
from pathlib import Path

CLASSES = ["flops", "clock_tree", "clock_gates", "logic", "sram", "other"]
STRAY_LIMIT_W = 1e-9
TOLERANCE = 0.005


def fail(message):
    sys.exit(f"POWER SPLIT FAIL: {message}")


# Liberty

def read_liberty(paths):
    """{cell: {"pins": {pin: direction}, "sequential", "gate", "function": {pin: text}}}"""
    cells = {}
    pattern = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*("[^"]*"|[^;{}]*);')
    for path in paths:
        text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S).replace("\\\n", " ")
        stack = []
        cell = pin = None
        for match in pattern.finditer(text):
            group, argument, close, key, value = match.groups()
            if group:
                argument = argument.strip().strip('"')
                stack.append(group)
                if group == "cell" and len(stack) == 2:
                    cell = cells.setdefault(argument, {"pins": {}, "sequential": False, "gate": False, "function": {}})
                elif group in ("pin", "bus") and len(stack) == 3 and cell is not None:
                    pin = argument
                elif group in ("ff", "latch", "statetable") and cell is not None:
                    cell["sequential"] = True
            elif close:
                if stack:
                    ended = stack.pop()
                    if ended == "cell":
                        cell = None
                    elif ended in ("pin", "bus") and len(stack) == 2:
                        pin = None
            elif cell is not None:
                value = value.strip().strip('"')
                if key == "clock_gating_integrated_cell":
                    cell["gate"] = True
                elif pin is not None and len(stack) == 3 and key == "direction":
                    cell["pins"][pin] = value
                elif pin is not None and len(stack) == 3 and key == "function":
                    cell["function"][pin] = value.replace(" ", "")
    if not cells:
        fail(f"no cell in {' '.join(paths)}")
    return cells


def is_buffer_or_inverter(cell):
    if cell is None:
        return False
    inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
    outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
    if len(inputs) != 1 or len(outputs) != 1 or cell["sequential"]:
        return False
    return cell["function"].get(outputs[0], "") in (inputs[0], f"!{inputs[0]}", f"(!{inputs[0]})")


# Netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d*'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[().,;{}\[\]:=]")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def read_netlist(path):
    """(instances {name: (cell, {pin: [nets]})}, input ports, output ports)"""
    text = re.sub(r"//[^\n]*", "", Path(path).read_text())
    tokens = [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(text)]
    instances, inputs, outputs = {}, set(), set()
    index = 0
    count = len(tokens)
    while index < count:
        token = tokens[index]
        if token in ("input", "output"):
            end = tokens.index(";", index)
            body = tokens[index + 1:end]
            width = None
            if body and body[0] == "[":
                width = (int(body[1]), int(body[3]))
                body = body[5:]
            for name in (token for token in body if token != ","):
                bits = [name] if width is None else [f"{name}[{bit}]" for bit in range(min(width), max(width) + 1)]
                (inputs if token == "input" else outputs).update(bits)
            index = end + 1
        elif token == "endmodule":
            index += 1
        elif token in KEYWORDS:
            index = tokens.index(";", index) + 1
        elif re.fullmatch(r"[A-Za-z_]\w*", token) and index + 2 < count and tokens[index + 2] == "(":
            cell, name = token, tokens[index + 1]
            pins = {}
            index += 3
            while tokens[index] != ")":
                if tokens[index] == ",":
                    index += 1
                    continue
                if tokens[index] != ".":
                    fail(f"{path}: instance {name}: cannot read its connections near '{tokens[index]}'")
                pin = tokens[index + 1]
                index += 3
                nets = []
                depth = 0
                while depth or tokens[index] != ")":
                    token = tokens[index]
                    if token == "{":
                        depth += 1
                    elif token == "}":
                        depth -= 1
                    elif token != ",":
                        nets.append(token)
                    index += 1
                pins[pin] = nets
                index += 1
            if tokens[index + 1] != ";":
                fail(f"{path}: instance {name} does not end with ';'")
            instances[name] = (cell, pins)
            index += 2
        else:
            index += 1
    if not instances:
        fail(f"no instance in {path}")
    return instances, inputs, outputs


def is_constant(net):
    return bool(re.fullmatch(r"\d*'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+", net))


# Sign-off outputs

def read_instances(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            fail(f"{path}: header is not instance, cell, ..., total_w")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(header):
                    raise ValueError(f"{len(fields)} fields")
                watts = [float(field) for field in fields[2:]]
                if not all(math.isfinite(value) for value in watts):
                    raise ValueError("not a finite number")
            except ValueError as error:
                fail(f"{path} line {number} does not parse ({error}): {line.strip()[:120]}")
            if fields[0] in rows:
                fail(f"{path} line {number}: instance {fields[0]} is listed twice")
            rows[fields[0]] = (fields[1], watts[-1])
    if not rows:
        fail(f"{path} lists no instance")
    return rows


def reported_total(path):
    try:
        figure = json.loads(Path(path).read_text())["figures"]["power_mw"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"no power_mw figure in {path} ({error})")
    if not isinstance(figure, (int, float)) or figure <= 0:
        fail(f"{path}: power_mw is {figure!r}")
    return float(figure)


def read_activity(path):
    """{pin: toggles per second} from the activity that the power run was given"""
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    rates = {}
    for line in Path(path).read_text().splitlines():
        if match := pattern.match(line):
            rates[re.sub(r"\\(.)", r"\1", match[1])] = float(match[2])
    if not rates:
        fail(f"{path} holds no pin activity")
    return rates


# Names

def hierarchy(name):
    """Levels of hierarchy in an instance name, the leaf left out"""
    parts = re.split(r"\.(?![^\[]*\])", name)
    return parts[:-1]


def unit_by_name(name):
    levels = hierarchy(name)
    return ".".join(levels[:2]) if levels else None


def bank_of(name):
    leaf = name.split("$", 1)[0]
    return re.sub(r"(\[\d+\])+$", "", leaf)


# Classes and units

def classify(rows, instances, inputs, liberty, clock_ports):
    drivers, sinks = {}, collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        directions = liberty.get(cell, {}).get("pins", {})
        for pin, nets in pins.items():
            for net in nets:
                if is_constant(net):
                    continue
                if directions.get(pin) == "output":
                    drivers[net] = name
                else:
                    sinks[net].append(name)

    kind = {}
    for name, (cell, _) in rows.items():
        view = liberty.get(cell)
        if cell.startswith("RM_IHPSG13_"):
            kind[name] = "sram"
        elif view and view["gate"]:
            kind[name] = "clock_gates"
        elif view and view["sequential"]:
            kind[name] = "flops"
        elif name not in instances:
            kind[name] = "other"
        else:
            kind[name] = "logic"

    # Spare cells whose outputs are left open do nothing
    for name, (cell, pins) in instances.items():
        if name.startswith("spare_"):
            directions = liberty.get(cell, {}).get("pins", {})
            if not any(nets for pin, nets in pins.items() if directions.get(pin) == "output"):
                kind[name] = "other"

    # Clock trees, from the clock ports and every clock gate's output
    root_of = {}
    for port in clock_ports:
        if port not in inputs:
            fail(f"clock port {port} is not an input of the netlist")
    frontier = [(net, net) for net in clock_ports]
    for name, (cell, pins) in instances.items():
        if kind.get(name) == "clock_gates":
            frontier += [(net, name) for pin, nets in pins.items()
                         if liberty[cell]["pins"].get(pin) == "output" for net in nets]
    while frontier:
        net, root = frontier.pop()
        for sink in sinks.get(net, []):
            cell, pins = instances[sink]
            if sink in root_of or kind[sink] != "logic" or not is_buffer_or_inverter(liberty.get(cell)):
                continue
            kind[sink] = "clock_tree"
            root_of[sink] = root
            frontier += [(out, root) for pin, nets in pins.items()
                         if liberty[cell]["pins"].get(pin) == "output" for out in nets]

    # Units by name, then by the registers and macros that a cell feeds, then by its drivers
    unit, how = {}, {}
    for name in rows:
        if kind[name] == "other":
            unit[name] = "(spares)" if name.startswith("spare_") else "(physical)"
            how[name] = "name"
        elif named := unit_by_name(name):
            unit[name], how[name] = named, "name"
        elif kind[name] == "clock_tree":
            unit[name], how[name] = "(clock tree)", "name"

    level = [name for name in unit if name in instances and kind[name] not in ("other", "clock_tree")]
    while level:
        votes = collections.defaultdict(collections.Counter)
        for name in level:
            cell, pins = instances[name]
            directions = liberty.get(cell, {}).get("pins", {})
            for pin, nets in pins.items():
                if directions.get(pin) == "output":
                    continue
                for net in nets:
                    driver = drivers.get(net)
                    if driver and driver not in unit and kind[driver] not in ("clock_tree", "other"):
                        votes[driver][unit[name]] += 1
        for driver, counter in votes.items():
            unit[driver] = min(counter, key=lambda item: (-counter[item], item))
            how[driver] = "fanout"
        level = list(votes)

    changed = True
    while changed:
        changed = False
        for name, (cell, pins) in instances.items():
            if name in unit:
                continue
            directions = liberty.get(cell, {}).get("pins", {})
            counter = collections.Counter(unit[drivers[net]] for pin, nets in pins.items()
                                          if directions.get(pin) != "output" for net in nets
                                          if drivers.get(net) in unit and kind[drivers[net]] != "clock_tree")
            if counter:
                unit[name] = min(counter, key=lambda item: (-counter[item], item))
                how[name] = "fanin"
                changed = True
    for name in rows:
        if name not in unit:
            unit[name], how[name] = "(unassigned)", "none"
    return kind, unit, how, root_of


# Tables

def rst_table(header, rows, text_columns=1):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    line = lambda row: "  ".join(str(value).ljust(width) if column < text_columns else str(value).rjust(width)
                                 for column, (value, width) in enumerate(zip(row, widths))).rstrip()
    return "\n".join([rule, line(header), rule, *(line(row) for row in rows[:-1]), rule, line(rows[-1]), rule])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="instances.tsv of a power run")
    parser.add_argument("--netlist", required=True, help="routed Verilog netlist")
    parser.add_argument("--liberty", required=True, nargs="+", help="Liberty files of the cells and macros")
    total = parser.add_mutually_exclusive_group(required=True)
    total.add_argument("--report", help="report.json of the sign-off run, for its power_mw")
    total.add_argument("--total-mw", type=float, help="the power run's own total")
    parser.add_argument("--activity", help="activity.tcl that the power run was given (banks' toggle rates)")
    parser.add_argument("--core-period-ns", type=float, help="clk_core period of the run, for the toggle rates")
    parser.add_argument("--clock-ports", nargs="+", default=["clk_core", "pclk"])
    parser.add_argument("--name", default="pimd")
    parser.add_argument("--out-dir", required=True)
    args = parser.parse_args()
    if args.activity and not args.core_period_ns:
        parser.error("--activity needs --core-period-ns")

    for path in [args.instances, args.netlist, *args.liberty] + ([args.report] if args.report else []) \
            + ([args.activity] if args.activity else []):
        if not Path(path).is_file():
            fail(f"missing input {path}")

    rows = read_instances(args.instances)
    instances, inputs, _ = read_netlist(args.netlist)
    liberty = read_liberty(args.liberty)

    # The netlist and the power run must name the same cells
    for name, (cell, _) in instances.items():
        if name not in rows:
            fail(f"{name} ({cell}) of the netlist has no power row")
        if rows[name][0] != cell:
            fail(f"{name} is {cell} in the netlist and {rows[name][0]} in the power run")
    unknown = sorted({cell for cell, _ in instances.values()} - set(liberty))
    if unknown:
        fail(f"no Liberty for {', '.join(unknown[:5])}")
    # Antenna diodes have no logic view, so the netlist leaves them out. Their power is a few pW,
    # and they are dropped with a note; anything larger outside the netlist stops the split.
    outside = sorted(name for name in rows if name not in instances)
    physical = [name for name in outside if abs(rows[name][1]) > STRAY_LIMIT_W]
    if physical:
        fail(f"{len(physical)} instances outside the netlist draw power, for example {physical[0]}")
    if outside:
        stray = sum(rows[name][1] for name in outside)
        print(f"power split: {len(outside)} instances outside the netlist ({rows[outside[0]][0]} and others), "
              f"{stray * 1e12:.1f} pW in all, left out")
        for name in outside:
            del rows[name]

    target = reported_total(args.report) if args.report else args.total_mw
    summed = sum(watts for _, watts in rows.values()) * 1e3
    deviation = abs(summed - target) / target
    if deviation > TOLERANCE:
        fail(f"instances add up to {summed:.3f} mW, the power run reports {target:.3f} mW "
             f"({100 * deviation:.2f}%, at most {100 * TOLERANCE:.1f}%)")

    kind, unit, how, root_of = classify(rows, instances, inputs, liberty, args.clock_ports)
    missing = sorted({"flops", "logic"} - set(kind.values()))
    if missing:
        fail(f"no instance of class {', '.join(missing)}; check the Liberty files")

    split = collections.defaultdict(float)
    by_how = collections.Counter()
    for name, (_, watts) in rows.items():
        split[unit[name], kind[name]] += watts * 1e3
        by_how[how[name]] += watts * 1e3
    units = sorted({key[0] for key in split}, key=lambda item: (item.startswith("("), item))

    out = Path(args.out_dir)
    out.mkdir(parents=True, exist_ok=True)
    table = []
    for name in units:
        values = [split[name, part] for part in CLASSES]
        table.append([name, *values, sum(values)])
    table.append(["total", *(sum(split[name, part] for name in units) for part in CLASSES), summed])
    with open(out / "split.tsv", "w") as handle:
        handle.write("\t".join(["unit", *CLASSES, "total"]) + "\n")
        for row in table:
            handle.write("\t".join([row[0], *(f"{value:.3f}" for value in row[1:])]) + "\n")

    # Clock trees by root
    trees = collections.defaultdict(lambda: [0, 0.0])
    for name, root in root_of.items():
        trees[root][0] += 1
        trees[root][1] += rows[name][1] * 1e3
    tree_rows = [[root, count, f"{milliwatts:.3f}"] for root, (count, milliwatts)
                 in sorted(trees.items(), key=lambda item: -item[1][1])]
    tree_rows.append(["total", sum(count for count, _ in trees.values()),
                      f"{sum(milliwatts for _, milliwatts in trees.values()):.3f}"])

    # Register banks
    banks = collections.defaultdict(list)
    for name in rows:
        if kind[name] == "flops":
            banks[bank_of(name), unit[name]].append(name)
    rates = read_activity(args.activity) if args.activity else None
    bank_rows, unrated = [], 0
    for (bank, owner), members in banks.items():
        milliwatts = sum(rows[name][1] for name in members) * 1e3
        shares = []
        if rates is not None:
            for name in members:
                if f"{name}.Q" in rates:
                    shares.append(rates[f"{name}.Q"] * args.core_period_ns * 1e-9)
                elif instances.get(name, (None, {}))[1].get("Q"):
                    unrated += 1
        bank_rows.append((milliwatts, bank, owner, len(members), max(shares) if shares else None,
                          sum(shares) / len(shares) if shares else None))
    bank_rows.sort(key=lambda row: (-row[0], row[1]))
    with open(out / "banks.tsv", "w") as handle:
        handle.write("bank\tunit\tflops\tpower_mw\ttoggle_max\ttoggle_mean\n")
        for milliwatts, bank, owner, count, highest, mean in bank_rows:
            shares = [f"{value:.6f}" if value is not None else "-" for value in (highest, mean)]
            handle.write(f"{bank}\t{owner}\t{count}\t{milliwatts:.3f}\t" + "\t".join(shares) + "\n")
    if unrated:
        fail(f"{unrated} connected flop outputs have no activity in {args.activity}")

    # Document
    header = ["unit", *(part.replace("_", " ") for part in CLASSES), "total"]
    lines = [f"Power of {args.name}", "=" * len(f"Power of {args.name}"), "",
             f"The instances add up to {summed:.3f} mW, and the power run reports {target:.3f} mW.",
             f"Cells named after their unit carry {by_how['name']:.3f} mW. Unnamed cells take the unit of the "
             f"registers and macros they feed ({by_how['fanout']:.3f} mW) or of their drivers "
             f"({by_how['fanin']:.3f} mW), and {by_how['none']:.3f} mW is left unassigned.", "",
             "By unit and class (mW)", "-" * 22, "",
             rst_table(header, [[row[0], *(f"{value:.3f}" for value in row[1:])] for row in table]), "",
             "Clock trees by root (mW)", "-" * 24, "",
             rst_table(["root", "cells", "power"], tree_rows), ""]
    if rates is not None:
        top = [[bank, owner, count, f"{milliwatts:.3f}", f"{highest:.6f}" if highest is not None else "-",
                f"{mean:.6f}" if mean is not None else "-"]
               for milliwatts, bank, owner, count, highest, mean in bank_rows[:20]]
        top.append(["all banks", "", sum(row[3] for row in bank_rows), f"{sum(row[0] for row in bank_rows):.3f}", "", ""])
        lines += ["Register banks (top 20)", "-" * 23, "",
                  "Toggles are changes of a flop's output per clk_core cycle.", "",
                  rst_table(["bank", "unit", "flops", "mW", "max toggle", "mean toggle"], top, 2), ""]
    (out / "split.rst").write_text("\n".join(lines))

    print(f"POWER SPLIT {args.name}: {summed:.3f} mW ({target:.3f} mW reported)")
    for part, value in zip(CLASSES, table[-1][1:]):
        print(f"  {part:12s} {value:9.3f} mW")
    print(f"tables in {out}/split.tsv, split.rst and banks.tsv")


if __name__ == "__main__":
    main()
