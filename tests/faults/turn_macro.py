#!/usr/bin/env python3
"""deliberate test bug: the north-west SRAM of a placed DEF turned by 90 degrees."""

import re
import sys

path = sys.argv[1]
text = open(path).read()
pattern = re.compile(r"^(\s*- u_core\.u_full_receive\.u_macro RM_\S+ \+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) )(N|FS)\b", re.M)
text, count = pattern.subn(r"\1W", text)
if count != 1:
    sys.exit(f"turn_macro: {count} placements of u_core.u_full_receive.u_macro in {path}")
open(path, "w").write(text)
print(f"fault: u_core.u_full_receive.u_macro turned W in {path}")
