Release 2.3 power runs
======================

Release 2.3 cuts the grade's workload power by clock gating the banks that
load seldom. This record holds the baseline of 2.2, the gates written so far,
the first layout and what is still open. Release 2.3 is not signed off.

Baseline: release 2.2 (run W1)
------------------------------

The split comes from the per-instance power of S18's 2.2 sign-off run (typical
corner, the workload at 6.510 ns), read by scripts/power_split.py with the
routed netlist. The instances add up to sign-off's 50.395 mW. Cells that the
layout added without a unit name take the unit of what they drive.

.. code-block:: text

   unit                            flops  clock tree  clock gates  logic   sram   total
   u_apb_regs                      0.792       0.000        0.000  0.031  0.000   0.823
   u_core                          6.569       0.251        0.000  0.069  0.000   6.890
   u_core.u_candidate_file         4.514       0.000        0.000  0.003  0.000   4.517
   u_core.u_capture                1.132       0.000        0.002  0.098  0.000   1.233
   u_core.u_feeder                 5.666       0.000        0.000  0.353  0.000   6.019
   u_core.u_lane_array             4.147       0.000        0.009  1.834  0.000   5.989
   u_core.u_peak_unit              6.648       0.000        0.000  0.005  0.000   6.653
   u_core.u_sequencer              1.033       0.000        0.000  0.001  0.000   1.035
   u_core.u_subtract               0.909       0.000        0.002  0.091  0.000   1.002
   six SRAMs with read registers   2.101       0.000        0.000  0.065  0.448   2.614
   five synchronizers              0.051       0.000        0.000  0.000  0.000   0.051
   (clock tree)                    0.002      13.567        0.000  0.000  0.000  13.569
   total                          33.565      13.818        0.013  2.549  0.448  50.395

Flops and the clock tree take 94% of the power. The largest banks that load
seldom (share of cycles in which their flops change, from sign-off's activity)
are the candidate file's entries (640 flops, 4.165 mW, no change seen), the
sources' power, distance, amplitude and lag (800 flops, 5.1 mW, none seen),
the feeder's basis and stream entries (576 flops, 3.35 mW, 1.1 to 2.4%) and
the SRAM read registers (352 flops, 2.1 mW, 0.1 to 5.7%).

Idle power of 2.2, with both clocks running for 4,096 clk_core cycles after a
measurement and the APB quiet, is 43.490 mW by scripts/idle_power.sh (same
corner, parasitics and power engine): flops 30.432 mW and clock tree
13.040 mW. Every pin of the netlist had activity in the window.

Gates written so far (run W2)
-----------------------------

The power patch gates 2,305 flops behind 45 gates in the core (the eight source
slots, the request, snapshot, word and answer registers, the restore
registers), the six SRAM read registers, the sequencer's settings copies and
coarse count, the feeder's basis and stream entries, and the APB block's
settings, memory pointer, request copy and answer registers. Each gate's
enable is a register or a short decode of registers, and each bank keeps 2.2's
next value with an assertion. Workload duties run from 0 (settings, sources,
restore) to 10.4% (the decimated SRAMs' read registers) and 22.0% (the coarse
count). On 2.2's RTL with the ID and power patches, the gap runs and the
grade's runs at 6.510 ns and the workload, registers, rerun, abort and core
reset runs pass with every assertion live.

First layout of the gated RTL (run L1)
--------------------------------------

The grade's flow and closure stage ran on the 2.3 RTL with the first half of
the power patch (49 gates, the four of 2.2 included), 4 threads. Synthesis
gave 44,616 cells and 7,678 registers with every gate kept under its own name;
placement 51,647 cells at 56.94% of 1.0's core before repair and 58.28% with
it, and the closed layout 53,193 cells. The floorplan and scan check passes:
chains of 1,920, 1,919, 1,920 and 1,919 flops, and all 49 gates with their
test enable on scan_en.

.. code-block:: text

   stage                          func setup  func hold  shift setup  shift hold
   placed (no SRAM reads)           +0.093
   clock tree (placement RC)        +0.129     +0.053     +1.759       +0.053
   global route                     +0.093     +0.071     +1.390       +0.071
   routed (corner extraction)       -0.045     +0.059     +1.508       +0.059
   after closure                    +0.142     +0.025     +1.508       +0.025

The routed miss was one capture input (cap_valid), which the closure stage
repaired. Every gate got a tree of its own, with 0.35 to 1.02 ns from gate to
bank, clock-pin slew at most 0.150 ns and fanout at most 8; the gates' enables
have at least 1.74 ns of setup slack. The SRAM read registers behind their
gates still reach their late clock (+0.368 ns past the mean against 0.4 ns).
Global route left 12 tracks over the derated capacity on 10 edges, none over
the physical capacity, and detailed routing ended with no violation, but the
routing was started without a stop to judge that overflow. Sign-off has not
run on this layout, and the figures above are the project's own.

Spare stage, views and checks on L1 (run L2)
--------------------------------------------

2.1's spare stage on the closed L1 layout placed 60 groups (1,140 cells, 300
tie nets) in 9.4 minutes. The spare check, the exception check (every closed
cell unchanged, only the record's groups added), the net check, the floorplan
and scan check (57.58%, 120 spare flops off the chains, 49 gates on scan_en),
the views and their read-back, the abstract against 1.0's (164 pins), the scan
shift through the four chains, the four-state checks and the candidate file's
ports (worst +1.230 ns) pass. The slack table fails: the worst endpoint,
u_subtract.tree_carry_q[0][39], lost 13.8 ps of setup at the slow corner
against the 10 ps bound (it keeps +1.39 ns), because the second round placed
groups beside nets that the first round's keep-apart list did not name. On
2.0's closed layout the same stage reproduces 2.1 exactly.

The equivalence of 2.3 with 2.2's RTL, gates taken as enables, is
inconclusive on both the synthesized netlist (134 s) and the routed one
(173 s): 1,749 registers find no partner, since a gated bank can power up with
a value that 2.2's registers never hold from the same inputs. A job that names
both resets ran out of its 1,500 s budget, still inconclusive. The routed job
does fail as it should on a layout with the capture gate's enable tied low
(not equivalent, 111 s). signoff/pimd_power.toml is drafted and validates, and
sign-off's lock and design checks pass on it; no other sign-off check has run.

Open
----

* The candidate file, the peak unit's stages and tracker, the lane array's
  chain, stream and retire registers, and the subtraction unit's control
  registers are not gated yet. Together they take about 17 mW in 2.2 (the
  candidate file 4.5, the peak unit 6.6 and most of the lane array's 4.1 mW of
  flops), and 2.3 needs them: the gates written so far are estimated to remove
  about 10 mW of flop power and 3 mW of tree, which leaves about 38 mW, over
  the 35.0 mW goal.
* The equivalence proof against 2.2's RTL is not decided, the spare stage
  misses the slack bound by 3.8 ps, and the idle check and sign-off of 2.3
  have not run.
* The enable mutants cover the gates written so far: make power-mutants ran
  the 18 rows of power_23/enable_mutants.tsv, each with one term of a gate's
  enable removed (or the enable cleared, where it is a single product), and
  every run failed on its own assertion (``enable mutants: 18 passed, 0
  failed``). Two rows of the feeder share the label entry_gate_covers, so
  those rows would also pass on the other's assertion.
