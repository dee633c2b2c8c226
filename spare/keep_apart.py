#!/usr/bin/env python3
"""Path nets whose capacitance grew, for the spare groups' second round."""
import sys


def net_caps(path):
    names = {}
    caps = {}
    in_map = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                if line.startswith("*") and line[1:2].isdigit():
                    index, name = line.split(None, 1)
                    names[index] = name.strip()
                    continue
                if line.strip():
                    in_map = False
            if line.startswith("*D_NET"):
                _, index, total = line.split()[:3]
                caps[names.get(index, index).replace("\\", "")] = float(total)
    if not caps:
        sys.exit(f"{path}: no nets")
    return caps


def main(path_nets, start_spef, changed_spef, min_growth_ff, out_path):
    start = net_caps(start_spef)
    changed = net_caps(changed_spef)
    kept = []
    with open(path_nets) as handle:
        for line in handle:
            net = line.split("\t")[0].strip().replace("\\", "")
            if not net:
                continue
            if net not in start or net not in changed:
                sys.exit(f"net {net} is missing from a parasitics file")
            growth = (changed[net] - start[net]) * 1000.0
            if growth >= min_growth_ff:
                kept.append((growth, net))
    with open(out_path, "w") as out:
        for growth, net in sorted(kept, reverse=True):
            out.write(f"{net}\n")
    print(f"SPARE: {len(kept)} nets to keep apart, "
          + ", ".join(f"{net} +{growth:.2f} fF" for growth, net in sorted(kept, reverse=True)[:5]))


if __name__ == "__main__":
    if len(sys.argv) != 6:
        sys.exit("usage: keep_apart.py PATH_NETS START_SPEF CHANGED_SPEF MIN_GROWTH_FF OUT")
    main(sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4]), sys.argv[5])
