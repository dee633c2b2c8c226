#!/usr/bin/env python3
"""Deliberate test bug: moves the first pin shape of an abstract by one track (0.48 um) along its edge.

usage: move_pin.py ABSTRACT.lef
"""

import re
import sys

path = sys.argv[1]
lines = open(path).read().split("\n")
in_pin = False
for index, line in enumerate(lines):
    words = line.split()
    if words[:1] == ["PIN"]:
        in_pin = True
    if in_pin and words[:1] == ["RECT"]:
        x0, y0, x1, y1 = (float(value) for value in words[1:5])
        lines[index] = re.sub(r"RECT.*", f"RECT  {x0 + 0.48:.2f} {y0:.2f} {x1 + 0.48:.2f} {y1:.2f} ;", line)
        print(f"moved {lines[index].strip()} in {path}")
        break
else:
    sys.exit(f"no pin shape in {path}")
open(path, "w").write("\n".join(lines))
