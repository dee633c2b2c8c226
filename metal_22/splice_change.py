#!/usr/bin/env python3
"""Splice the routed nets of the change into the changed DEF: splice_change.py CHANGED ROUTED TOUCHED OUT"""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "spare"))
from splice_ties import sections  # noqa: E402


def main(changed_path, routed_path, touched_path, out_path):
    changed = open(changed_path).read().splitlines(keepends=True)
    routed = open(routed_path).read().splitlines(keepends=True)
    touched = {name.replace("\\", "") for name in open(touched_path).read().split()}

    def def_name(name):
        return name.replace("\\", "")

    routed_nets = {def_name(name): body for name, body in sections(routed, "NETS")[0] if def_name(name) in touched}
    missing = touched - set(routed_nets)
    if missing:
        sys.exit(f"touched nets missing from the routed DEF: {' '.join(sorted(missing)[:5])}")
    nets, nets_start, nets_end = sections(changed, "NETS")
    spliced = unrouted = 0
    out_nets = []
    for name, body in nets:
        if def_name(name) in touched:
            body = routed_nets[def_name(name)]
            terminals = sum(line.count("(") for line in body if "ROUTED" not in line and "NEW" not in line)
            if not any("ROUTED" in line for line in body):
                if terminals > 1:
                    sys.exit(f"net {name} has {terminals} terminals and no wiring")
                unrouted += 1
            spliced += 1
        out_nets.extend(body)
    if spliced != len(touched):
        sys.exit(f"{len(touched)} nets touched, {spliced} found in the changed DEF")

    # Vias and routing rules that the routed nets name
    out = changed[:nets_start + 1] + out_nets + changed[nets_end:]
    added = {}
    for section in ("NONDEFAULTRULES", "VIAS"):
        entries, start, end = sections(out, section)
        known = {name: body for name, body in entries}
        new_entries = []
        for name, body in sections(routed, section)[0]:
            if name in known:
                if [line.strip() for line in known[name]] != [line.strip() for line in body]:
                    sys.exit(f"{section} entry {name} differs between the two DEFs")
            else:
                new_entries.append(body)
        merged = [f"{section} {len(entries) + len(new_entries)} ;\n"]
        for _, body in entries:
            merged.extend(body)
        for body in new_entries:
            merged.extend(body)
        out = out[:start] + merged + out[end:]
        added[section] = len(new_entries)
    open(out_path, "w").writelines(out)
    print(f"METAL: {spliced} nets spliced ({unrouted} with a driver alone), {added['VIAS']} vias and "
          f"{added['NONDEFAULTRULES']} routing rules added")


if __name__ == "__main__":
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    main(*sys.argv[1:])
