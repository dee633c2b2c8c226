Release 2.0: the 153.6 MHz grade
================================

Release 2.0 runs clk_core at 6.510 ns in release 1.0's die and pins. The plan is
in the Pterosaur-PIMD specification, section Release 2.0. This record gives the
paths that failed at the start, the clock offsets, the RTL changes with what
each gained, the grade's layouts and the closure runs. Runs H0 to H6 belong to
the grade.

Starting paths (run H0)
-----------------------

The routed 1.0 database (layout R4, on the slow-corner parasitics of sign-off
run S6) was timed in the functional mode at both periods by
scripts/endpoint_slacks.tcl, and scripts/start_paths.py lists every endpoint
that fails at 6.510 ns with its slack at 8.138 ns (commit d921ebe):

.. code-block:: text

   PIMD_CORE_PERIOD=8.138 (then 6.510) PIMD_MODE=func STAGE_DB=.../6_final.odb \
       SPEF=.../slow_1p08V_125C.spef SLACK_MAX=2.5 ... scripts/endpoint_slacks.tcl
   python3 scripts/start_paths.py func_8.138.tsv func_6.510.tsv

704 endpoints fail, in 47 registers. Every one had less than 1.58 ns at
8.138 ns (the highest is 1.579 ns), as the plan's budget says. By unit:

.. list-table::
   :header-rows: 1
   :widths: 24 10 10 46

   * - unit (endpoint)
     - endpoints
     - worst slack
     - registers
   * - SRAM reads (core read data)
     - 270
     - -0.490
     - read_data of full basis, full receive, decimated basis and receive, residual
   * - peak unit
     - 142
     - -0.484
     - s2_power, best_*, entry_*
   * - correlator lanes
     - 133
     - -0.524
     - product_*_q, result_i/q, saturated
   * - subtraction unit
     - 91
     - -0.577
     - energy, sum_x/y, report_amplitude_q, report_distance, divider bits, remainder, state, energy_pair
   * - capture front (from ports)
     - 39
     - -0.313
     - port_tx_i/q_q, port_rx_i/q_q
   * - capture front (internal)
     - 15
     - -0.456
     - partial_high/low_*, sum_rx_q_q, sum_basis_q_q
   * - sequencer
     - 11
     - -0.288
     - coarse_threshold, fine_threshold, energy_floor, velocity
   * - candidate file
     - 3
     - -0.044
     - entry_q (insert, from insert_power)

The worst registers, with their slack at 6.510 and at 8.138 ns:

.. code-block:: text

   unit                register (endpoint)                         ends    6.510   8.138  worst start
   subtraction unit    u_core.u_subtract.energy                       9   -0.577   1.002  energy_pair
   correlator lanes    g_lane[*].u_lane.result_q                     42   -0.524   1.055  sum_first_q
   correlator lanes    g_lane[*].u_lane.product_qq_q                  7   -0.522   1.057  basis_q_q
   subtraction unit    u_core.u_subtract.sum_y                       10   -0.503   1.076  report_amplitude_i
   memory ports        u_core.u_full_basis.read_data                 64   -0.490   1.089  u_macro/A_DOUT
   peak unit           u_core.u_peak_unit.s2_power                    5   -0.484   1.096  s1_top_i
   correlator lanes    g_lane[*].u_lane.product_qi_q                  8   -0.456   1.123  basis_i_q
   capture front       u_core.u_capture.partial_high_i_q              3   -0.456   1.124  power_x_i_q
   subtraction unit    u_core.u_subtract.sum_x                        7   -0.454   1.125  report_amplitude_i
   capture front       u_core.u_capture.partial_low_q_q               3   -0.437   1.142  power_x_q_q
   subtraction unit    u_core.u_subtract.u_divider.bits              15   -0.426   1.154  u_divider.state
   ...
   capture front       u_core.u_capture.port_tx_q_q                  12   -0.313   1.266  cap_tx_q (port)
   ...
   candidate file      u_core.u_candidate_file.entry_q                3   -0.044   1.535  insert_power
   sequencer           u_core.u_sequencer.velocity                    1   -0.028   1.551  state

This list is the reason for each RTL change of the grade (below).

The capture ports show where 1.0's time goes: the capture registers take
their clock 0.27 ns before the port budget's reference (the early-derated
register clock against the late-derated mean), the scan flop's setup is
0.35 ns, and hold repair put a 0.62 ns delay cell on every input.

The locked testbench also failed on the unchanged 1.1 RTL at 6.510 ns: run
registers read COARSE_CYCLES 49,182 on RERUN and 49,181 on the first pass. The
feeder's stream readers take turns on a phase flop that ran freely from reset,
so a pass started on an odd cycle took one cycle more. In the grade the phase
starts at 0 with every pass, and every pass without a hit at lag 127 takes
49,181 cycles whatever the phase of START or RERUN.

Clock offsets on the 1.1 RTL (runs H1 to H3)
---------------------------------------------

Before any RTL change, the 1.1 RTL was taken through the grade's flow
(grade_153/config.mk, 1.0's die and pins, constraints at 6.510 ns) to see what
the clock tree alone can do. Slacks are at the slow corner on placement
estimates after the tree (``make grade-report-timing STAGE=4_cts``, commit
460c0e2).

H1 first hung the SRAM clocks at the planned 1.3 ns advance. The tree could
not give it: every macro hung on the root net, and the advance came to 0.717
to 0.997 ns. 192 SRAM read endpoints and 7 capture inputs failed, worst
-0.205 ns (full receive). The read registers' own fan-out had 2.1 to 3.8 ns
of slack, so flow/late_clocks.tcl moves their clock pins behind buffer chains
until they sit 0.4 ns past the registers' mean. With that the SRAM reads were
met and the worst endpoint was -0.004 ns.

==================================== ========== ==========
clock report (H1, slow corner)       planned    measured
==================================== ========== ==========
SRAM read registers past the mean    0.400 ns   0.376 ns
capture registers past the mean      0.400 ns   0.386 ns
macro clock advance on its registers 1.3 ns     0.878 to 1.167 ns
==================================== ========== ==========

The capture registers were planned 0.4 ns late. H2 tried 0, 0.2 and 0.4 ns at
the flow's hold margin of 0.1 ns and again at 0.05 ns. The worst capture setup
slack after the tree:

=================== ========== ========== ========== ================
hold margin         0 ns late  0.2 ns     0.4 ns     hold cells (0 / 0.2 / 0.4)
=================== ========== ========== ========== ================
0.10 ns             +0.003     +0.026     +0.002     467 / 486 / 508
0.05 ns             +0.086     +0.031     +0.006     313 / 341 / 375
=================== ========== ========== ========== ================

A later clock gains nothing here. The capture bus has a minimum input delay of
0 ns, so every picosecond that the capture clock comes later at the fast corner
must be bought back with hold delay on the input, and a delay cell costs about
2.8 times its fast-corner delay at the slow corner, where a clock buffer costs
about twice. The grade therefore only brings the capture registers up to the
mean arrival (CAPTURE_CLOCK_DELAY = 0) and uses a hold margin of 0.05 ns. The
plain register stage after the capture registers stays in the RTL. This
departs from the plan's 0.4 ns (design-review row G-1).

H3 routed the 1.1 RTL with these settings. Sign-off's timing checks (slack,
clocks, electrical, sdc, constrained, exceptions, frozen) all passed on it:
setup +0.026 ns, hold +0.060 ns, with the 23 endpoints under +0.1 ns all on the
capture inputs. The repair at 6.510 ns alone thus closes the 1.1 RTL, with
nothing to spare. The RTL changes below buy the margin.

RTL changes (commits adc2bc9, 5afa13b)
--------------------------------------

Each change answers a register of the starting list. Slacks are synthesis
estimates at 6.510 ns (``make grade-synth``), which run 0.5 to 0.75 ns below
the routed layout on these paths; before is the 1.1 RTL, after is the grade's.

.. list-table::
   :header-rows: 1
   :widths: 14 46 10 10 20

   * - unit
     - change
     - before (ns)
     - after (ns)
     - latency
   * - correlator lanes
     - Booth digits registered at the operand stage, carry-save products, carry-select complex sum; the saturating accumulators stay one-cycle loops with a carry-select adder whose clamp is ready before the last carry
     - -1.028
     - +0.660
     - none
   * - capture front
     - plain register stage after the capture registers, valid and trigger delayed alike; carry-save squares and products
     - -0.954
     - +0.345
     - +1 to started, +3 to writes and done
   * - peak unit
     - power in three stages, best peak tracked on the retires, insert sent one cycle after its list write
     - -1.224
     - +0.341
     - +2 to the list write, +3 to the insert
   * - candidate file
     - one-cycle insert kept; each entry compares the next insert's power a cycle ahead (insert path)
     - +0.59
     - +2.37
     - none in the file
   * - subtraction unit
     - multiply-add, residual subtract and distance in registered parts; energy in carry-save form; divider steps in three parts
     - -0.972
     - +0.270
     - +5 to CHECK, a divide 57 cycles instead of 19
   * - sequencer
     - registered settings load and best-peak compare
     - -0.014
     - +0.255
     - none
   * - feeder
     - stream-reader phase starts at 0 with every pass
     - +0.166
     - +0.510
     - none

Synthesis went from 40,251 to 44,546 cells and from 6,536 to 7,662 registers.
The synthesis tool gives up slack for area until its own estimate just passes,
so a single 32-bit add or compare, however written, came out 0.2 to 0.6 ns
short; the wide adds are therefore written as registered parts of 8 to 16 bits
or in carry-save form, and some intermediate nets of the lanes and the capture
front carry a keep attribute.

The locked testbench passes at 6.510 ns (16 of 16), with COARSE_CYCLES 49,183
on every run (1.1: 49,181 or 49,182 by the phase of START). The grade's own
bench (tb/pimd_grade_tb.sv) passes at 6.510 and 8.138 ns.

Layouts (runs H4 to H6)
-----------------------

H4 placed the RTL with the sequencer and subtraction changes only: the placed
slack without the SRAM reads, whose advance comes only with the tree, was
+0.096 ns. H5 added the peak unit and candidate file and was routed: +0.202 ns
on the flow's own extraction, and the own checks passed on it (four-state, scan
shift, candidate ports, equivalence).

H6 is the grade's RTL in full (commit 5afa13b, flow of ca925cd):

================================ ==========================================
figure                           H6
================================ ==========================================
synthesis                        44,546 cells, 7,662 registers
placed cells                     51,604 (scan flops 7,662, buffers 5,410)
utilization before repair        56.79% (58.21% with it)
placed slack without SRAM reads  +0.217 ns (judged against -0.326 ns, 5%)
read skew, macro pin to reads    1.286 to 1.557 ns (1.0: 0.538 to 0.891)
capture registers past the mean  -0.008 ns slow, +0.029 ns fast
global route                     4 tracks over on 4 edges
detailed route                   0 violations
setup, flow's extraction         +0.058 ns (all 58 capture inputs under
                                 +0.25 ns, every other endpoint over it)
================================ ==========================================

Closure (runs P8, P9)
---------------------

On H6 only the capture inputs were under the closure margin. The register paths
kept at least 0.25 ns, so the closure stage (grade_153/closure.tcl) repaired
nothing there. The capture inputs were a class of their own. With both corners
in one session, as the flow times them, their budgets read 0.07 ns better for
setup and 0.04 ns worse for hold than in sign-off's one-corner sessions (the
same path read +0.081 and +0.108 ns in the flow, +0.007 and +0.146 ns in
sign-off). The tree stage had therefore put more hold delay on them than the
fast corner needs. grade_153/capture_hold.tcl times them at the fast corner
alone and lists each delay cell for removal, or else for a smaller cell, while
the path keeps 0.03 ns of hold, and the closure stage applies the list with
repair kept off those nets.

============================================ =========== ========== ===========
capture inputs (sign-off, slow setup,        router      round 1    round 2
fast hold)                                   (own STA)   (P8)       (P9)
============================================ =========== ========== ===========
delay cells removed / made smaller           --          25 / 0     25 / 22
worst setup slack                            +0.008      +0.007     +0.051
worst hold slack                             +0.086      +0.024     +0.024
============================================ =========== ========== ===========

Round 1 removed only whole cells and left the worst path's cell, whose removal
would have left 0.0299 ns. Round 2 also swaps a cell for a smaller one
(dlygate4sd2 to buf_1 on 22 paths).

Sign-off (runs S8 to S10)
-------------------------

S8 ran the whole sign-off of 2.0 on H6 after closure in the working tree: 31
checks passed and only the record failed, for want of a pimd_153 row. S9 ran
``make signoff SIGNOFF_FLAGS_2_0=--record`` in a clean checkout of commit
1d38c99. It rebuilt the 2.0 layout with the same DEF and synthesis netlist as
H6 (and 1.0's and 1.1's as R4 and X4), passed the grade's own checks (floorplan
and scan targets, four-state on RTL, synthesis and routed netlists, scan shift
through four chains of 1,916 and 1,915 flops, the candidate file's per-port
report, equivalence of the routed netlist with the grade's RTL, the views
check, the abstract check against 1.0 and the grade's own benches) and ended
with SIGNOFF PASS pimd_153 (31 checks), recording its figures. S10 ran the
release bars on S9's build and record: SIGNOFF PASS, 32 checks, nothing open.
runs/signoff_runs.rst has the excerpts.

The per-port report of the candidate file at 6.510 ns on the routed slow
extraction (the views' report of S9):

.. code-block:: text

   port   slack_ns  starts  ends  worst path
   R0        3.074       4    10  u_core.u_candidate_file.r0_index_q[0] -> u_core.u_feeder.centre[4]
   R1        3.410       4    10  u_core.u_candidate_file.r1_index_q[0] -> u_core.u_peak_unit.r1_data_q[8]
   R2        2.962       4    12  u_core.u_candidate_file.r2_index_q[0] -> u_core.u_subtract.update_lag[4]
   R3        0.884       4    40  u_core.u_candidate_file.r3_index_q[0] -> u_core.r3_data_q[0]
   W0        1.082      65   682  u_core.u_candidate_file.update_index_q[1] -> u_core.u_candidate_file.entry_q[252]
   W1        1.754      75   640  u_core.u_subtract.update_valid -> u_core.u_candidate_file.entry_q[252]

W0 now counts the file's own look-ahead registers among its starts and ends
(65 and 682 against 37 and 640 in 1.0). The placed-slack floor of the grade
(-0.326 ns) was seen to fail once on a bad input: with the floor set to
+0.5 ns, the placed report of H6 ended "placed slack without SRAM reads 0.217 ns
is under the floor of 0.5 ns" and failed. The grade's utilization window was
seen to fail the same way, with 1.0's window on H6 ("utilization 56.79% before
repair lies outside 51.5% to 53.5%").

What was not checked: the extra DRC rules ran in S8 and S9 but not in the
release run S10; density is not checked; the SRAMs are black boxes in DRC and
LVS; the RTL check leaves two constant carry-save bits to random cycles; scan
capture is not timed.
