A 1.5:1 die
===========

Runs O1 and R4. The outline fixed at RTL freeze sized the core at 1.5:1 and
then added the margins, so the die that the chip places, which the abstract
gives as its SIZE, was 2,123.52 x 1,436.40 um (1.478:1). The requirement is a
1.5:1 rectangle with its long edges north and south, so the ratio has to hold
for the die.

Derivation
----------

With the die width W = 1.5 H and the margins mx = 20.16 um and my = 22.68 um
(20 um rounded up to whole sites and rows), the core at the target utilization
u must hold the frozen netlist's area A:

   (1.5 H - 2 mx) (H - 2 my) = A / u

The frozen netlist, with every flop counted at the size of its scan twin, is
1,504,331 um², so at 52% the core must be 2,892,944 um² and H = 1,424.90 um.
The height is rounded to whole rows of 3.78 um and the width to whole sites of
0.48 um. The outline script does this, and the result is fixed in
``PIMD_DIE_SIZE``:

================= ====================== ====================== ============
                  R3 (frozen until now)  R4                     change
================= ====================== ====================== ============
die               2,123.52 x 1,436.40    2,137.44 x 1,425.06    +13.92, -11.34
die ratio         1.4784                 1.49989                
die area          3,050,224 um²          3,045,980 um²          -4,244
core              2,083.20 x 1,391.04    2,097.12 x 1,379.70    
core rows         368                    365                    -3
utilization       51.91%                 51.99%                 
================= ====================== ====================== ============

The width is 0.15 um short of 1.5 H (2,137.59 um), and the next site would be
0.33 um over (1.50023:1). The die area stays 4,320 um² under the goal of
3,050,300 um². With the new names of run N2 synthesis gives 1,505,534 um², so
layout R4 starts at 52.03%.

Channels
--------

The floorplan script finds the macros by role and places the rows and gaps
from the core's edges, so only the two channels that take up the rest moved.
The west column (170 um), the 110 um gaps and the 180 um upper channel are
fixed.

================================ ========= ========= ==============================
channel                          R3        R4        effect
================================ ========= ========= ==============================
east column                      214.2 um  228.2 um  +14.0 um for the lanes and
                                                     the peak unit
lower channel                    557.0 um  545.7 um  -11.3 um, three rows fewer
                                                     for the engine
upper channel                    180.0 um  180.0 um  unchanged
================================ ========= ========= ==============================

The lower channel holds the subtraction unit, the feeder, the candidate file
and most of the lanes. It lost three rows, which the units took up without
spilling north. The east column gained the same area back beside the middle
and south rows, where the lanes and the peak unit sit.

Runs
----

O1 ran the new outline on the old synthesis, and R4 on the synthesis of run N2
(``register_names.rst``). Both reach GDS with no router DRC marker.

===== ======== ======== ======= ================= ========== ==========
run   WNS      hold     TNS     overflow          cells      area
===== ======== ======== ======= ================= ========== ==========
R3    +1.265   +0.082   0       0                 48,025     797,013
O1    +1.143   +0.074   0       2 on 2 edges      48,084     798,889
R4    +1.011   +0.072   0       7 on 6 edges      48,286     798,512
===== ======== ======== ======= ================= ========== ==========

Slacks are from ``make report-timing`` on the final stage (setup at the slow
corner, hold at the fast one). The overflow is after repair, against the
derated capacity. Every edge over it still had free physical tracks. Five of
the six lie in the 110 um gap of the middle row and at its north mouth (x about
1,050 to 1,090 um), on nets such as the source words (``u_core.source_word_q``)
and the coarse list's read data, which cross the middle row there, and one in
the east column. The setup slack fell by
0.12 ns with the outline and 0.13 ns more with the new synthesis, which maps a
little differently.

The floorplan check
-------------------

``make check-floorplan`` now holds the die: width over height within 0.0005 of
1.5, the long edges north and south, and the area within the goal. It no longer
holds the core's ratio, which is 1.520:1 for a 1.5:1 die. On the placed design
of R3 it fails as it should:

.. code-block:: text

   die 2123.52 x 1436.40 um (1.4784:1), 3050224 um2
   channels: lower 557.02 um, upper 180.00 um
   scan chains 1634, 1633, 1633, 1633 of 6533 scan flops
   FLOORPLAN CHECK FAILED
     die width over height 1.4784, not 1.5 within 0.0005 (long edges north and south)

On R4 it passes with ``die 2137.44 x 1425.06 um (1.4999:1), 3045980 um2`` and
a utilization of 53.11% before repair.
