#!/usr/bin/env python3
"""Nets of a start DEF against a changed DEF, entry for entry."""
import re
import sys


def nets(path):
    entries = {}
    current = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            words = line.split()
            if words[:1] == ["-"]:
                current = words[1]
                entries[current] = []
            if current is not None:
                entries[current].extend(words)
    if not entries:
        sys.exit(f"{path}: no NETS section")
    return entries


def main(start_path, changed_path, new_pattern, touched=False):
    start = nets(start_path)
    changed = nets(changed_path)
    pattern = re.compile(new_pattern)
    differ = [name for name, words in start.items() if changed.get(name) != words
              and not (touched and pattern.fullmatch(name.replace("\\", "")))]
    added = [name for name in changed if name not in start]
    stray = [name for name in added if not pattern.fullmatch(name)]
    print(f"{len(start)} nets of the start, {len(differ)} of them changed or missing; "
          f"{len(added)} nets added, {len(stray)} of them not named by the pattern")
    for name in (differ + stray)[:10]:
        print(f"  {name}")
    if differ or stray:
        print("NET CHECK FAIL")
        return 1
    print("NET CHECK PASS: every net of the start is unchanged" + (", but those the pattern names" if touched else ""))
    return 0


if __name__ == "__main__":
    # With --touched the pattern also names the start's nets that may change.
    if len(sys.argv) not in (4, 5) or sys.argv[4:] not in ([], ["--touched"]):
        sys.exit("usage: compare_nets.py START_DEF CHANGED_DEF NET_REGEX [--touched]")
    sys.exit(main(*sys.argv[1:4], touched=len(sys.argv) == 5))
