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
SPARE_NAME = re.compile(r"^spare_(g\d\d)_")
RECORD_COLUMNS = ["cell", "master", "group", "use"]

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


def read_used_spares(path):
    """Cells of a used-spares record: name to (master, group)."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"scan chains: no used-spares record: {error}")
    rows = [line for line in lines if line.strip() and not line.startswith("#")]
    if not rows or rows[0].split("\t") != RECORD_COLUMNS:
        sys.exit(f"scan chains: {path} does not start with the columns {' '.join(RECORD_COLUMNS)}")
    used = {}
    for row in rows[1:]:
        fields = row.split("\t")
        if len(fields) != len(RECORD_COLUMNS) or not SPARE_NAME.match(fields[0]):
            sys.exit(f"scan chains: unparsed line in {path}: {row}")
        used[fields[0]] = (fields[1], fields[2])
    return used


def spare_use(name, pins, aliases):
    """First pin of a spare cell on a net other than its own group's tie nets, or None."""
    group = SPARE_NAME.match(name).group(1)
    ties = re.compile(rf"^spare_{group}_(low|high)_\d+$")
    for pin, net in sorted(pins.items()):
        while net in aliases:
            net = aliases[net]
        if not ties.match(net):
            return f"{pin} on {net}"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=4)
    parser.add_argument("--report", help="stitching report with lines 'chain N: M flops'")
    parser.add_argument("--balance", type=int, default=4, help="largest difference of chain lengths")
    parser.add_argument("--plusargs", help="file for the testbench's plusargs")
    parser.add_argument("--used-spares", help="record of the spare cells that a metal change uses (cell, master, "
                        "group, use); its flops are scan flops")
    parser.add_argument("--base", help="netlist whose chains these must equal once the used spare flops are "
                        "taken out")
    parser.add_argument("--write-report", help="stitching report to write from the chains traced here")
    args = parser.parse_args()
    if args.base and not args.used_spares:
        parser.error("--base needs --used-spares")

    instances, drivers, aliases = read_netlist(args.netlist)
    used = read_used_spares(args.used_spares) if args.used_spares else {}
    all_scan_flops = {name for name, (cell, _) in instances.items() if cell.startswith("sg13g2_sdf")}
    used_flops = {name for name in all_scan_flops if name in used}
    spare_flops = sorted(name for name in all_scan_flops if name.startswith("spare_") and name not in used_flops)
    scan_flops = all_scan_flops - set(spare_flops)
    plain_flops = sorted(name for name, (cell, _) in instances.items() if re.match(r"sg13g2_df", cell))

    misses = []

    # Used spare cells against the record
    if args.used_spares:
        for name, (cell, pins) in sorted(instances.items()):
            if not SPARE_NAME.match(name):
                continue
            use = spare_use(name, pins, aliases)
            if name in used:
                master, group = used[name]
                if cell != master:
                    misses.append(f"{name} is a {cell}, the used-spares record says {master}")
                if group != SPARE_NAME.match(name).group(1):
                    misses.append(f"{name} is listed in group {group} of the used-spares record")
                if use is None:
                    misses.append(f"{name} is in the used-spares record but still tied")
            elif use is not None:
                misses.append(f"spare cell {name} is used ({use}) but not in the used-spares record")
        for name in sorted(set(used) - set(instances)):
            misses.append(f"the used-spares record lists {name}, which the netlist does not hold")

    lengths = []
    chains = []
    on_chain = defaultdict(int)
    print(f"{'chain':>5}  {'flops':>6}  {'latches':>7}  {'inverters':>9}  first and last flop")
    for chain in range(args.chains):
        elements, error = trace(chain, instances, drivers, aliases)
        chains.append(elements)
        if error:
            misses.append(f"chain {chain}: {error}")
            lengths.append(None)
            continue
        flops = [name for kind, name in elements if kind == "flop"]
        latches = [name for kind, name in elements if kind == "latch"]
        inverters = [name for kind, name in elements if kind == "inverter"]
        for name in flops:
            on_chain[name] += 1
            if name.startswith("spare_") and name not in used_flops:
                misses.append(f"chain {chain}: spare flop {name} is stitched in"
                              + (" but not in the used-spares record" if args.used_spares else ""))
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
    if args.used_spares:
        print(f"used spare flops in the netlist: {len(used_flops)}, on chains: "
              f"{len([name for name in used_flops if name in on_chain])}")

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

    # Chains of the base netlist, with the used spare flops taken out
    if args.base:
        base_instances, base_drivers, base_aliases = read_netlist(args.base)
        for chain in range(args.chains):
            base, error = trace(chain, base_instances, base_drivers, base_aliases)
            if error:
                misses.append(f"chain {chain} of the base netlist: {error}")
                continue
            if chains[chain] is None:
                continue
            kept = [element for element in chains[chain] if element[1] not in used_flops]
            if kept != base:
                at = next((index for index, pair in enumerate(zip(kept, base)) if pair[0] != pair[1]),
                          min(len(kept), len(base)))
                here = kept[at][1] if at < len(kept) else "the end"
                there = base[at][1] if at < len(base) else "the end"
                misses.append(f"chain {chain}: differs from the base netlist beyond the used spare flops, "
                              f"element {at} is {here} here and {there} there")
            else:
                flops = [name for kind, name in chains[chain] if kind == "flop"]
                added = [f"{name} after {flops[index - 1] if index else 'scan_in'}"
                         for index, name in enumerate(flops) if name in used_flops]
                print(f"chain {chain}: the base netlist's {len(flops) - len(added)} flops in order, "
                      f"with {', '.join(added) if added else 'no used spare flop'}")

    if args.plusargs and not any(length is None for length in lengths):
        with open(args.plusargs, "w") as file:
            file.write(f"+chains={args.chains}\n")
            for chain, length in enumerate(lengths):
                file.write(f"+length{chain}={length}\n")

    # Stitching report, written only from chains that passed
    if args.write_report and not misses:
        with open(args.write_report, "w") as file:
            for chain, elements in enumerate(chains):
                flops = [name for kind, name in elements if kind == "flop"]
                latches = [name for kind, name in elements if kind == "latch"]
                file.write(f"chain {chain}: {len(flops)} flops, {len(latches)} lockup latches, ends on {flops[-1]}\n")
        print(f"stitching report: {args.write_report}")

    for miss in misses:
        print(f"SCAN CHAINS MISS: {miss}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
