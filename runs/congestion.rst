Congestion at the middle row
============================

Runs G1 to G8, R2 and R3, on the netlist of commit 053d052 (two lanes). R2 and
R3 were synthesized from commit 4194d73, which changes only assertions and gives
the same netlist. The G runs go to global route with one floorplan change each.
R2 and R3 go to GDS on the same flow, R2 with the floorplan of run R1 and R3
with the new one. Every run is judged at global route, against the capacity
that the layer adjustments leave (65% held back on Metal2, 50% on Metal3, 15%
above).

What was seen
-------------

Run R1 finished global routing 1,186 tracks over the derated capacity on 394
gcell edges, and still 966 on 320 edges after repair. No edge was short of
physical tracks. The congestion report lists 323 crowded gcells before repair
and 254 after. The router's summary by layer (resources, demand, use and
overflow) puts 1,055 of the 1,186 tracks on Metal2:

.. code-block:: text

   Metal2          189708         58836           31.01%             0 /  7 / 1055

90% of the overflow before repair and 97% after lies in the 50 um gap between
the two middle-row macros. A typical entry of the report is a gcell in the
middle of the gap:

.. code-block:: text

   violation type: Vertical congestion
       comment: capacity:12 usage:19 congestion:7
       bbox = (1000.8000, 669.6000) - (1008.0000, 676.8000) on Layer -

On the flow of this record the same floorplan (R2) gives 878 tracks before
repair and 217 after, all of it in the gap.

Causes
------

There were three, and the fix needed all of them.

The lower channel was too small. At 410 um it could not hold its units, so the
placer put 636 of the candidate file's 656 flops, 455 of the peak unit's 774
and 251 of the subtraction unit's 621 north of the middle row. 483 nets then
had pins on both sides of the row, and the gap is the shortest way across.

A 10 um strip of placement rows was left in each gap between the halos. The
power grid gave it its own TopMetal1 strap with via stacks down to every Metal1
rail, which cut the capacity of the two middle gcell columns of the gap from
about 18 to 12 tracks. Those two columns carried about 40% of the overflow.

The gap itself fills up. With the first two causes fixed, the router filled the
gap to exactly its derated capacity at 50, 70 and 90 um (113, 170 and 218
tracks across its middle) and left one or two tracks of overflow at its ends.
Only at 110 and 130 um did it stop short, at 253 and 244 tracks. About 250
tracks therefore want to cross there, at about 2.4 tracks a micron on Metal2
and Metal4.

Fix
---

* The upper channel is fixed at 180 um and the lower channel takes the rest of
  the height, 557 um at the measured outline. The candidate file and the
  subtraction unit now sit in the lower channel, and both channels fill about
  52% of their rows.
* The rows in the macro gaps are removed after they are cut around the macros,
  so no strap or via stack stands in a gap.
* The gap is 110 um in every row, so the south gap still lines up with the
  middle one for the clock entry. The east strip narrows from 274 to 214 um.

The soft blockages over the gaps and their mouths, the outline (52% of the
measured area, 1.5:1) and the layer adjustments are unchanged. The floorplan
check now asks for the 110 um gap, the 180 um upper channel, a lower channel of
at least 500 um and no rows in a gap. On a placement with the floorplan of R1 it
fails as it should:

.. code-block:: text

   FLOORPLAN CHECK FAILED
     north row: gap 50.00 um, not 110 um
     middle row: gap 50.00 um, not 110 um
     south row: gap 50.00 um, not 110 um
     upper channel 327.02 um, not 180 um
     lower channel 410.00 um, under 500 um
     135 placement rows lie inside a macro gap

Global route by floorplan
-------------------------

Overflow is in tracks over the derated capacity, on the first route and after
repair. Setup is at the slow corner after repair at global route.

===== ============== ======= ============ ================ ============== =========
run   upper channel  gap     gap rows     first route      after repair   setup WNS
===== ============== ======= ============ ================ ============== =========
R2    327 um         50 um   kept         878 on 330       217 on 153     +1.146
G1    327 um         50 um   removed      471 on 188       388 on 197     +1.067
G2    180 um         50 um   kept         99 on 90         9 on 8         +1.209
G3    180 um         50 um   removed      25 on 25         2 on 2         +1.109
G4    180 um         70 um   removed      3 on 3           3 on 3         +1.091
G5    180 um         90 um   removed      10 on 10         4 on 4         +0.943
G6    327 um         110 um  removed      12 on 9          7 on 5         +1.163
G7    180 um         110 um  kept         7 on 7           8 on 8         +0.838
R3    180 um         110 um  removed      0                0              +1.248
G8    180 um         130 um  removed      0                0              +1.119
===== ============== ======= ============ ================ ============== =========

Because single routes differ by a few tracks, the global route was repeated on
the placed and clock-tree design with router seeds 0 to 5. R3 and G8 routed
clean under all six. G3 left 3 to 46 tracks, G4 3 to 6 and G5 1 to 12.

Variants that did not help, each on top of G3 or G4 (tracks after repair):

* an upper channel of 130 um, which split the core's own registers across the
  middle row (593 south, 440 north), 154 tracks,
* Metal2 held back by 60% in place of 65%, 4 and 2,
* TopMetal1 held back by nothing, about 180 and 290 tracks on routes of the
  fixed placements, with the overflow on Metal2 in the gap and TopMetal1 at 8%
  use,
* hard in place of soft blockages over the gaps, 3 and 2,
* the APB pins moved over the east strip, 5 and 7,
* a placement region for the result registers, which detailed placement could
  not legalize.

Before and after
----------------

R2 and R3 differ only in the floorplan. Setup is at the slow corner and hold at
the fast corner, in ns.

================ ==================================== ====================================
stage            R2 (floorplan of R1)                 R3 (this floorplan)
================ ==================================== ====================================
placement        +0.660 (clk_core, ideal clocks)      +0.676
clock tree       +0.907, hold +0.100                  +1.181, hold +0.098
global route     +1.146, hold +0.098, overflow 217    +1.248, hold +0.100, overflow 0
detailed route   router markers 515, 0 at iteration 5 router markers 484, 0 at iteration 5
final            +1.257, hold +0.069                  +1.265, hold +0.082
cells            48,889, 803,881 um²                  48,025, 797,013 um²
================ ==================================== ====================================

The slacks are the flow's own timing reports, on its extraction from the
detailed route on. Utilization before repair is 52.98% on R3 (check range 51.5
to 53.5%). R3 ran from the RTL to GDS in 3 to 4 minutes on 4 threads (two runs),
with 8 to 12 s of global route and 10 to 13 s of detailed route, against 20 s
and 27 s for R2. The machine was shared, so these times are rough.

Not checked
-----------

Sign-off was not run on R3, so its slack, electrical, DRC, LVS, antenna and
IR-drop groups are open for this floorplan. The gap routes at about 92% of its
capacity (253 of about 275 tracks), so a netlist with more traffic across the
middle row can bring overflow back, and global route is where it will show.
OpenROAD's congestion heat map could not be saved without a display, so the
congestion was read from the router's reports and its written routes.
