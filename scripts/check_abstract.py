#!/usr/bin/env python3
"""Compare two abstracts of the block: size, class, and every pin's direction, use and shapes.

usage: check_abstract.py REFERENCE.lef CANDIDATE.lef
"""

import re
import sys


def read_abstract(path):
    """The one macro of a LEF file, as a dictionary of its size and pins."""
    macro = None
    pins = {}
    pin = None
    layer = None
    obstruction = False
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split("#")[0].strip()
            if not line:
                continue
            words = line.rstrip(";").split()
            keyword = words[0]
            if keyword == "MACRO":
                if macro is not None:
                    sys.exit(f"ABSTRACT FAIL: {path} holds more than one macro")
                macro = {"name": words[1], "size": None, "class": None}
            elif macro is None:
                continue
            elif keyword == "OBS":
                obstruction = True
            elif keyword == "PIN":
                pin = {"direction": None, "use": None, "shapes": []}
                pins[words[1]] = pin
                obstruction = False
            elif keyword == "END" and pin is not None and len(words) > 1 and words[1] in pins:
                pin = None
            elif keyword == "SIZE":
                macro["size"] = (words[1], words[3])
            elif keyword == "CLASS" and pin is None:
                macro["class"] = " ".join(words[1:])
            elif pin is not None and keyword == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and keyword == "USE":
                pin["use"] = words[1]
            elif pin is not None and keyword == "LAYER":
                layer = words[1]
            elif pin is not None and keyword == "RECT":
                pin["shapes"].append((layer, tuple(words[1:5])))
            elif pin is not None and keyword in ("POLYGON", "VIA"):
                pin["shapes"].append((layer, tuple(words[1:])))
            elif obstruction or keyword.startswith("ANTENNA") or keyword in (
                    "PORT", "END", "ORIGIN", "FOREIGN", "SYMMETRY", "SITE", "SHAPE"):
                continue
            elif pin is not None:
                sys.exit(f"ABSTRACT FAIL: {path}:{number}: line not understood: {line}")
    if macro is None:
        sys.exit(f"ABSTRACT FAIL: {path} holds no macro")
    if macro["size"] is None:
        sys.exit(f"ABSTRACT FAIL: {path}: macro {macro['name']} has no size")
    for name, entry in pins.items():
        entry["shapes"].sort()
    return macro, pins


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip())
    reference, candidate = sys.argv[1:]
    reference_macro, reference_pins = read_abstract(reference)
    candidate_macro, candidate_pins = read_abstract(candidate)

    problems = []
    for key in ("name", "size", "class"):
        if reference_macro[key] != candidate_macro[key]:
            problems.append(f"macro {key} {candidate_macro[key]} in place of {reference_macro[key]}")
    for name in sorted(set(reference_pins) - set(candidate_pins)):
        problems.append(f"pin {name} is missing")
    for name in sorted(set(candidate_pins) - set(reference_pins)):
        problems.append(f"pin {name} is new")
    for name in sorted(set(reference_pins) & set(candidate_pins)):
        was = reference_pins[name]
        now = candidate_pins[name]
        for key in ("direction", "use"):
            if was[key] != now[key]:
                problems.append(f"pin {name}: {key} {now[key]} in place of {was[key]}")
        if was["shapes"] != now["shapes"]:
            problems.append(f"pin {name}: shapes {now['shapes'][:2]} in place of {was['shapes'][:2]}")

    print(f"reference {reference}: {reference_macro['name']}, {' x '.join(reference_macro['size'])} um, "
          f"{len(reference_pins)} pins")
    print(f"candidate {candidate}: {candidate_macro['name']}, {' x '.join(candidate_macro['size'])} um, "
          f"{len(candidate_pins)} pins")
    if problems:
        for problem in problems[:20]:
            print(f"ABSTRACT DIFFERS: {problem}")
        if len(problems) > 20:
            print(f"... and {len(problems) - 20} more")
        print("ABSTRACT FAIL")
        return 1
    print(f"ABSTRACT PASS: size, class and {len(reference_pins)} pins with their shapes are equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
