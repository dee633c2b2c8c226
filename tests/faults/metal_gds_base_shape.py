#!/usr/bin/env python3
"""deliberate test bug: a copy of a GDS with a 2 um square of Activ (1/0) added to the top cell.

The square lies in the margin between the die and the core, so a base layer
differs and the GDS layer comparison must fail.

usage: $PYTHON_EXE metal_gds_base_shape.py GDS COPY
"""

import os
import sys

import klayout.db as db

source, copy = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
box = db.DBox(5.0, 5.0, 7.0, 7.0)
top.shapes(layout.layer(1, 0)).insert(box)
os.makedirs(os.path.dirname(copy) or ".", exist_ok=True)
layout.write(copy)
print(f"fault: Activ box {box} added to {top.name} in {copy}")
