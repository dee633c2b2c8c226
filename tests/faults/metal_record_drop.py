#!/usr/bin/env python3
"""deliberate test bug: a copy of the used-spares record without the rows of the cells that PATTERN matches.

The 2.2 checks that read the copy find used spare cells outside the record and must fail.

usage: metal_record_drop.py RECORD COPY PATTERN
"""

import os
import re
import sys

record, copy, pattern = sys.argv[1:4]
lines = open(record).read().splitlines(keepends=True)
kept = [line for line in lines if not re.fullmatch(pattern, line.split("\t")[0])]
if len(kept) == len(lines):
    sys.exit(f"fault: no row of {record} matches {pattern}")
os.makedirs(os.path.dirname(copy) or ".", exist_ok=True)
with open(copy, "w") as file:
    file.writelines(kept)
print(f"fault: {len(lines) - len(kept)} rows matching {pattern} left out of {copy}")
