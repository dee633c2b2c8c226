Release 2.2: the metal-only change
==================================

These runs made release 2.2 on 2.1's routed layout (rebuilt from the committed
files, DEF sha256 57a0ee21 as run SP6). The plan and the stage are described in
Pterosaur-PIMD specification, section Release 2.2. Each run was judged on the
stage's own reports: the router's violations, the comparison of every 2.1 net's
DEF entry, and make metal-slack, which times 2.1 and 2.2 one mode and one corner
to a session and splits the change's own endpoints from the other 18,018.

Run M0: the plan and its proof
------------------------------

The RTL patch was written first. Its function was then found in 2.1's netlist
by simulation (4,096 random vectors): three of the needed terms exist as nets
(the capture front's !(capturing_q & !kill), transfer_start and the ID address
decode with !pwrite), and the three register inputs are cut at their D nets.
With uniform random addresses the ID decode is 0 on every vector and matched the
constant nets, and one transfer_start candidate (_27433_) turned out to hold a
further address term, so the APB addresses are now drawn near 0. The planned
netlist was proved equal to the patched RTL before any routing (make
metal-prove-plan), and again after every change of the plan::

   Verdict: EQUIVALENT (exit 0) ... registers free (not paired one to one),
   assuming inputs held at constants: scan_en=0, test_mode=0
   netlist equals the RTL (16 s)

Run M1: the first route
-----------------------

Taps were the nearest copies of each function, the reset and scan-enable nets
the spare map's, and the touched nets were routed whole at three times the
usual spacing: 39 nets, 7.3 mm, no violation, every other 2.1 net word for word
the same. The own endpoints met, but the others did not hold 10 ps:

==================================================== ============ =============
endpoint                                             check        change (ns)
==================================================== ============ =============
u_core.register_word_q[11]/SCD                       hold, slow   -0.0401
u_core.u_capture.bus_valid_q/RESET_B (and 30 more)   recovery     -0.0145
u_core.u_capture.basis_q_q[2]/SCD                    setup, slow  -0.0127
==================================================== ============ =============

The first came from a removal, not an addition: the repair copy net6543 of
answer_status_q, taken as the nearest, had 580 um of wire beside
source_word_q[14] (20 fF of coupling), and routed again it left, so that net
sped up by 17 fF and its hold path lost 40 ps. The reset recovery paths slowed
where the new reset branch and the gap logic's wires ran beside the reset
tree's nets. The classification also missed the registers behind the clock
leaf's buffers (the decimated basis read registers' late chain), which are own
paths; it now follows the tree down to its sinks.

Run M2: taps by the wire they disturb
-------------------------------------

Each tap, and now the reset and scan-enable nets too, is the copy that meets the
slack floors and moves the least wire: its own wire plus the branch. That chose
answer_status_q (24 um) over net6543, and a reset net of one load 88 um away.
Spacing went to five times. The only endpoint over 10 ps was
u_apb_regs.apb_prdata[15]/D, -17.6 ps of setup at the slow corner, on a path
of slow gates in the APB decode logic whose nets gained 0.5 to 0.8 fF. One of
them (_18021_) now ran beside a g55 tie net routed again, on the next track over
6 um, where the router tapers its spacing near pins.

Run M3: trimmed tie nets
------------------------

Tie nets only lose pins, so they now keep their wiring but the branches to the
moved inputs, and the ID's bit 8 no longer takes the tie-high net (a mux with A0
on it became an a21oi and an inverter). Where a kept Metal2 wire lay over a lost
pin (g15_low_0, g29_low_2) the router found no access to it, and where the
trimmed wire broke a spacing or area rule the router reported it; such nets are
routed whole in the next round, which closed in two rounds. Worst other
endpoint: apb_prdata[14]/D, -11.3 ps slow.

Run M4: the ID read decoded once (release 2.2)
----------------------------------------------

The ID logic in g55 tapped transfer_start and the ID decode twice each. It now
decodes the read once (a NAND2) and ORs it into each bit with a NAND2, bit 8 on
the o21ai with both A inputs joined, which halves the branches into the decode
logic. 39 nets, 35 of them routed, four tie nets trimmed; no violation. The
2.2 DEF (sha256 6ef50185...) is the same whenever the stage runs again from the
committed files::

   METAL: 54321 nets held as special wiring, 35 nets to route
   SLACK SPLIT PASS: own endpoints meet, no other endpoint lost more than 0.01 ns

================ =========================== =========================== ================== ==================
mode and corner  own worst setup (ns)        own worst hold (ns)         other setup change other hold change
================ =========================== =========================== ================== ==================
func, slow       0.4057 -> 0.4369            0.3063 -> 0.3408            -8.3 ps            -7.3 ps
func, fast       4.2342 -> 4.2418            0.1199 -> 0.1114            -2.4 ps            -2.3 ps
shift, slow      1.6894 -> 1.5883            0.3064 -> 0.3408            -8.3 ps            -7.3 ps
shift, fast      4.5355 -> 4.5001            0.1199 -> 0.1114            -2.4 ps            -2.3 ps
================ =========================== =========================== ================== ==================

The own worst setup is the decimated basis read registers', below the leaf that
took the gap flop, whose clock now comes 34 ps later. The own worst hold at the
fast corner is the same registers' scan input. Twelve own endpoints are untimed:
scan-enable pins held by the modes and reset pins tied high. The worst other
endpoints are the APB read data inputs, on the slow decode paths above, at
-8.3 ps (apb_prdata[17]) and -7.7 ps (apb_prdata[14]).

Masks
-----

make metal-check-gds flattens both GDS from the top cell and compares them layer
by layer (33 layers, 299 s); only these differ, all within Metal1 to Metal5 and
Via1 to Via4:

============== ============= ============= ============= ==============
layer          shapes (2.1)  shapes (2.2)  XOR polygons  XOR area (um2)
============== ============= ============= ============= ==============
Via1 (19/0)    3,774,012     3,774,027     86            2.1
Metal2 (10/0)  4,610,016     4,610,229     215           243.9
Via2 (29/0)    1,811,213     1,811,289     312           10.9
Metal3 (30/0)  1,849,852     1,850,323     240           380.1
Via3 (49/0)    921,585       921,752       191           6.9
Metal4 (50/0)  232,927       233,705       195           446.7
Via4 (66/0)    393,239       393,433       212           7.7
Metal5 (67/0)  61,835        62,192        104           411.0
============== ============= ============= ============= ==============

Metal1 holds 15 more shapes in 2.2, all inside 2.1's Metal1 (XOR empty), so
its mask is unchanged: eight masks change. Every base layer (NWell, Activ, the
implants, GatPoly, Cont), TopVia1, TopMetal1 and every other layer are
2.1's.

Checks seen to fail
-------------------

Each own check of the stage was run once on a bad input. The slack split
failed on M1 to M3 as recorded above. The net check, given a pattern without
the old D net of STATUS bit 7, printed ``NET CHECK FAIL`` with ``_08578_``
listed. The check of the frozen exceptions, given a copy of the configuration
that names spare_g15_flop_1, printed ``frozen exceptions in ... differ from the
change: spare_g15_flop_0 spare_g15_flop_1``. The record, spare and GDS checks
are sign-off's six faults of pimd_metal, all caught (run S15). The gap runs
fail on 2.1's RTL (doc/design_review.rst, row M-1).

What was not tried
------------------

A tapped net is routed whole, so its old wire moves; a branch added to the old
wire would disturb less, but the router here routes a net as a whole. The
capture front's gap wire to the core (887 um) is inherent in the change: the
gap starts in the capture front and is read in the core.
