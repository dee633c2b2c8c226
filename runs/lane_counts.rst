Coarse pass at every accepted lane count
========================================

Runs E2 to E5: the engine bench (``tests/unit/core_tb.sv``) on case
all_hits, where every coarse lag is a hit, with ``LANES`` set to 2, 3, 4 and
5 in the simulator. Every run compares the coarse list (128 words), STATUS
with its hit count of 128, the candidate file and the sources with the
model's vectors, and passes. With three and five lanes the last group has
lanes beyond lag 127, and they neither accumulate nor retire.

======== ========= =============== ======================
run      LANES     coarse cycles   cycles x lanes
======== ========= =============== ======================
E2       2         49,183          98,366
E3       3         33,055          99,165
E4       4         24,609          98,436
E5       5         20,000          100,000
======== ========= =============== ======================

Every count stays within the limit of 100,270. Five lanes leaves 270 cycles
of margin (0.3%), so a longer pipeline fill would break it there first.
The count differs by one cycle between a first pass and a re-run, because the
receive memory's two stream readers take alternate cycles and the phase at the
start of the pass is not fixed.

These runs are on commit 053d052 (RTL) with the vectors of commit d915ea4.
