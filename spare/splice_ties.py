#!/usr/bin/env python3
"""Splice the routed tie nets of the spare groups into the placed DEF."""
import re
import sys


def sections(lines, name):
    """Entries of a DEF section, as (name, lines), and the section's line span."""
    start = next(i for i, line in enumerate(lines) if line.startswith(name + " "))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END " + name))
    entries = []
    current = None
    for line in lines[start + 1:end]:
        text = line.strip()
        if text.startswith("- "):
            current = [text.split()[1], [line]]
            entries.append(current)
        elif current is not None:
            current[1].append(line)
        if current is not None and text.endswith(";"):
            current = None
    return entries, start, end


def main(patched_path, routed_path, out_path, tie_pattern):
    patched = open(patched_path).read().splitlines(keepends=True)
    routed = open(routed_path).read().splitlines(keepends=True)
    tie = re.compile(tie_pattern)

    routed_nets = {name: body for name, body in sections(routed, "NETS")[0] if tie.fullmatch(name)}
    nets, nets_start, nets_end = sections(patched, "NETS")
    spliced = 0
    out_nets = []
    for name, body in nets:
        if tie.fullmatch(name):
            if name not in routed_nets:
                sys.exit(f"tie net {name} is missing from the routed DEF")
            if not any("ROUTED" in line for line in routed_nets[name]):
                sys.exit(f"tie net {name} has no wiring in the routed DEF")
            body = routed_nets[name]
            spliced += 1
        out_nets.extend(body)
    if spliced != len(routed_nets):
        sys.exit(f"{len(routed_nets)} tie nets routed, {spliced} found in the patched DEF")

    # Definitions that the routed nets may name: vias and routing rules
    out = patched[:nets_start + 1] + out_nets + patched[nets_end:]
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
    print(f"SPARE: {spliced} tie nets spliced, {added['VIAS']} vias and "
          f"{added['NONDEFAULTRULES']} routing rules added, "
          f"{len(nets) - spliced} nets kept as placed")


if __name__ == "__main__":
    if len(sys.argv) != 5:
        sys.exit("usage: splice_ties.py PATCHED_DEF ROUTED_DEF OUT_DEF TIE_NET_REGEX")
    main(*sys.argv[1:])
