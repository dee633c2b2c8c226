#!/usr/bin/env python3
"""Merge the slow and fast tables of the spare map into the hand-off view.

usage: spare_map.py DATABASE SLOW.tsv FAST.tsv MAP.tsv
"""

import hashlib
import os
import sys

COLUMNS = ["group", "item", "domain", "name", "cell", "x_um", "y_um", "loads", "distance_um",
           "latency_ns", "chain_flops"]


def fail(text):
    sys.exit(f"SPARE MAP FAIL: {text}")


def read_table(path, corner):
    if not os.path.isfile(path):
        fail(f"the {corner} table {path} is missing")
    notes = {}
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if line.startswith("# "):
                notes.setdefault(fields[0][2:], []).append(fields[1:])
            elif fields == COLUMNS:
                continue
            elif len(fields) == len(COLUMNS):
                rows.append(fields)
            else:
                fail(f"{path}, line {number}: unparsed line: {line.rstrip()}")
    if notes.get("corner") != [[corner]]:
        fail(f"{path} is not a table of the {corner} corner")
    if not rows:
        fail(f"{path} holds no groups")
    return notes, rows


def main(database, slow_path, fast_path, map_path):
    slow_notes, slow_rows = read_table(slow_path, "slow")
    fast_notes, fast_rows = read_table(fast_path, "fast")
    for key in ("database", "groups", "chains"):
        if slow_notes.get(key) != fast_notes.get(key):
            fail(f"the corners differ in {key}: {slow_notes.get(key)} and {fast_notes.get(key)}")
    if slow_notes["database"] != [[database]]:
        fail(f"the tables were written from {slow_notes['database'][0][0]}, not {database}")

    # Both sessions choose from the same database, so only the latency may differ.
    if len(slow_rows) != len(fast_rows):
        fail(f"{len(slow_rows)} rows at the slow corner and {len(fast_rows)} at the fast one")
    latency = COLUMNS.index("latency_ns")
    merged = []
    for slow, fast in zip(slow_rows, fast_rows):
        if slow[:latency] + slow[latency + 1:] != fast[:latency] + fast[latency + 1:]:
            fail(f"the corners chose differently: {' '.join(slow)} and {' '.join(fast)}")
        merged.append(slow[:latency] + [slow[latency], fast[latency]] + slow[latency + 1:])

    digest = hashlib.sha256()
    with open(database, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    means = {}
    for notes, corner in ((slow_notes, "slow"), (fast_notes, "fast")):
        for port, value in notes.get("register mean", []):
            means.setdefault(port, []).append(f"{value} ns {corner}")
    chains = ", ".join(f"{int(length):,}" for length in slow_notes["chains"][0])
    header = [
        "# Spare map of Pterosaur-PIMD",
        "# written by spare/spare_map.tcl (one session a corner) and spare/spare_map.py",
        f"# database {database}, sha256 {digest.hexdigest()}",
        f"# parasitics {slow_notes['parasitics'][0][0]} (slow), {fast_notes['parasitics'][0][0]} (fast)",
        f"# {slow_notes['groups'][0][0]} groups, scan chains of {chains} flops",
    ]
    for port, values in sorted(means.items()):
        header.append(f"# mean clock arrival of the {port} registers: {', '.join(values)}")
    header += [
        "# Distances are Manhattan from the group's centroid to cell centres, in um. The cell column",
        "# names a spare cell's or stitch flop's master, a net's driver and a unit's nearest cell. x_um",
        "# and y_um give the placed origin of that cell, or of the cell at the net's nearest pin. A",
        "# centroid's loads are the group's cells and its distance the farthest of them. Clock, reset",
        "# and scan enable nets have fewer than 8 loads. Clock nets lie ahead of every clock gate, and",
        "# their latency is the mean clock arrival at their loads, late at the slow corner and early",
        "# at the fast one. A stitch point is the chain's nearest flop of the domain other than a",
        "# synchronizer's (- if the chain holds none), and chain_flops the chain's length.",
    ]
    columns = COLUMNS[:latency] + ["slow_ns", "fast_ns"] + COLUMNS[latency + 1:]
    with open(map_path, "w") as handle:
        handle.write("\n".join(header) + "\n")
        handle.write("\t".join(columns) + "\n")
        for row in merged:
            handle.write("\t".join(row) + "\n")
    print(f"SPARE MAP: {len(merged)} rows for {slow_notes['groups'][0][0]} groups in {map_path}")


if __name__ == "__main__":
    if len(sys.argv) != 5:
        sys.exit(__doc__.strip())
    main(*sys.argv[1:])
