#!/usr/bin/env python3
"""Failing endpoints of a routed database at a new clk_core period, by unit and
register, with each one's slack at the old period.

Reads two tables of scripts/endpoint_slacks.tcl (the same database and
parasitics, timed at the old and at the new period) and prints a table of the
registers whose endpoints fail at the new period.

    start_paths.py OLD.tsv NEW.tsv
"""
import re
import sys
from collections import defaultdict


def read(path):
    rows = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                sys.exit(f"{path}: unparsed line: {line!r}")
            slack, end, start, start_unit, end_unit = fields
            rows[end] = (float(slack), start, start_unit, end_unit)
    if not rows:
        sys.exit(f"{path}: no endpoints")
    return rows


def register(name):
    """A register's name without bit index, cell suffix or pin."""
    name = re.sub(r"\$.*", "", name)
    name = re.sub(r"/[A-Z_]+$", "", name)
    name = re.sub(r"\[\d+\]$", "", name)
    return re.sub(r"g_lane\[\d+\]", "g_lane[*]", name)


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    old, new = read(sys.argv[1]), read(sys.argv[2])
    groups = defaultdict(list)
    for end, (slack, start, start_unit, end_unit) in new.items():
        if slack >= 0:
            continue
        if end not in old:
            sys.exit(f"{end}: fails at the new period but is not in the old table")
        groups[(end_unit, register(end))].append((slack, old[end][0], register(start), start_unit))
    failing = sum(len(rows) for rows in groups.values())
    print(f"{failing} failing endpoints in {len(groups)} registers")
    print(f"{'unit':<26} {'register (endpoint)':<52} {'ends':>4} {'new':>7} {'old':>7}  worst start")
    for (unit, name), rows in sorted(groups.items(), key=lambda item: min(r[0] for r in item[1])):
        worst = min(rows)
        print(f"{unit:<26} {name:<52} {len(rows):>4} {worst[0]:>7.3f} {min(r[1] for r in rows):>7.3f}  "
              f"{worst[2]} ({worst[3]})")
    old_failing = max(old[end][0] for end, row in new.items() if row[0] < 0)
    print(f"highest old slack among failing endpoints: {old_failing:.3f} ns")


main()
