#!/usr/bin/env python3
"""Endpoints whose slack changed between two layouts, from slack tables."""
import sys


def read_table(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["endpoint", "setup_ns", "hold_ns"]:
            sys.exit(f"{path}: not a slack table")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit(f"{path}: unparsed line: {line.rstrip()}")
            rows[fields[0]] = [None if value == "-" else float(value) for value in fields[1:]]
    if not rows:
        sys.exit(f"{path}: no endpoints")
    return rows


def main(limit, triples, list_path=None, list_bound=None, floor=None):
    failed = False
    excused = 0
    listed = set()
    print(f"{'mode and corner':18} {'check':6} {'before':>9} {'after':>9} {'change':>9}  endpoint")
    for label, before_path, after_path in triples:
        before = read_table(before_path)
        after = read_table(after_path)
        changed = 0
        worst = 0.0
        for endpoint, slacks in sorted(before.items()):
            if endpoint not in after:
                print(f"{label:18} missing endpoint {endpoint}")
                failed = True
                continue
            for check, old, new in zip(("setup", "hold"), slacks, after[endpoint]):
                if old is None and new is None:
                    continue
                if old is None or new is None:
                    print(f"{label:18} {check:6} {old!s:>9} {new!s:>9}            {endpoint}")
                    failed = True
                    continue
                change = new - old
                if abs(change) < 0.00005:
                    continue
                changed += 1
                worst = min(worst, change)
                print(f"{label:18} {check:6} {old:9.4f} {new:9.4f} {change:+9.4f}  {endpoint}")
                if change < -limit:
                    if floor is not None and new >= floor:
                        excused += 1
                    else:
                        failed = True
                if list_bound is not None and change < -list_bound:
                    listed.add(endpoint)
        added = sorted(set(after) - set(before))
        print(f"{label}: {len(before)} endpoints, {changed} slacks changed, worst change "
              f"{worst:+.4f} ns, {len(added)} new endpoints")
    if list_path is not None:
        with open(list_path, "w") as out:
            for endpoint in sorted(listed):
                out.write(endpoint + "\n")
    kept = f" but {excused} that keep {floor} ns or more" if floor is not None else ""
    if failed:
        print(f"SLACK CHANGES FAIL: an endpoint lost more than {limit} ns{kept}, or is missing")
        return 1
    print(f"SLACK CHANGES PASS: no endpoint lost more than {limit} ns{kept}")
    return 0


if __name__ == "__main__":
    arguments = sys.argv[1:]
    list_path = list_bound = floor = None
    if arguments[:1] == ["--list"]:
        list_path, list_bound = arguments[1], float(arguments[2])
        arguments = arguments[3:]
    if arguments[:1] == ["--floor"]:
        floor = float(arguments[1])
        arguments = arguments[2:]
    if len(arguments) < 4 or (len(arguments) - 1) % 3:
        sys.exit("usage: slack_changes.py [--list FILE BOUND_NS] [--floor NS] LIMIT_NS LABEL BEFORE AFTER [...]")
    sys.exit(main(float(arguments[0]),
                  [tuple(arguments[i:i + 3]) for i in range(1, len(arguments), 3)], list_path, list_bound, floor))
