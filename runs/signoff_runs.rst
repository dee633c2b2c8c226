Whole sign-off runs
===================

Run S1: the first whole run
---------------------------

``signoff run signoff/pimd.toml`` on the layout of run R1 (RTL of commit
053d052, flow of commit 63a3cda). 27 checks passed: bench, coverage, mutants,
gatesim, size, structure, equiv, placement, macros, grid, routing, antenna,
power, IR drop, DRC, LVS and every timing check. Three failed.

.. code-block:: text

   FAIL  crossings    6 of 7 items passed, 258 s
           fail unlisted/func: 1 crossings with no [[crossing]] entry:
           u_apb_regs.prdata_q[19] (pclk) to scan_out[3] (clk_core).
   FAIL  rtl          5 of 6 items passed, 1245 s
           fail registers: 544 of 6447 registers' next states differ from the RTL:
           u_core.u_lane_array.retire_entry_q[0], ... and 539 more
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for pimd

The crossing came from the scan chains. Chain 3 ran from clk_core flops into
pclk flops and so ended on a pclk flop, while the scan_out budgets count from
clk_core. The stitching now puts each chain's pclk flops first, so every chain
ends in clk_core, and the lockup latch sits where pclk hands over to clk_core.

The RTL check failed on register names, not on logic. Synthesis names a
register that drives a module output after its own instance
(``u_core.u_feeder.group_entry``), while the check's reading of the RTL names
it after the parent's net (``u_core.group_entry``). 97 RTL registers and 70
netlist registers found no partner, and everything they feed then differed. The
equivalence checker proves the same routed netlist equal to the RTL in 8 s
(``make check-equivalence`` on the views' netlist), so the feeder, lane array
and sequencer registers are listed under ``[[retimed]]`` in
``signoff/pimd.toml``. With that entry the check passed on the same layout
(``--only rtl``, 614 s), with 303 of 21,164 compare points left to 20,000
random cycles (the capture front's split multipliers).

The record check needs a first run with ``--record``, which S2 is.

============================= ===================================
figure (S1)                   value
============================= ===================================
setup slack (func, slow)      +0.921 ns
hold slack (all modes)        +0.071 ns
clock skew / latency          0.187 / 1.591 ns
power (workload)              36.1 mW
IR drop                       0.11% (1.35 mV)
mutants caught                93% of all, 80% of control
lines / branches covered      99.2% / 98.2%
router markers                0
============================= ===================================

Run S2: signed off
------------------

``signoff run signoff/pimd.toml --record`` on the layout of run R3 (RTL of
commit 4194d73, flow of commit 5c2d292 with the new floorplan and chain order,
the ``[[retimed]]`` entry of S1 in the configuration). A rebuild from commit
5d76e4d gives a DEF and netlist byte-identical to R3's.

.. code-block:: text

   PASS  crossings    7 of 7 items passed, 188 s
   PASS  slack        39 of 39 items passed, 209 s
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed, 868 s
   PASS  lvs          11 of 11 items passed, 1236 s
   PASS  rtl          7 of 7 items passed, 1406 s
           note: not a full proof: 303 of 21164 compare points rest on 20000
           random cycles (u_core.u_capture.partial_high_i_q[10], ...)
   PASS  drc          3 of 3 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pimd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

============================= =============== ===============
figure                        S1 (layout R1)  S2 (layout R3)
============================= =============== ===============
setup slack (func, slow)      +0.921 ns       +1.279 ns
setup slack (shift, slow)     --              +2.399 ns
hold slack (worst, fast)      +0.071 ns       +0.076 ns
hold slack (slow)             --              +0.207 ns
clock skew / latency          0.187 / 1.591   0.139 / 1.514 ns
clock slew (typical)          60.7 ps         52.9 ps
power (workload)              36.1 mW         36.9 mW
IR drop                       0.11%           0.12% (1.45 mV)
placed cells                  48,244          48,025
cell area                     799,728 um²     797,013 um²
wire length                   2.80 m          2.77 m
mutants caught (all, control) 93%, 80%        97%, 80%
lines, branches covered       99.2%, 98.2%    99.6%, 98.7%
============================= =============== ===============

What S2 does not cover: the SRAMs are the kit's black boxes in DRC and LVS,
and their timing rests on the kit's Liberty views. IR drop is static, with the
supplies ideal at every TopMetal1 pin shape of the block (27 for VDD, 28 for
VSS), where the chip grid's TopMetal2 will join them. The block uses 0.12% of
the 3% budget, and the rest is the chip grid's. Power comes from the workload
run without cell delays, so glitch power is left out. Five mutants survive,
and tb/survivors.rst explains why no port can show them. The RTL check rests
on random cycles for 303 compare points in the capture front's split
multipliers, which the equivalence run proves.

Run S3: make signoff from a fresh clone
---------------------------------------

``make signoff`` in a fresh clone of commit 66371ad: synthesis to GDS, the
hand-off views and their read-back, the project's own checks on the routed
layout (four-state reset on the RTL, the synthesized and the routed netlist,
scan shift through the four chains, the candidate file's ports, equivalence of
the routed netlist with the RTL), then the whole sign-off. The rebuilt DEF is
byte-identical to run R3's, every own check passes, and sign-off ends with
``SIGNOFF PASS pimd: 30 passed``, now including the record check against
runs/signoff.csv (18 of 18 figures within their bounds).

Run P4: sign-off checks on layout R4
------------------------------------

``signoff run --only`` on the routed layout of run R4, with every check but
DRC, LVS, the RTL check, the bench, coverage, mutants and gate-level
simulation, to judge the layout before the whole run. Twenty checks passed,
setup at +1.002 ns (func, slow), hold at +0.073 ns, IR drop 0.127% and power
36.3 mW. The goals check could not judge coarse_lane_cycles, which comes from
the bench, and failed as it must:

.. code-block:: text

   ERROR goals        1 of 2 items passed, 0 s
           error coarse_lane_cycles: this run measured no figure bench_coarse_cycles

The die-area goal passed at 3,045,980 um². The crossings check passed with the
settings registers under their new names.

Run F1: the planted faults
--------------------------

``signoff run --only faults`` with the layout of R4 in the build. Each
``[[fault]]`` is planted in a copy of the project, and each own check that
passes on the clean copy failed with its message:

========================= =================================== ==================================================
fault                     own check                           what it printed
========================= =================================== ==================================================
irq_done_no_reset         four-state reset run (RTL)          irq_done x
scan_enable_tied_low      scan shift through every chain      bits unknown or wrong
slow_read_port            candidate file's per-port report    MISS R0: slack -...
turned_macro              floorplan and scan-target check     u_core.u_full_receive.u_macro is turned R90
views_dropped_arc         views read-back and timing          cap_setup: no model arc at cap_valid
mutant_97                 white-box checks                    core: answer_cycles_q changed with no core_request
mutant_101                white-box checks                    subtraction unit: update_valid not low in the core reset
mutant_107                white-box checks                    crossing: core_address_q changed with no synchronized request
========================= =================================== ==================================================

The first try of this run failed on views_dropped_arc, because the views check
itself failed on the clean copy of R4 (run V2 in views.rst). Every fault runs in
seconds, so none is kept for the release alone.

Run S4: make signoff from a clean checkout
------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 1c69e5c,
with an empty build folder: synthesis to GDS, the hand-off views, the floorplan
check, the white-box checks, the own checks on the routed layout, the views
check at both corners, the whole sign-off with ``--record``, and the path
report. It took 3,766 s (63 min), most of it in sign-off, where DRC alone ran
3,341 s. The rebuilt DEF and netlist are byte-identical to run R4's
(sha256 f825355d... and 07efb660...). Every own check passed, and sign-off
ended:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 901 s
   PASS  lvs          11 of 11 items passed, 972 s
   PASS  drc          3 of 3 items passed, 3341 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       8 of 8 items passed, 85 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pimd: 30 passed; not applicable: frozen, rebuilt, levels, record

============================= =============== ===============
figure                        S2 (layout R3)  S4 (layout R4)
============================= =============== ===============
die                           2,123.52 x      2,137.44 x
                              1,436.40 um     1,425.06 um
die area (goal 3,050,300)     3,050,224 um²   3,045,980 um²
setup slack (func, slow)      +1.279 ns       +1.002 ns
setup slack (shift, slow)     +2.399 ns       +2.046 ns
hold slack (worst, fast)      +0.076 ns       +0.073 ns
hold slack (slow)             +0.207 ns       +0.181 ns
clock skew / latency          0.139 / 1.514   0.233 / 1.748 ns
clock slew (typical)          52.9 ps         73.4 ps
power (workload)              36.9 mW         36.3 mW
IR drop (VDD)                 0.12% (1.45 mV) 0.127% (1.52 mV)
placed cells                  48,025          48,286
cell area                     797,013 um²     798,512 um²
wire length                   2.77 m          2.77 m
registers paired (rtl)        6,525, with     6,533, no
                              [[retimed]]     entry
mutants caught (all, control) 97%, 80%        97%, 80%
lines, branches covered       99.6%, 98.7%    99.6%, 98.7%
faults caught                 --              8 of 8
============================= =============== ===============

Worst paths
~~~~~~~~~~~

``make report-paths`` on S4's parasitics. Five worst setup endpoints in the
func mode at the slow corner:

====== ================================================= ===================================================== =================
slack  start                                             end                                                   units
====== ================================================= ===================================================== =================
+1.002 u_core.u_subtract.energy_pair[2]                  u_core.u_subtract.energy[29]                          subtraction unit
+1.055 u_core.u_lane_array.g_lane[0].u_lane.sum_first_q  u_core.u_lane_array.g_lane[0].u_lane.result_q[25]     correlator lanes
+1.057 u_core.u_lane_array.g_lane[1].u_lane.basis_q_q[5] u_core.u_lane_array.g_lane[1].u_lane.product_qq_q[22] correlator lanes
+1.076 u_core.u_subtract.report_amplitude_i[6]           u_core.u_subtract.sum_y[27]                           subtraction unit
+1.089 u_core.u_full_basis.u_macro/A_DOUT[11]            u_core.u_full_basis.read_data[11]                     SRAM, memory port
====== ================================================= ===================================================== =================

In the shift mode at the slow corner the five worst are recovery checks from
rst_core_n to the sequencer's velocity registers, all at +2.045 to +2.046 ns.
The scan ports have over 36 ns to spare at 20 MHz.

Five worst hold endpoints at the fast corner, the same in both modes:

====== ========================================= ============================================ =========================
slack  start                                     end                                          units
====== ========================================= ============================================ =========================
+0.073 u_core.u_capture.decimated_basis_data[18] u_core.u_decimated_basis.u_macro/A_DIN[18]   capture front, SRAM
+0.074 u_core.source_power_q[0][18]              u_core.u_subtract.report_amplitude_q[14]/SCD results, subtraction unit
+0.078 u_core.u_peak_unit.list_data[23]          u_core.u_coarse_list.read_data[30]/SCD       peak unit, memory port
+0.079 u_core.u_capture.decimated_basis_data[2]  u_core.u_decimated_basis.u_macro/A_DIN[2]    capture front, SRAM
+0.080 u_core.u_sequencer.fine_threshold[2]      u_core.u_sequencer.fine_threshold[0]/SCD     sequencer
====== ========================================= ============================================ =========================

Worst slack of each port group (func mode; scan ports: func for setup, as the
scan budgets of the func mode count there):

============ ========================= ========== =====================================================
group        setup, slow               hold, fast worst setup path
============ ========================= ========== =====================================================
capture bus  +1.266 ns                 +0.134 ns  cap_tx_q[12] to u_core.u_capture.port_tx_q_q[8]
APB inputs   +6.446 ns                 +0.159 ns  apb_paddr[0] to u_apb_regs.settings_fine_threshold[3]
APB outputs  +9.514 ns                 +0.169 ns  u_apb_regs.apb_prdata[5] to apb_prdata[5]
irq_done     +2.688 ns                 +0.358 ns  u_core.u_sequencer.irq_done to irq_done
scan inputs  +2.962 ns (shift +37.444) +0.109 ns  scan_in[0] to u_apb_regs.hold_address_q[11]
scan outputs +3.874 ns (shift +36.480) +0.215 ns  u_core.u_subtract.energy[23] to scan_out[2]
============ ========================= ========== =====================================================

The candidate file's per-port report of the hand-off views (slow corner, on
the slow extraction of the routed block):

==== ====== ===================================== ====================================
port slack  start                                 end
==== ====== ===================================== ====================================
R0   +4.771 u_core.u_candidate_file.r0_index_q[1] u_core.u_feeder.centre[1]
R1   +5.195 u_core.u_candidate_file.r1_index_q[1] u_core.u_peak_unit.r1_data_q[6]
R2   +4.582 u_core.u_candidate_file.r2_index_q[1] u_core.u_subtract.update_lag[6]
R3   +2.238 u_core.u_candidate_file.r3_index_q[1] u_core.r3_data_q[20]
W0   +1.535 u_core.u_peak_unit.insert_power[1]    u_core.u_candidate_file.entry_q[138]
W1   +3.049 u_core.u_subtract.r2_index[0]         u_core.u_candidate_file.entry_q[298]
==== ====== ===================================== ====================================

The next tenth of a nanosecond of setup would not come from one path. The five
worst endpoints lie within 87 ps of each other in three units: the subtraction
unit's energy accumulator and amplitude sums, both lanes' product and result
registers, and the full-rate basis memory's read register. The first two are
adder and multiplier chains, so a tenth there means a synthesis target 0.1 ns
tighter on those units, which costs area in the lanes, the largest units. The SRAM read path rests on the kit's
access time, and the only layout lever on it is more clock advance for that
memory, which would eat into the hold of its inputs. Hold is the closer margin:
the worst is +0.073 ns at the decimated basis memory's data inputs, which the
clock advance trades against the read paths, so neither can be bought from the
other.

What S4 does not cover: the SRAMs are the kit's black boxes in DRC and LVS, and
their timing rests on the kit's Liberty views. DRC ran without the density
rules. IR drop is static, with the supplies ideal at every TopMetal1 strap of
the block (28 for each net). Power comes from the workload run without cell
delays, so glitch power is left out. Five mutants survive the sign-off draw
(25, 97, 101, 107, 112); the white-box checks catch three of them, as the
faults check shows. The RTL check rests on 64 random runs of 20,000 cycles for
303 compare points in the multipliers, squarers and power sums, which the
equivalence run proves.

Run S5: the release run
-----------------------

``signoff run signoff/pimd.toml --release`` in the clone of run S4, on its
build, with ``runs/signoff.csv`` as S4 recorded it (commit 2917382 holds the
same file). The release bars allow nothing open, and no row stands in a
pending list. It took 1,208 s and ended:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1084 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  faults       8 of 8 items passed, 114 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pimd: 31 passed; not applicable: frozen, rebuilt, levels

A release of over 10,000 cells runs the kit's main DRC rules (590) without the
extra ones. The extra rules ran in S4 (862 rules in all) on the same GDS and
found nothing. Every figure of the record lies within 2% of S4's, as it must
on the same layout.

Release 1.1 runs
================

Run P6: the ECO layout without the function group
-------------------------------------------------

``signoff run signoff/pimd_eco.toml`` with every check but the function group
(lock, design, bench, coverage, mutants, gatesim) and the record, on a copy of
the ECO's build of layout X4 (commit 4b568b7, ``-D eco=build/eco_snap``). The
testbench patch was not yet in, so the workload that power and IR drop run
was the 1.0 bench's, which stops on the new ID:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 292 s
   ERROR power        0 of 1 items passed, 349 s
           error run: the workload test=workload fails on the final netlist:
           BENCH FAIL 254.271 ns workload: ID reads 0x50490202
   PASS  rtl          7 of 7 items passed, 777 s
   PASS  lvs          11 of 11 items passed, 1040 s
   PASS  drc          3 of 3 items passed, 3981 s
   ERROR goals        5 of 6 items passed, 0 s
           error coarse_lane_cycles: this run measured no figure bench_coarse_cycles
   PASS  faults       1 of 1 items passed, 23 s
   SIGNOFF FAIL pimd_eco (not signed off): 22 passed; failed: power, ir, goals

The other 17 checks passed: size, placement, structure, grid, antenna,
parasitics, electrical, slack, corners, crossings, macros, equiv, constrained,
clocks, exceptions, sdc and routing. DRC ran the kit's extra
rules too and found nothing. The RTL check compared 21,217 points of the ECO
netlist with the patched RTL, 303 of them (the capture front's split
multipliers, as in 1.0) on random cycles. The faults check caught the moved
abstract pin. Goal cells_added (225 of at most 378), cells_removed (124 of
149), cells_moved (0) and nets_rerouted (642 of 946) passed, with the die area.

Run B2: the patched bench on the ECO layout
-------------------------------------------

``signoff run signoff/pimd_eco.toml --only lock,design,bench,coverage,mutants,gatesim``
on the same build, with the testbench patch (commit 4c2e8b1). All six checks
passed: the twelve bench runs in 28 s, lines 99.6% and branches 98.7% covered,
29 of 30 mutants caught (97%) and 17 of 20 in control logic (85%), and the
gate-level simulation of the ECO netlist in 593 s. The survivors are in
tb/survivors.rst, section Release 1.1 draw.

Run S6: make signoff of both releases from a clean checkout
-----------------------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 7ee9cf5, with
an empty build folder. It built release 1.0 from the RTL to GDS, the ECO from
the patched RTL and the 1.0 database, and the views of both, then ran 1.0's own
checks and sign-off and 1.1's own checks and sign-off. It took 144 minutes.

The 1.0 DEF and netlist are byte-identical to run R4's, and the ECO's DEF to run
X4's (same MD5 sums). The own checks passed on both: floorplan and scan targets,
white-box checks, four-state reset on the RTL, the synthesized and the routed
netlist, scan shift through the four chains, the candidate file's per-port
report, equivalence with the RTL, the views check, and for 1.1 the frozen
exceptions against the ECO's record and the abstract check. The sign-off runs
ended:

.. code-block:: text

   signoff run signoff/pimd.toml --record --out build/signoff/pimd
   figures: bench_coarse_cycles=49182 bench_lanes=2 synth_cells=39817 ...
     power_mw=36.343 period_ns=8.138 setup_slack_ns=1.0022 hold_slack_ns=0.072747 ...
   SIGNOFF PASS pimd: 30 passed; not applicable: frozen, rebuilt, levels, record

   signoff run signoff/pimd_eco.toml --record --out build/signoff/pimd_eco
   PASS  frozen       7 of 7 items passed, 431 s
   PASS  mutants      2 of 2 items passed, 708 s
   PASS  drc          3 of 3 items passed, 3965 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       1 of 1 items passed, 8 s
   figures: bench_coarse_cycles=49182 bench_lanes=2 synth_cells=39762 ...
     power_mw=36.381 period_ns=8.138 setup_slack_ns=1.0022 hold_slack_ns=0.073147 ...
   SIGNOFF PASS pimd_eco: 31 passed; not applicable: rebuilt, levels, record

The 1.0 rows of ``runs/signoff.csv`` came out as S4 wrote them, and the 1.1 rows
are new. Release 1.1 measured 48,387 placed cells, 36.4 mW on the workload,
0.127% static IR drop on VDD, 0.233 ns of clock skew, 97% and 85% of the
mutants caught and 99.6% of lines and 98.7% of branches covered. The ECO's
figures are those of P5 and P6: 225 cells added, 124 removed, none moved or
resized, 642 nets rerouted. DRC ran the kit's extra rules on both GDS and found
nothing. The survivors of the 1.1 draw are in tb/survivors.rst.

What was not checked is as for release 1.0 (run S4), and in 1.1 the routing of
1.0 nets that the change does not touch is not held by the frozen check.

Run S7: the release run of 1.1
------------------------------

``signoff run signoff/pimd_eco.toml --release`` in the clone of run S6, on its
build, with ``runs/signoff.csv`` as S6 recorded it (commit 50105b2 holds the
same file). Nothing stands in a pending list. It took 21 minutes and ended:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1252 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       1 of 1 items passed, 6 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pimd_eco: 32 passed; not applicable: rebuilt, levels

The extra DRC rules ran in S6 on the same GDS and found nothing.

Run S8: the whole sign-off of 2.0 in the working tree
-----------------------------------------------------

``signoff run signoff/pimd_153.toml`` on layout H6 after closure, with the
grade's views built first (commit ca925cd, 84 minutes beside run C3 and the
first hour of S9). Every check passed but the record, since
``runs/signoff.csv`` had no row for pimd_153 yet; run S9 wrote them. Excerpt:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 45 s
   PASS  slack        39 of 39 items passed, 241 s
   PASS  frozen       4 of 4 items passed, 486 s
   PASS  power        4 of 4 items passed, 851 s
   PASS  mutants      2 of 2 items passed, 1003 s
           note: all: 93.3% by the design's own bench alone, which is what binds at a release
           note: control: 90.0% by the design's own bench alone, which is what binds at a release
   PASS  ir           2 of 2 items passed, 1043 s
   PASS  rtl          7 of 7 items passed, 1113 s
           note: not a full proof: 2 of 24593 compare points rest on 20000 random cycles
           (u_core.u_subtract.tree_carry_q[0][28], u_core.u_subtract.tree_carry_q[0][29])
   PASS  lvs          11 of 11 items passed, 1425 s
   PASS  drc          3 of 3 items passed, 4874 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       1 of 1 items passed, 22 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for pimd_153: run once with --record, and commit it
   SIGNOFF FAIL pimd_153 (not signed off): 31 passed; failed: record; not applicable: rebuilt, levels

Figures: setup +0.051 ns and hold +0.024 ns (both on capture inputs), 53,559
placed cells, 50.4 mW on the workload at 6.510 ns (13.8 mW of it in the
clock), IR drop 0.308% (3.70 mV on VSS), coarse_lane_cycles 98,366, clock
latency 1.738 ns and skew 0.596 ns. The two compare points that the RTL
check leaves to random cycles are bits of the subtraction unit's carry-save
tree that are constant in every run (kept by synthesis's register policy).

``make grade-report-paths SIGNOFF_OUT=build/signoff/pimd_153`` on the same
parasitics, func mode:

.. code-block:: text

   port groups, worst setup slack (slow)
   capture bus    0.052 ns (cap_rx_q[13] to u_core.u_capture.port_rx_q_q[13]$_DFF_P_/D)
   APB inputs     6.865 ns (apb_paddr[8] to u_apb_regs.settings_energy_floor[31]$_DFFE_PN0P_/D)
   APB outputs    9.536 ns (u_apb_regs.apb_prdata[11]$_DFFE_PN0P_/Q to apb_prdata[11])
   irq_done       1.848 ns (u_core.irq_done$_DFF_PN0_/Q to irq_done)
   port groups, worst hold slack (fast)
   capture bus    0.024 ns (cap_rx_q[5] to u_core.u_capture.port_rx_q_q[5]$_DFF_P_/D)
   irq_done       0.160 ns (u_core.irq_done$_DFF_PN0_/Q to irq_done)

On the sign-off run's slow parasitics only 83 endpoints of the grade lie under
+0.4 ns: the 58 capture inputs (+0.052 to about +0.35 ns) and 25 SRAM read
registers of the full-rate receive memory (from +0.383 ns). Every register
path of the logic has more than 0.4 ns. The next tenth of a nanosecond on the
capture inputs would need either less OCV on the capture registers' clock path
(they take their clock 0.2 ns before the port budget's late-derated reference)
or a scan flop with less setup than sg13g2_sdfrbpq_1's 0.33 ns.

Run S9: make signoff of the three releases from a clean checkout
----------------------------------------------------------------

``make signoff SIGNOFF_FLAGS_2_0=--record`` in a fresh clone of commit
1d38c99, with an empty build folder, 133 minutes in all. It built the three
layouts and 1.0's views, then signed off 1.0 and 2.0 side by side and 1.1 after
1.0. The DEFs of 1.0 and 1.1 equal those of R4 and X4 (and S6), and the 2.0
DEF and synthesis netlist equal H6's after closure (sha256 of the DEF
c5c33ff7de1acf83...). Every own check passed on the three layouts. The
command ended:

.. code-block:: text

   release 1.0: exit 0
   SIGNOFF PASS pimd: 31 passed; not applicable: frozen, rebuilt, levels
   release 2.0: exit 0
   SIGNOFF PASS pimd_153: 31 passed; not applicable: rebuilt, levels, record
   release 1.1: exit 0
   SIGNOFF PASS pimd_eco: 32 passed; not applicable: rebuilt, levels

From the 2.0 run:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 566 s
   PASS  frozen       4 of 4 items passed, 580 s
   PASS  power        4 of 4 items passed, 1379 s
   PASS  mutants      2 of 2 items passed, 1420 s
   PASS  ir           2 of 2 items passed, 1513 s
   PASS  drc          3 of 3 items passed, 3938 s
           note: density was not checked
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       1 of 1 items passed, 3 s
   N/A   record       (recording)

The 2.0 figures went into ``runs/signoff.csv`` under pimd_153 (16 rows); the
1.0 and 1.1 rows stand as S6 wrote them, and both runs' record checks passed
against them. The extra DRC rules ran on all three GDS.

Run S10: the release run of 2.0
-------------------------------

``signoff run signoff/pimd_153.toml --release`` in the clone of run S9, on its
build, with ``runs/signoff.csv`` as S9 recorded it. Nothing stands in a
pending list. It took 18 minutes, beside S9's 1.1 run, and ended:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 658 s
           note: survivor 1 (all): ...pimd_subtract.sv:568: 'energy[31:16] == energy_floor[31:16]' stuck at 0 ...
           note: survivor 23 (all): ...pimd_lane.sv:312: ...sum_i_q[21] inverted ... acc_i_clamped_plain ...
   PASS  drc          3 of 3 items passed, 1070 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       1 of 1 items passed, 2 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pimd_153: 32 passed; not applicable: rebuilt, levels

A release counts the locked bench alone, so the two survivors that the grade's
own bench catches show here again, with the bars met (28 of 30, 18 of 20).

Run S11: the whole sign-off of 2.1 in the working tree
------------------------------------------------------

``signoff run signoff/pimd_spare.toml --record`` on layout SP6 in the working
tree at commit 06b6b15, 84 minutes, with the 1.0 views and the 2.1 views built
for the faults. Every check of the design passed, the constrained and clock
checks with the spare flops' clock pins tied low among them, and the frozen
check of ports, pins, pin order, outline, placement and the clock tree against
the routed 2.0 layout:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 283 s
   PASS  clocks       16 of 16 items passed, 506 s
   PASS  constrained  19 of 19 items passed, 506 s
   PASS  frozen       7 of 7 items passed, 638 s
   PASS  lvs          11 of 11 items passed, 1679 s
   PASS  drc          3 of 3 items passed, 4972 s
   FAIL  goals        6 of 7 items passed, 0 s
           fail nets_rerouted: 315 (at most 0)
   FAIL  faults       4 of 5 items passed, 85 s
           fail spare_abstract_moved_pin: the command exited with 2 and did not print 'ABSTRACT DIFFERS: pin apb_paddr[0]: shapes'
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL pimd_spare (not signed off): 29 passed; failed: goals, faults; not applicable: rebuilt, levels, record

The frozen figures were cells added 1,197, moved, removed and resized 0, and
nets rerouted 315. That figure counts every net whose wiring differs from the
start, new nets included, so it is the 315 tie nets, and the goal was set to
0 on the reading that it counted only changed nets of the start; make
spare-check-nets holds the 2.0 nets themselves. The goal is now 315. The fault
moved the first pin shape of the 2.1 abstract, which lists its supply pins
first, so the abstract check failed as it should but named VDD; the fault now
expects that name. Setup and hold were 2.0's: +0.051032 ns (2.0: +0.05113) and
+0.024136 ns (+0.0241), power 50.380 mW (50.377 mW), IR drop 0.308%. The 16
figures went into runs/signoff.csv under pimd_spare.

Run S11b: frozen, goals and faults after the fix
------------------------------------------------

``signoff run signoff/pimd_spare.toml --only frozen,goals,faults`` at commit
ec4f1cc on layout SP6: the frozen check and the five faults passed, and the
five goals of the frozen figures passed (nets rerouted 315 of at most 315).
The two goals of the locked limits (coarse-pass cycles and die area) need
figures that only the bench and size checks give, so that partial run ended
with them as errors; run S13 passed all seven.

Run S13: the release run of 2.1
-------------------------------

``signoff run signoff/pimd_spare.toml --release`` on layout SP6 and the build of
S11, in the working tree at commit ec4f1cc with S11's record, 26 minutes:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed, 1512 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       5 of 5 items passed, 62 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pimd_spare: 32 passed; not applicable: rebuilt, levels

Nothing was open. The extra DRC rules, which the release run leaves out, ran in
S11 on the same GDS and passed.

Run S12: make signoff of the four releases from a clean checkout
----------------------------------------------------------------

``make signoff SIGNOFF_FLAGS_2_1=--record`` in a fresh clone of commit
7347d73, with an empty build folder, 184 minutes in all. It built the four
layouts and 1.0's views, then signed off 1.0 and 2.0 side by side and 1.1 and
2.1 after them. After S11 had shown the two faults of the 2.1 configuration,
and before the 2.1 run began, the clone was fast-forwarded to commit ec4f1cc,
which changes only signoff/pimd_spare.toml (the nets-rerouted goal and the
abstract fault's message); the layouts had been built from 7347d73, whose
files ec4f1cc does not change. The DEFs of 1.0, 1.1 and 2.0 equal those of S9
(sha256 f825355d..., cfe7b82d..., c5c33ff7...), and the 2.1 DEF equals SP6's
(57a0ee21...). The 2.1 checks before its sign-off run:

.. code-block:: text

   func_slow: 18421 endpoints, 15672 slacks changed, worst change -0.0097 ns, 0 new endpoints
   func_fast: 18421 endpoints, 10334 slacks changed, worst change -0.0027 ns, 0 new endpoints
   SLACK CHANGES PASS: no endpoint lost more than 0.01 ns
   NET CHECK PASS: every net of the start is unchanged
   frozen exceptions match the spare record
   SPARE CHECK PASS
   spare flops 126, 0 on a chain, 0 inputs not tied
   FLOORPLAN CHECK PASSED
   SCAN SHIFT PASS
   netlist equals the RTL
   ABSTRACT PASS: size, class and 164 pins with their shapes are equal

The command ended:

.. code-block:: text

   release 1.0: exit 0
   SIGNOFF PASS pimd: 31 passed; not applicable: frozen, rebuilt, levels
   release 2.0: exit 0
   SIGNOFF PASS pimd_153: 32 passed; not applicable: rebuilt, levels
   release 1.1: exit 0
   SIGNOFF PASS pimd_eco: 32 passed; not applicable: rebuilt, levels
   release 2.1: exit 0
   SIGNOFF PASS pimd_spare: 31 passed; not applicable: rebuilt, levels, record

From the 2.1 run: frozen 7 of 7 (the clock tree's exceptions allow the 126
tied spare flops), goals 7 of 7, faults 5 of 5, DRC with the kit's extra rules
in 3,364 s. Its 16 figures under pimd_spare equal those that S11 wrote, which
the release commit keeps; the record checks of 1.0, 2.0 and 1.1 passed against
their committed rows.

Run S14: make signoff of 1.0, 2.0, 1.1 and 2.1 from a clean checkout
--------------------------------------------------------------------

``make signoff`` in a fresh clone of commit 1884885 (release 2.1), with an
empty build folder and an empty HOME, 190 minutes. It rebuilt the four
layouts and signed them off two at a time while release 2.2 was made in the
working tree:

.. code-block:: text

   release 1.0: exit 0
   SIGNOFF PASS pimd: 31 passed; not applicable: frozen, rebuilt, levels
   release 2.0: exit 0
   SIGNOFF PASS pimd_153: 32 passed; not applicable: rebuilt, levels
   release 1.1: exit 0
   SIGNOFF PASS pimd_eco: 32 passed; not applicable: rebuilt, levels
   release 2.1: exit 0
   SIGNOFF PASS pimd_spare: 32 passed; not applicable: rebuilt, levels

The record check of each release passed against its committed rows. The
commits after 1884885 change shared check scripts (the floorplan and scan
check, the scan chain report, the scan shift and spare checks, the spare map
and the net check) only where a record of used spares is given; the floorplan
and scan check of 1.0, and the spare, net and floorplan checks of 2.1, were run
again with the final scripts in the working tree and print what they printed
before.

Run S15: the whole 2.2 sign-off in the working tree (failed)
------------------------------------------------------------

``signoff run signoff/pimd_metal.toml --record`` on layout M4, beside the
second pair of S14 and the layouts of S16. After 26 minutes, with 22 checks
passed, the kernel's out-of-memory handler killed it: with the two runs of
S14 and the own checks of S16 the machine's 47 GB ran out. A watchdog then
paused S16 whenever less than 4 GB was free (once, for four minutes), and S16
took the place of S15 as the recorded run.

Run S16: make signoff-2.2 from a clean checkout
-----------------------------------------------

``make signoff-2.2 SIGNOFF_FLAGS_2_2=--record`` in a fresh clone of commit
4258aec, with an empty build folder and an empty HOME, 142 minutes. While
its layouts were building, the clone was fast-forwarded to commit 3d0431d,
which changes the fault entries of signoff/pimd_metal.toml and two folder
lines of metal_22/checks.mk, so that its checks and sign-off ran with them.
It rebuilt the five layouts, the 2.2 DEF identical to layout M4 (sha256
6ef50185...), built the views of the five releases, and passed the own checks
of 2.2 (slack split, net check, exception check, GDS layers, spare check,
floorplan and scan check, four-state, scan shift, candidate ports,
equivalence, views, abstract and the gap runs):

.. code-block:: text

   SLACK SPLIT PASS: own endpoints meet, no other endpoint lost more than 0.01 ns
   NET CHECK PASS: every net of the start is unchanged, but those the pattern names
   frozen exceptions match the change's new clock sinks
   GDS LAYERS PASS: no layer outside Metal1 to Metal5 and Via1 to Via4 differs
   used spare cells 15 in the layout, 15 in the record, groups with used cells g15 g29 g55
   SPARE CHECK PASS
   scan chains 1916, 1916, 1916, 1915 of 7663 scan flops
   used spare flops 1: spare_g15_flop_0 on chain 1
   FLOORPLAN CHECK PASSED
   SCAN SHIFT PASS
   PASS  slack        39 of 39 items passed, 276 s
   PASS  equiv        6 of 6 items passed, 338 s
   PASS  frozen       12 of 12 items passed, 520 s
           note: clock_tree: frozen.except allows 1 changes
   PASS  mutants      2 of 2 items passed, 994 s
           note: all: 93.3% by the design's own bench alone, which is what binds at a release
   PASS  rtl          7 of 7 items passed, 1104 s
   PASS  drc          3 of 3 items passed, 3411 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       6 of 6 items passed, 498 s
   SIGNOFF PASS pimd_metal: 31 passed; not applicable: rebuilt, levels, record

Setup +0.0510 ns and hold +0.0242 ns, both at the capture inputs as in 2.1;
power 50.39 mW, IR drop 0.308%, clock skew 0.596 ns, 54,756 placed cells, 39
nets rerouted. The DRC ran the kit's extra rules too. Its 16 figures under
pimd_metal in runs/signoff.csv are the ones the release commit keeps.

Run S17: the release run of 2.2
-------------------------------

``signoff run signoff/pimd_metal.toml --release`` on the build and record of
S16, in the clone at commit 3d0431d, 28 minutes:

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  frozen       12 of 12 items passed
   PASS  drc          3 of 3 items passed, 1165 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       6 of 6 items passed, 531 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pimd_metal: 32 passed; not applicable: rebuilt, levels

Nothing was open. The release run's DRC leaves out the kit's extra rules, which
S16 ran on the same GDS and passed.

Run S18: make signoff of the five releases from a clean checkout
-----------------------------------------------------------------

``make signoff SIGNOFF_JOBS=2`` in a fresh clone of commit a67a563, with an
empty build folder, on a new machine, 250 minutes. It rebuilt the five layouts
and their views, ran the project's own checks of each release and the sign-off
command on each configuration, two at a time:

.. code-block:: text

   release 1.0: exit 0
   SIGNOFF PASS pimd: 30 passed; not applicable: lock, frozen, rebuilt, levels
   release 2.2: exit 0
   SIGNOFF PASS pimd_metal: 31 passed; not applicable: lock, rebuilt, levels
   release 2.0: exit 0
   SIGNOFF PASS pimd_153: 31 passed; not applicable: lock, rebuilt, levels
   release 1.1: exit 0
   SIGNOFF PASS pimd_eco: 31 passed; not applicable: lock, rebuilt, levels
   release 2.1: exit 0
   SIGNOFF PASS pimd_spare: 31 passed; not applicable: lock, rebuilt, levels

The clone sat outside the project's usual place, so the lock comparison had
nothing to compare with and was not applicable; ``signoff lock`` passes in the
working tree and in CI. Workload power came out as before: 36.343 mW (1.0),
36.381 mW (1.1), 50.377 mW (2.0), 50.380 mW (2.1) and 50.395 mW (2.2). The 2.2
run's per-instance power and parasitics are the baseline of release 2.3
(runs/power_23.rst). The DRC took 60 to 70 minutes of each run.

Runs S19 to S21: sign-off of release 2.3 in the working tree
------------------------------------------------------------

S19, ``signoff run signoff/pimd_power.toml --record`` on layout L4 (commit
b4e924b), 44 minutes: 29 checks passed, drc in 2,186 s. The fault check failed
on one entry, whose command, the project's proof against 2.2's RTL, does not
pass on the clean copy (it is inconclusive), so the entry was taken out of the
configuration (commit cc924ef) and the proof stands in signoff/pending. S19
recorded 2.3's figures in runs/signoff.csv.

.. code-block:: text

   ERROR faults       7 of 8 items passed, 104 s
           error power_gate_enable_low: the command fails without the fault
   figures: ... power_mw=16.872 ... setup_slack_ns=0.056571 hold_slack_ns=0.039322
   SIGNOFF FAIL pimd_power (not signed off): 29 passed; failed: faults

S20, ``signoff run signoff/pimd_power.toml --release`` on the same layout and
configuration, 17 minutes, failed on the mutant bar alone:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 501 s
           fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent)
   SIGNOFF FAIL pimd_power (not signed off): 30 passed; failed: mutants

At a release only the locked bench counts. S19, where the grade's runs and the
gap runs count as well, caught 26 of the same 30 (86.7%). The survivors of the
locked bench are the subtraction unit's high-half floor compare and one bit
of the lanes' clamped adder, which the grade's or gap runs catch in S19,
another bit of the clamped adder, the sequencer's copy of ENERGY_FLOOR with
bit 13 stuck at 0, bit 1 of a stream reader's write
pointer inverted, and the lane array's stream 1 gate with its reset-window
term stuck at 1. The last only opens a gate more often, which changes no
output, but the proof that would set it aside did not finish. The 2.3 bench
patch may change only the expected ID, so no test was added, and the release
bar stays unmet.

S21, ``signoff run signoff/pimd_power.toml`` on the same layout with the
configuration of commit cc924ef, 41 minutes, beside S20 and a CI run:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 624 s
   PASS  drc          3 of 3 items passed, 1881 s
   PASS  faults       7 of 7 items passed, 37 s
   SIGNOFF PASS pimd_power: 31 passed; not applicable: frozen, rebuilt, levels

Release 2.3 is thus signed off in the working tree but not released, and
``make signoff`` from a clean checkout has not run with it.

Runs S22 to S24: the reset guard's layouts
------------------------------------------

These ran in the working tree on a new machine, on layouts rebuilt from the
committed files, each through its ``make signoff-X.Y`` target with
``--record`` (the own checks first, then the whole sign-off), two or three
side by side. The record The reset guard's flags gives the layouts.

S22, ``make signoff-1.1 SIGNOFF_FLAGS_1_1=--record`` at commit 9dba794 on
layout R5 (1.1 laid out again with 1.0's flow and pins), 35 minutes of
sign-off after the own checks:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 496 s
   PASS  drc          3 of 3 items passed, 1789 s
   figures: ... power_mw=36.243 ... setup_slack_ns=1.2652 hold_slack_ns=0.0904
   SIGNOFF PASS pimd_eco: 30 passed; not applicable: frozen, rebuilt, levels, record

S23, ``make signoff-2.2 SIGNOFF_FLAGS_2_2=--record`` at commit 5f83522 on
layout L9 (2.2 laid out again as 2.1 was):

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 298 s
   PASS  drc          3 of 3 items passed, 1821 s
   PASS  goals        7 of 7 items passed, 0 s
   figures: ... power_mw=50.886 ... setup_slack_ns=0.12064 hold_slack_ns=0.033395
   SIGNOFF PASS pimd_metal: 31 passed; not applicable: rebuilt, levels, record

S24, ``make signoff-2.3 SIGNOFF_FLAGS_2_3=--record`` at commit 6850989 on
layout L10 (2.3 rebased on the mended sources) failed on mutants alone:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 753 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
           note: all: 76.7% by the design's own bench alone, which is what binds at a release
   figures: ... power_mw=16.637 ... setup_slack_ns=0.23743 hold_slack_ns=0.027965
   SIGNOFF FAIL pimd_power (not signed off): 29 passed; failed: mutants

The draw on the rebased RTL moved: of its survivors, three are those of S19
and S20 (ENERGY_FLOOR's copy, a stream reader's write pointer, a lane sum's
clamp carry), one is the stream gate's reset-window term, and one is new, the
test-mode bypass of the pclk side's unregistered core reset copy, which no
port can show (Surviving RTL mutants, section Release 2.3). The miss stands in
signoff/pending as pimd_power:mutants, and make power-idle-signoff then passed
(run W4).

S25 to S27, ``make signoff-1.0``, ``signoff-2.0`` and ``signoff-2.1`` in the
working tree at commit 3500b81, on layouts rebuilt from the committed files
with the narrowed reset crossing entries, side by side with a CI run:

.. code-block:: text

   SIGNOFF PASS pimd: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS pimd_153: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS pimd_spare: 32 passed; not applicable: rebuilt, levels

Their figures equal S18's (1.0: +1.002 ns, +0.073 ns, 36.34 mW; 2.0 and 2.1:
+0.051 ns, +0.024 ns, 50.38 mW). ``make signoff`` of the six releases in one
run from a clean checkout was not run after these changes.
