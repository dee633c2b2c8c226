Release 2.1: spare cells
========================

These runs put the spare groups of release 2.1 into the routed 2.0 layout
(the grade's database after closure, rebuilt from the committed files and
byte-identical to layout H6). The plan and the stage are described in
Pterosaur-PIMD specification, section Release 2.1. Every run was judged on the
stage's own reports: the free-site search, the router's violations, the
comparison of every 2.0 net's DEF entry and the slack of every endpoint against
2.0, one corner and one mode to a session.

Run SP1: the first placement
----------------------------

The first stage placed 65 groups of 19 cells at the centroids of 200 um tiles
and 100 um dense tiles. The tie nets' routing then stopped in pin access::

   [ERROR DRT-0073] No access point for spare_g04_nor2_0/B (sg13g2_nor2_1). 531 pins have none

A check of the placed DEF showed why: 1,072 cells overlapped 2.0 cells. The rows
are cut at the macros, so a row's place in the list of rows is not its height
above the lowest row, and the search had mapped keep-outs to the wrong rows. The
search now works on row slots (a row height each) that may hold several row
segments. Nine pins then still had no access, each under 2.0 Metal2 wiring. A
place now needs, for each signal pin, a Metal2 track over the pin with no 2.0
Metal2 shape within 0.45 um of it in that row (0.3 um let those nine through),
and no 2.0 Metal1 shape over the cell. Writing the routing session's DEF also
stopped (ODB-0465) on 2.0 patches 5 nm wide, which DEF's special wiring cannot
hold; the session now drops the held wiring before it writes, since only the
tie nets leave it.

Run SP2: the first routed 2.1
-----------------------------

The tie nets routed with no violation, 325 nets and 15.3 mm of wire, and every
one of 2.0's 54,034 nets kept its DEF entry word for word. The slack of 2.0's
endpoints did not hold:

=============== ======================= ===========================
mode and corner endpoints changed       worst change (ns)
=============== ======================= ===========================
func, slow      15,421 of 18,421        -0.0365 (setup)
func, fast      11,069                  -0.0213 (setup and hold)
=============== ======================= ===========================

Spare cells alone (the placed DEF before routing) changed no net's extracted
capacitance; the tie wires did. The nets beside and across them gained up to
6.2 fF, and a clock leaf next to the subtraction unit 2.4 fF, which moved every
register behind it. The fast-corner figure came from the ports: irq_done and
scan_out[0] lost 21 ps of setup and of hold at once. The layout tool's stand-in
for sign-off's mean-arrival procedure times the ports against the one register
whose clock arrival lies nearest the mean, and the nearest register changed
between the two layouts. The slack tables are therefore made by the open timer
on the DEFs, whose procedure takes the mean as sign-off does: the ports then moved
by 4 ps at most.

Runs SP3 to SP5: keeping the tie wires from 2.0's nets
------------------------------------------------------

Each run changed one thing and was judged on the worst endpoint at the slow
corner (the fast corner stayed within 4.5 ps throughout).

===== ================================================================ =========== =========
run   change                                                           tie wire    worst
===== ================================================================ =========== =========
SP2   none                                                             15.3 mm     -36.5 ps
SP3   tie nets at twice the spacing (a routing rule), ties at the      16.0 mm     -12.7 ps
      centroid of eight inputs taken along the rows
SP4a  three times the spacing, rows searched outwards from the point   13.4 mm     -13.4 ps
      until a row is farther than the best place (groups 31 x 30 um
      at the median, 196 um wide at worst before)
SP4b  1 um of cost for each 2.0 Metal2 or Metal3 wire over a place,    14.3 mm     -12.3 ps
      tie nets on Metal2 and Metal3
SP4c  3 um of cost a wire                                              15.4 mm     -17.6 ps
SP4d  Metal1 to Metal3 for the tie nets                                14.3 mm     -11.6 ps
SP5   a second round that keeps 22 nets apart with routing             --          stopped
      obstructions over their wires
===== ================================================================ =========== =========

The remaining losses sat on weak gates with slow inputs: in SP3 a NAND2 with a
0.51 ns input slew gained 0.8 fF on an 18 fF net and 9.6 ps of delay, from
three tie nets of one group crossing it. SP4c spread the groups, and longer tie
wires cost more than the wires they avoided. SP5's obstructions over the kept
nets (on their own layer and those beside it) left no way through: global
routing overflowed with 142 nets kept apart, and with 22 the router ended with
3,866 violations. That run also showed that the routing session did not stop
on violations; it now fails when its report is not empty.

Run SP6: two rounds, the derived plan
--------------------------------------

The groups now go to the centres of the tiles (the derived plan), and the
stage places and routes twice. The first round is timed against 2.0, and the
2.0 nets on the worst paths of the 29 endpoints that lost more than 7 ps, whose
capacitance grew by at least 0.2 fF (11 nets), are kept 5 um from every spare
cell in the second round. Routing is as in SP4b. With SP4b's 65 groups the two
rounds gave -9.1 ps; the table is the final plan's.

====================================== ========== ==========
figure                                 round 1    round 2
====================================== ========== ==========
groups, cells                          63, 1,197  63, 1,197
tie nets, wire                         315, --    315, 14.0 mm
router violations                      0          0
2.0 nets with another DEF entry        --         0
worst setup change, slow (ns)          -0.0154    -0.0097
worst change, fast (ns)                -0.0043    -0.0027
====================================== ========== ==========

::

   func_slow: 18421 endpoints, 15672 slacks changed, worst change -0.0097 ns, 0 new endpoints
   func_fast: 18421 endpoints, 10334 slacks changed, worst change -0.0027 ns, 0 new endpoints
   shift_slow: 18417 endpoints, 13717 slacks changed, worst change -0.0097 ns, 0 new endpoints
   shift_fast: 18417 endpoints, 9453 slacks changed, worst change -0.0027 ns, 0 new endpoints
   SLACK CHANGES PASS: no endpoint lost more than 0.01 ns

The tightest endpoints of 2.0 and those that lost most, before (2.0) and after
(2.1), in ns, func mode:

=================================================================== ======= ======== ========
endpoint                                                            check   2.0      2.1
=================================================================== ======= ======== ========
u_core.u_capture.port_rx_q_q[13] (capture input, tightest setup)    setup   +0.0511  +0.0510
u_core.u_capture.port_tx_i_q[2] (capture input)                     setup   +0.0674  +0.0673
u_core.u_capture.port_rx_q_q[5] (capture input, tightest hold)      hold    +0.0241  +0.0241
u_core.u_capture.port_rx_q_q[10] (capture input)                    hold    +0.0248  +0.0248
u_core.u_lane_array.g_lane[0].u_lane.sum_i_q[24] (SCD)              setup   +5.3920  +5.3823
u_core.u_peak_unit.s1_q[23]                                         setup   +5.4415  +5.4323
u_core.source_word_q[24]                                            setup   +1.8939  +1.8855
u_core.source_word_q[28]                                            setup   +2.4340  +2.4259
u_core.u_subtract.booth_digits_q[1][16]                             setup   +2.7537  +2.7462
u_core.source_word_q[16]                                            setup   +0.9735  +0.9663
=================================================================== ======= ======== ========

Setup is at the slow corner and hold at the fast corner. The full list of
changed slacks, 26,006 in the func mode, is the stage's report
(build/spare_21/slack_changes.txt).

The plan as placed: 15 dense tiles, 47 tiles with a group and one group for a
cell in the south-east corner that no tile's group reached. The placement's
earlier variants in the same run show how the rule was settled. Groups at the
cells' centroids with a cover pass along x and y needed 125 to 138 groups,
since a tile's corner lies exactly one pitch (200 um along x and y) from its
centre and any offset leaves it uncovered; with straight-line distance and a
dense tile taken where the dense units hold half of the cells (not a third),
the grid gives 63 groups. The spare check measured the worst standard cell at
154.6 um from a group (limit 200 um) and the worst cell of a dense tile at
77.7 um (limit 100 um). The floorplan and scan check gave 57.57% before repair
and 59.90% with it (the grade's window: 55.8 to 57.8% and 60.0%).

The project's own checks on SP6, seen to fail once on a bad input where they
are new:

====================================== ===================================== ==============================================
check                                  on SP6                                on a bad input
====================================== ===================================== ==============================================
floorplan and scan (spare-check-       PASSED: 126 spare flops, none on a    spare flop spare_g00_flop_0 is on chain 3
floorplan)                             chain, none untied
scan shift (spare-checks)              SCAN SHIFT PASS, 126 spare flops      SCAN CHAINS MISS: chain 3: spare flop
                                       off the chains                        spare_g00_flop_0 is stitched in
spare check (spare-check)              SPARE CHECK PASS                      group g01 lacks xor; tie net spare_g00_low_0
                                                                             has 9 loads, over 8; spare_g00_flop_1 input
                                                                             SCE floats
net check (spare-check-nets)           54,034 nets unchanged, 315 added      one 2.0 net moved by one track: 1 changed,
                                                                             NET CHECK FAIL
slack changes (spare-slack)            PASS, -9.7 ps                         SP2 to SP4: FAIL
four-state, candidate ports,           pass; ports R3 +0.884 ns, W0          --
equivalence (spare-checks, views)      +1.082 ns; netlist equal to the RTL
====================================== ===================================== ==============================================

The bad inputs are the fault scripts of tests/faults (spare_flop_on_chain,
spare_input_floating, spare_cell_missing, spare_tie_overload) on copies of the
SP6 database or DEF, and a DEF with one 2.0 wire moved by 0.48 um.

What stays unchecked: the slack report covers the func and shift modes at the
slow and fast corners with the project's extraction, which is sign-off's
extractor with sign-off's scaling; sign-off itself reports the worst figures,
not each endpoint. A later change that uses a group is not tried here.
