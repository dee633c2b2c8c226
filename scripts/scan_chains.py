#!/usr/bin/env python3
"""Scan chains of a stitched netlist, traced back from each scan_out port to its scan_in port."""

import argparse
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}
STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*$", re.S)
REPORT_LINE = re.compile(r"^chain (\d+): (\d+) flops")

# Inputs of the kit's scan flops, since the netlist leaves out unconnected pins
SCAN_FLOP_INPUTS = {
    "sg13g2_sdfbbp": ("CLK", "D", "RESET_B", "SCD", "SCE", "SET_B"),
    "sg13g2_sdfrbp": ("CLK", "D", "RESET_B", "SCD", "SCE"),
    "sg13g2_sdfrbpq": ("CLK", "D", "RESET_B", "SCD", "SCE"),
}


def clean(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = re.sub(r"//[^\n]*", "", open(path).read())
    text = text[text.index(";") + 1:text.rindex("endmodule")]
    instances = {}
    drivers = defaultdict(list)
    aliases = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or re.match(r"^(input|output|inout|wire|reg)\b", statement):
            continue
        assign = ASSIGN.match(statement)
        if assign:
            aliases[clean(assign.group(1))] = clean(assign.group(2))
            continue
        match = STATEMENT.match(statement)
        if not match:
            sys.exit(f"scan chains: unparsed netlist statement: {statement[:120]}")
        cell, name, body = match.group(1), clean(match.group(2)), match.group(3)
        pins = {pin: clean(net) for pin, net in CONNECTION.findall(body) if net}
        instances[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net].append((name, pin))
    return instances, drivers, aliases


def trace(chain, instances, drivers, aliases):
    """Elements of one chain from scan_in to scan_out, or an error text."""
    net = f"scan_out[{chain}]"
    elements = []
    seen = set()
    while True:
        while net in aliases:
            net = aliases[net]
        if net == f"scan_in[{chain}]":
            return list(reversed(elements)), None
        if net in seen:
            return None, f"loop at net {net}"
        seen.add(net)
        driven = drivers.get(net, [])
        if len(driven) != 1:
            return None, f"net {net} has {len(driven)} drivers"
        name, pin = driven[0]
        cell, pins = instances[name]
        if cell.startswith("sg13g2_sdf"):
            elements.append(("flop", name))
            if pin == "Q_N":
                elements.append(("inverter", f"{name}/Q_N"))
            net = pins.get("SCD")
        elif cell.startswith("sg13g2_dllrq"):
            elements.append(("latch", name))
            net = pins.get("D")
        elif cell.startswith(("sg13g2_buf_", "sg13g2_dlygate")):
            net = pins.get("A")
        elif cell.startswith("sg13g2_inv_"):
            elements.append(("inverter", name))
            net = pins.get("A")
        elif cell.startswith("sg13g2_tie"):
            return None, f"no chain: net {net} comes from tie cell {name}"
        else:
            return None, f"no chain: {name} ({cell}) drives net {net}"
        if net is None:
            return None, f"{name} ({cell}) has its scan input unconnected"


def tie_driven(net, instances, drivers, aliases):
    """True if the net comes from a tie cell alone."""
    if net is None:
        return False
    while net in aliases:
        net = aliases[net]
    driven = drivers.get(net, [])
    return len(driven) == 1 and instances[driven[0][0]][0] in ("sg13g2_tielo", "sg13g2_tiehi")



def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=4)
    parser.add_argument("--report", help="stitching report with lines 'chain N: M flops'")
    parser.add_argument("--balance", type=int, default=4, help="largest difference of chain lengths")
    parser.add_argument("--plusargs", help="file for the testbench's plusargs")
    args = parser.parse_args()

    instances, drivers, aliases = read_netlist(args.netlist)
    all_scan_flops = {name for name, (cell, _) in instances.items() if cell.startswith("sg13g2_sdf")}
    spare_flops = sorted(name for name in all_scan_flops if name.startswith("spare_"))
    scan_flops = all_scan_flops - set(spare_flops)
    plain_flops = sorted(name for name, (cell, _) in instances.items() if re.match(r"sg13g2_df", cell))

    misses = []
    lengths = []
    on_chain = defaultdict(int)
    print(f"{'chain':>5}  {'flops':>6}  {'latches':>7}  {'inverters':>9}  first and last flop")
    for chain in range(args.chains):
        elements, error = trace(chain, instances, drivers, aliases)
        if error:
            misses.append(f"chain {chain}: {error}")
            lengths.append(None)
            continue
        flops = [name for kind, name in elements if kind == "flop"]
        latches = [name for kind, name in elements if kind == "latch"]
        inverters = [name for kind, name in elements if kind == "inverter"]
        for name in flops:
            on_chain[name] += 1
            if name.startswith("spare_"):
                misses.append(f"chain {chain}: spare flop {name} is stitched in")
        lengths.append(len(flops))
        ends = f"{flops[0]} .. {flops[-1]}" if flops else "(none)"
        print(f"{chain:>5}  {len(flops):>6}  {len(latches):>7}  {len(inverters):>9}  {ends}")
        if not flops:
            misses.append(f"chain {chain}: no flop between scan_in and scan_out")
        if len(inverters) % 2:
            misses.append(f"chain {chain}: {len(inverters)} inversions, so scan_out carries the complement")

    # Every scan flop on exactly one chain
    if not any(length is None for length in lengths):
        off_chain = sorted(scan_flops - set(on_chain))
        if off_chain:
            misses.append(f"{len(off_chain)} scan flops on no chain, e.g. {off_chain[0]}")
    twice = sorted(name for name, count in on_chain.items() if count > 1)
    if twice:
        misses.append(f"{len(twice)} flops on more than one chain, e.g. {twice[0]}")
    if plain_flops:
        misses.append(f"{len(plain_flops)} flops without scan, e.g. {plain_flops[0]}")
    stitched_spares = [name for name in spare_flops if name in on_chain]
    print(f"scan flops in the netlist: {len(scan_flops)}, on chains: {len(on_chain) - len(stitched_spares)}")

    # Spare flops, every input tied
    untied = []
    for name in spare_flops:
        cell, pins = instances[name]
        inputs = SCAN_FLOP_INPUTS.get(re.sub(r"_\d+$", "", cell))
        if inputs is None:
            misses.append(f"spare flop {name} is a {cell}, whose inputs are not known here")
            continue
        untied += [(name, pin) for pin in inputs if not tie_driven(pins.get(pin), instances, drivers, aliases)]
    for name, pin in untied[:5]:
        misses.append(f"spare flop {name} has {pin} not tied to a tie cell")
    if len(untied) > 5:
        misses.append(f"... {len(untied) - 5} more spare flop inputs not tied")
    print(f"spare flops in the netlist: {len(spare_flops)}, on chains: {len(stitched_spares)}, "
          f"inputs not tied: {len(untied)}")

    # Stitching report
    if args.report:
        reported = {}
        for line in open(args.report):
            match = REPORT_LINE.match(line.strip())
            if match:
                reported[int(match.group(1))] = int(match.group(2))
        for chain, length in enumerate(lengths):
            if chain not in reported:
                misses.append(f"chain {chain}: not in the stitching report")
            elif length is not None and reported[chain] != length:
                misses.append(f"chain {chain}: {length} flops in the netlist, {reported[chain]} in the report")

    # Balance
    known = [length for length in lengths if length is not None]
    if known and max(known) - min(known) > args.balance:
        misses.append(f"chains range from {min(known)} to {max(known)} flops, more than {args.balance} apart")

    if args.plusargs and not any(length is None for length in lengths):
        with open(args.plusargs, "w") as file:
            file.write(f"+chains={args.chains}\n")
            for chain, length in enumerate(lengths):
                file.write(f"+length{chain}={length}\n")

    for miss in misses:
        print(f"SCAN CHAINS MISS: {miss}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
