=============================
Pterosaur-PIMD release notes
=============================

Release 2.3
===========

Release 2.3 is the 153.6 MHz grade laid out again for power: release 2.2's
function, reset guard included, with revision 4 in the ID (0x504914NN), 2.0's
clocks, port budgets, scan, throughput and candidate-file ports, and 1.0's
die, pins, SRAM rows and abstract. 87 new clock gates put 4,257 flops that
load seldom on gated branches of the tree, and the workload takes 16.637 mW at
the typical corner, 67.3% below 2.2's 50.886 mW (goal: at most 35.0 mW). It
idles at 9.200 mW, 20.8% of 2.2's 44.172 mW (at most half). 2.1's spare plan
is laid again on the routed 2.3 layout.

Run S24, ``make signoff-2.3 SIGNOFF_FLAGS_2_3=--record`` in the working tree
on layout L10 (the 2.3 patches rebased on the mended 2.2 sources), passed the
project's own checks of 2.3 and 29 sign-off checks, and recorded 2.3's
figures in ``runs/signoff.csv`` under ``pimd_power``. It failed on mutants:
the draw on the rebased RTL is caught 25 of 30 with every run (83.3%, at least
85%) and 76.7% by the locked bench alone, which is what counts at a release.
The miss stands in signoff/pending. 2.3 is therefore not signed off and not
released. The idle check (make power-idle-signoff) passed on S24's layout and
2.2's layout L9. The record `Release 2.3 power runs <../runs/power_23.rst>`__
gives the runs that made the gates, the record `The reset guard's flags
<../runs/reset_guard.rst>`__ those of this layout, and the specification and
the interface, sections Release 2.3, give the plan.

What changed
------------

* ID[11:8] reads 4. Nothing else changes at the ports or in the registers.
* Clock gates (the latch-based sg13g2_slgcp_1, each with its test enable on
  scan_en) sit in front of the candidate file's entries, the peak unit's
  stages and trackers, the lane array's chain, stream and retire registers,
  the subtraction unit's control registers, the sources' result slots, the
  request, snapshot, word, answer and restore registers, the six SRAM read
  registers, the settings copies and the feeder's entries, and on pclk in
  front of the APB settings. Their enables and workload duties are listed in
  the specification, section Release 2.3.
* The capture port registers are placed beside their pins, and the spare
  stage placed 63 groups (1,197 cells) by 2.1's rules on the 2.3 layout. The
  spare map is in ``build/views_2_3``.

Main figures
------------

.. list-table::
   :header-rows: 1
   :widths: 30 56 8

   * - figure
     - release 2.3 (release 2.2)
     - run
   * - power on the workload, typical corner
     - 16.637 mW (50.886 mW)
     - S24, W4
   * - idle power, both clocks after a measurement
     - 9.200 mW (44.172 mW)
     - W4
   * - clk_core setup slack
     - +0.237 ns (+0.121 ns) at 6.510 ns, func, slow
     - S24
   * - hold slack
     - +0.028 ns (+0.033 ns), fast
     - S24
   * - placed cells, registers
     - 55,500 cells, 7,693 registers (55,042 cells)
     - S24
   * - utilization
     - 60.49% (59.94%)
     - S24
   * - static IR drop
     - 0.259%, 3.10 mV (0.296%)
     - S24
   * - clock skew, clk_core registers
     - 0.602 ns (0.542 ns)
     - S24
   * - scan chains
     - 1,924, 1,923, 1,923, 1,923 flops; 126 spare flops on none
     - L10
   * - candidate file's ports, worst
     - +1.037 ns, R3
     - L10
   * - spare groups
     - 63
     - L10
   * - mutants caught, all and control
     - 83.3% with every run, 76.7% by the locked bench alone, 100% of the
       control draw (96.7%, 95.0%)
     - S24
   * - lines and branches covered
     - 99.7%, 99.0% (99.7%, 98.9%)
     - S24

Known limitations and weaknesses
--------------------------------

* The proof that 2.3 equals 2.2's RTL with each gate taken as its bank's
  enable is open: three jobs ended inconclusive (EQ1 to EQ3), and the item
  stands in signoff/pending. The routed netlist is proved equal to the 2.3
  RTL, and the assertions on 2.2's next value, live in every bench and gap
  run, with 47 mutated enables that each fail their own assertion, stand in
  for the proof.
* Several enables are exact only in the states the design reaches (the peak
  unit's stage chain, the lane array's samples and streams, the subtraction
  unit's slots, the feeder's entries, the SRAM read registers).
* The SRAM read registers' and the lane array's gates are open through reset
  and one cycle after it, where the plan first had every enable register
  reset closed. ENERGY_FLOOR and its copy open their gates until the first
  edge after reset, since the bench's simulator missed their reset otherwise.
* The APB settings gates decode the APB inputs directly. Sign-off times them
  as clock-gating checks at 20 ns.
* Some banks of eight or more flops that load in under half of the cycles
  stay on the free clock: the feeder's stream readers, slot and generator
  registers (about 190 flops, about 1.1 mW), the candidate file's look-ahead
  compares (32 flops) and the capture unit's counters (34 flops).
* The spared layout's floorplan check allows 61% with repair, where the
  placement check keeps 60%.
* The fault that ties a gate's enable low is no longer in the sign-off
  configuration, because its check is the open proof; the proof job rejected
  that fault in run L2.
* Sign-off's mutant draw on the rebased 2.3 RTL is caught 25 of 30 with the
  gap and grade runs (83.3%, the bar is 85%) and 76.7% by the locked bench
  alone; the survivors are in `Surviving RTL mutants
  <../tb/survivors.rst>`__, section Release 2.3, and the miss stands in
  signoff/pending.
* Those of release 2.2 below hold for 2.3 as well.

Release 2.2
===========

Release 2.2 is release 2.1's function with the capture-gap bit STATUS[7], an
ID that reads the grade and the revision (0x504913NN), and the reset guard of
release 1.1 (the design review, row H-1). It is laid out again from its
sources the way 2.1 was made: the grade's flow and closure stage, then 2.1's
spare stage, with 1.0's die, pins, SRAM rows and abstract. Its views replace
those of the metal-only 2.2 of runs S16 and S17, which was 2.1's layout with
15 spare cells rewired and had the reset-state flags' fault; that layout's
scripts and rules (metal_22/metal_only.mk) are kept outside the build and ran
at commit 63b4ff8. The ID is the same, so parts of the two can't be told
apart by software.

Run S23, ``make signoff-2.2 SIGNOFF_FLAGS_2_2=--record`` in the working tree
at commit 5f83522 on layout L9, passed the project's own checks of 2.2 and
ended with SIGNOFF PASS (31 checks), and recorded the figures in
``runs/signoff.csv`` under ``pimd_metal``. ``make metal-layout`` in a fresh
clone of commit 0cd3361 rebuilt the layout's DEF byte for byte (run RP1);
``make signoff`` of the six releases from a clean checkout was not run on this
layout. The specification
and the interface, sections Release 2.2, give the change, and the record `The
reset guard's flags <../runs/reset_guard.rst>`__ the runs of this layout.

What changed
------------

* STATUS[7] is set by a cycle without cap_valid between sample 0 and sample
  4,095 of a capture, cleared by START and a core reset, kept by RERUN and
  ABORT (the interface, section Release 2.2).
* ID[15:12] is the grade (1 for 153.6 MHz) and ID[11:8] the revision (3). 2.0
  and 2.1 parts read 0x504902NN, like 1.1, which is their limitation.
* The reset-state flags fall at a clock edge of the receiving domain, the
  core-side and sequencer guards wait a cycle more, and the last pclk guard
  cycle takes the core reset unregistered into PSLVERR alone (the
  specification, section The reset guard).
* The placement brings the capture port registers back beside their pins, as
  for 2.3, and the spare stage, with 2.1's plan, covers the cells outside the
  capture strip first. It places 63 groups (1,197 cells). An endpoint may
  lose more than 10 ps to the groups where it keeps 0.5 ns of slack; three
  SRAM address pins do (worst 18.2 ps, at 2.78 ns).
* The hand-off views of 2.2 are in ``build/views_2_2``, with the spare map of
  its 63 groups. The abstract equals 1.0's.

Main figures
------------

.. list-table::
   :header-rows: 1
   :widths: 30 56 8

   * - figure
     - release 2.2 (release 2.1)
     - run
   * - clk_core setup slack
     - +0.121 ns (+0.051 ns) at 6.510 ns, func, slow
     - S23
   * - hold slack
     - +0.033 ns (+0.024 ns), fast
     - S23
   * - placed cells, registers
     - 55,042 cells, 7,669 registers
     - S23
   * - power on the workload
     - 50.89 mW (50.38 mW), typical corner
     - S23
   * - static IR drop
     - 0.296% of 1.2 V (0.308%)
     - S23
   * - scan chains
     - 1,918, 1,917, 1,917, 1,917 flops; 126 spare flops on none
     - L9
   * - spare groups
     - 63, each within 200 um of every cell (100 um in the dense tiles)
     - L9
   * - mutants caught, all and control
     - 96.7%, 95.0% with every run
     - S23
   * - lines and branches covered
     - 99.7%, 98.9%
     - S23

Known limitations and weaknesses
--------------------------------

Those of release 2.1 below hold for 2.2, but the reset-state flags' fault,
which 2.2 mends, and with these changes and additions:

* 2.2's cells are placed and routed anew, so its masks, timing models and
  spare map are its own and not 2.1's.
* The spare stage's slack table allows a loss over 10 ps where the endpoint
  keeps 0.5 ns; 2.1's table allowed none, because it guarded a signed-off
  layout.
* In test mode the reset synchronizers pass the pins straight through, so the
  flags again fall at once there; the guard's protection holds in functional
  use.
* The RTL check leaves tree_carry_q[0][28..29] to random cycles, as in 2.0.


Release 2.1
===========

Release 2.1 is release 2.0 with 63 groups of spare cells (1,197 cells) in its
free sites, so that a later change to its function can be made in the metal
and via layers alone. Function, registers, ID, ports, pins, timing, abstract
and views are 2.0's. No 2.0 cell moved, was removed or changed size, and every
2.0 net keeps its wiring. Run S12, ``make signoff SIGNOFF_FLAGS_2_1=--record``
in a clean checkout of commit 7347d73 (fast-forwarded to ec4f1cc, which
changes only the 2.1 sign-off configuration, before the 2.1 run began), rebuilt
all four layouts (the 2.1 DEF byte-identical to SP6's), passed the project's
own checks of all four and ended with SIGNOFF PASS for all four configurations
(31 checks for 1.0 and 2.1, 32 for 2.0 and 1.1; 184 minutes). The release run
S13 (``signoff run signoff/pimd_spare.toml --release``) passed on the build and
record of run S11 with nothing open, 32 checks, in 26 minutes.

The figures of 2.1 are recorded in ``runs/signoff.csv`` under ``pimd_spare``.
The specification and the interface, sections Release 2.1, give the plan and
how a change uses the spare map, and the record
`Release 2.1: spare cells <../runs/spare_21.rst>`__ records how the groups went
in. The release commit changes no input of S12 but the record, which S12 wrote
identically, the documents, and comments in ``spare/`` (rebuilt, the 2.1 DEF
is byte for byte the same).

What changed
------------

* 63 groups, each of two scan flops with reset, a clock buffer of the tree's
  leaf cell, a buffer, a 2:1 mux, two NAND2, two NOR2, an XOR2, an a21oi, an
  o21ai, two inverters and five tie cells, one group for every 200 um tile of
  standard cells and every 100 um tile where the APB register file, the
  sequencer and the peak unit hold half of the cells. Every input is tied and
  every output open. The instances are named ``spare_<group>_<cell>``.
* The spare flops are on no scan chain and off the clock tree: the chains
  keep 1,916, 1,915, 1,916 and 1,915 flops.
* The groups go in by a scripted stage on the routed 2.0 database
  (``spare/``), which routes only the new tie nets, with every 2.0 net held.
* The hand-off views of 2.1 are in ``build/views_2_1`` and add the spare map.
  Its abstract equals 1.0's.

Main figures
------------

.. list-table::
   :header-rows: 1
   :widths: 30 56 8

   * - figure
     - release 2.1 (release 2.0)
     - run
   * - clk_core setup slack
     - +0.0510 ns (+0.0511 ns) at 6.510 ns, func, slow, capture input
     - S11
   * - hold slack
     - +0.0241 ns (+0.0241 ns), fast, capture input
     - S11
   * - worst change of any 2.0 endpoint
     - -9.7 ps setup at the slow corner, -2.7 ps at the fast corner (limit
       10 ps)
     - SP6
   * - cells added, moved, removed, resized
     - 1,197, 0, 0, 0
     - S11
   * - nets rerouted
     - the 315 new tie nets; 2.0's 54,034 nets word for word the same
     - S11, SP6
   * - placed cells, cell area
     - 54,756 (53,559), 933,115 um² (915,283 um²)
     - S11
   * - utilization of every cell but fill
     - 59.90% (59.28%)
     - SP6
   * - power on the workload
     - 50.38 mW (50.38 mW), typical corner
     - S11
   * - static IR drop
     - 0.308% of 1.2 V (0.308%)
     - S11
   * - farthest cell from a spare group
     - 154.6 um (limit 200 um), 77.7 um in the dense tiles (limit 100 um)
     - SP6
   * - scan chains
     - 1,916, 1,915, 1,916, 1,915 flops (the same), 126 spare flops on none
     - SP6

Known limitations and weaknesses
--------------------------------

Those of release 2.0 below hold for 2.1, with these additions:

* The tie wires slow the 2.0 nets beside and across them. The worst endpoint
  loses 9.7 ps of setup at the slow corner against the limit of 10 ps, so the
  margin is 0.3 ps (run SP6). The figure comes from the project's own tables of
  every endpoint, made with sign-off's extractor and scaling; sign-off itself
  reports the worst figures of each check, which equal 2.0's within that.
* The stage needs two rounds for it: the first round finds the 2.0 nets that
  its tie wires slow most, and the second keeps the groups 5 um away from
  them. A change of 2.0's layout needs both rounds again.
* Every clk_core leaf of the tree drives eight sinks, so the clock nets with a
  free slot that the spare map lists lie a level up the tree, 0.2 to 0.3 ns
  ahead of the registers' mean. A change that needs a flop near the mean
  splits a leaf onto the group's clock buffer. pclk has free slots near the
  APB register file only.
* Only one net of the scan-enable tree has a free slot, so the map points every
  group to it, up to about 1,900 um away. A change near another group takes its
  scan enable through the group's buffer from the nearest scan-enable net.
* Only chain 0 holds pclk flops, so a spare flop on pclk joins chain 0 whatever
  its length, or needs a lockup latch that no group holds.
* The spare flops power up in an unknown state; they drive nothing, and the
  four-state check passes with them.
* The floorplan check's limit on the utilization of every cell is 60.0%, and
  2.1 reaches 59.90%; the window leaves room for about ten more groups.
* The floorplan, scan shift and spare checks know the spare cells by their
  names (``spare_*``). A spare flop that a later change stitches into a chain
  would fail them as a spare on a chain, so the change renames the cells it
  uses, which needs no base layer. (Withdrawn in release 2.2: used cells keep
  their names and the checks take the change's record.)
* A metal-only change that uses the groups is not tried in this release
  (release 2.2 is the first).


Release 2.0
===========

Release 2.0 is the 153.6 MHz grade of release 1.1: the same function, results,
registers, ID and ports with clk_core at 6.510 ns, in release 1.0's die, pins
and SRAM rows, so that it drops into the same place in the chip floorplan.
Run S9, ``make signoff SIGNOFF_FLAGS_2_0=--record`` in a clean checkout of
commit 1d38c99 (133 minutes, the releases two at a time), rebuilt the 1.0 and
1.1 layouts byte for byte (the DEFs of runs R4 and X4) and the 2.0 layout
byte-identical to layout H6 after closure, passed the project's own checks of
all three releases, and ended with SIGNOFF PASS for all three configurations:
31 checks each for 1.0 and 2.0 and 32 for 1.1. It recorded the 2.0 figures in
``runs/signoff.csv`` under ``pimd_153``. The release run S10 (``signoff run
signoff/pimd_153.toml --release``) passed on the build and record of S9 with
nothing open, 32 checks including the record of S9's figures, in 18 minutes.
The release commit changes no input of S9 but the record that S9 wrote and the
documents. The interface, section Release 2.0, lists what 2.0 differs in
(clock, port timing, COARSE_CYCLES, range and velocity constant, views), and
the record `Release 2.0: the 153.6 MHz grade <../runs/grade_153.rst>`__
records how it was closed.

What changed
------------

* clk_core is 153.6 MHz (6.510 ns). The capture bus keeps its 5.29 ns input
  delay and irq_done its 3.7 ns output delay, and APB and scan are unchanged.
* COARSE_CYCLES reads 49,183 after a pass at two lanes, whatever the phase of
  START or RERUN, one more with a coarse hit at lag 126 and two more with one
  at lag 127. In 1.1 it read 49,181 or 49,182 by that phase. No other register
  value differs.
* The 512 samples of delay span about 440 m at 153.6 MHz, and VELOCITY = 859
  reports millimetres (1,073 at 122.88 MHz).
* The RTL is the 1.1 RTL with ``grade_153/rtl.patch``: carry-save and
  carry-select arithmetic in the lanes and the capture front, a plain register
  stage after the capture registers, three power stages in the peak unit, a
  look-ahead compare for the candidate file's one-cycle insert, split adds in
  the subtraction unit and its divider, registered loads in the sequencer, and
  a stream-reader phase that starts with every pass (the specification,
  section Release 2.0).
* The SRAM read registers take their clock 0.38 ns after the registers' mean,
  and the macro clocks hang on the root of the tree. A closure stage on the
  routed database trims the capture inputs' hold cells as the fast corner
  alone allows.
* The hand-off views of 2.0 are in ``build/views_2_0``, and its abstract equals
  1.0's.

Main figures
------------

.. list-table::
   :header-rows: 1
   :widths: 30 56 8

   * - figure
     - release 2.0 (release 1.1)
     - run
   * - clk_core setup slack
     - +0.051 ns at 6.510 ns (+1.002 ns at 8.138 ns), func, slow
     - S9
   * - hold slack
     - +0.024 ns (+0.073 ns), fast
     - S9
   * - irq_done port, setup and hold
     - +1.848, +0.160 ns (+2.687, +0.353 ns)
     - S9
   * - power on the workload
     - 50.4 mW (36.4 mW), typical corner
     - S9
   * - static IR drop
     - 0.308% of 1.2 V, VSS (0.127%)
     - S9
   * - placed cells
     - 53,559 (48,387)
     - S9
   * - mutants caught, all and control
     - 93%, 90% by the locked bench (97%, 85%)
     - S9
   * - lines and branches covered
     - 99.7%, 98.8% by the locked bench (99.6%, 98.7%)
     - S9
   * - coarse pass
     - 49,183 cycles with 2 lanes (49,181 or 49,182)
     - S9

Known limitations and weaknesses
--------------------------------

Those of releases 1.0 and 1.1 below hold for 2.0, with these changes and
additions:

* The capture inputs are the grade's tightest paths: +0.051 ns of setup and
  +0.024 ns of hold (run P9). The plan's 0.4 ns of late capture clock was tried
  and dropped, since the hold repair that it needs against the 0 ns minimum
  input delay cost more at the slow corner than it gave. A chip that moves
  the capture bus outside its 0 to 5.29 ns window breaks the grade.
* The layout flow times hold and setup of the ports with both corners in one
  session, where the capture budgets read 0.07 ns better for setup and
  0.04 ns worse for hold than in sign-off's sessions of one corner each. The
  closure stage works around it for the capture inputs only.
* The SRAM read paths rest on 1.34 to 1.41 ns of planned clock skew at the slow
  corner, and so on the kit's SRAM models, more than in 1.0.
* Synthesis gives up slack for area until its own estimate just passes, so
  wide adds are written as registered parts or in carry-save form, and some
  intermediate nets of the lanes and the capture front carry a keep attribute.
  A change of synthesis tool may need these looked at again.
* A divide in the subtraction unit takes 57 cycles instead of 19, and the
  grade has about 1,100 more registers than 1.1.
* The registers run's phase dependence noted under 1.1 is gone in 2.0: every
  pass without a hit at lag 126 or 127 takes 49,183 cycles.
* The two mutants that survived the first draw on the grade's RTL in new code
  (the energy floor's high-half compare and the lanes' clamped adder) are
  caught by runs of the grade's own bench; that bench does not count at a
  release (the record Surviving RTL mutants).
* The release run skips the kit's extra DRC rules; the whole sign-off run ran
  them on the 2.0 GDS.
* In test mode, where the reset synchronizers are bypassed, a presetn pulse
  shorter than one clk_core cycle can reset the settings while the core's
  command guard is open without the guard seeing it, so a command could
  start with reset settings. The window exists in 1.1 too; in 2.0 it comes a
  cycle later, since the settings copies load a cycle later. Outside test
  mode the guard always sees the reset. It was found by reading the RTL and
  is not covered by a test.
* The opening comment of the sequencer in the 2.0 and 2.1 sources says that
  the settings are copied with the command's sample. In the grade they are
  copied one cycle after it, as the specification's section Release 2.0
  says. The comment is left as released; 2.2 and 2.3 correct it
  (``eco/comments_2_2.patch``). Synthesis ignores it.
* The sign-off RTL check leaves two compare points to random cycles: bits of
  the subtraction unit's carry-save tree (``tree_carry_q[0][28]`` and
  ``[29]``) that are constant in every run and are kept only because
  synthesis keeps every register. About eight such constant flops sit in
  that tree.

Release 1.1
===========

Release 1.1 adds an interrupt enable and a new ID version, as integration asked
for, and the reset guard of the specification's section The reset guard, which
1.0 lacks (the design review, row H-1). It is laid out with 1.0's flow,
settings and constraints, and its pins take 1.0's placed locations, so the
ports, pins, outline, supply straps and abstract are 1.0's. Its views replace
those of the 1.1 of runs S6 and S7, an ECO on the routed 1.0 database with the
reset-state flags' fault; the ECO's rules (eco/eco_only.mk) and scripts are
kept outside the build and ran at commit 63b4ff8. The ID is the same, so
parts of the two can't be told apart by software.

Run S22, ``make signoff-1.1 SIGNOFF_FLAGS_1_1=--record`` in the working tree
at commit 9dba794 on layout R5, passed the project's own checks of 1.1 and
ended with SIGNOFF PASS (30 checks), and recorded the figures in
``runs/signoff.csv`` under ``pimd_eco``. ``make eco-layout`` in a fresh clone
of commit 0cd3361 rebuilt the layout's DEF byte for byte (run RP1); ``make
signoff`` of the six releases from a clean checkout was not run on this
layout. The interface, section
Changes from 1.0, lists the differences, and the record `The reset guard's
flags <../runs/reset_guard.rst>`__ gives the runs.

What changed
------------

* IRQ_ENABLE at 0x018: bit 0 DONE_ENABLE, read and write, reset value 1, a core
  register like IRQ. irq_done is the done-pending bit AND DONE_ENABLE, still
  from a clk_core register, and IRQ bit 0 reads the pending bit. With
  DONE_ENABLE at 1, software for 1.0 sees only the new ID and the timing of
  core transfers.
* The ID reads 0x50490202 (version 2).
* The reset-state flags fall at a clock edge of the receiving domain, the
  core-side and sequencer guards wait a cycle more, the core answers five
  cycles after a request, and the last pclk guard cycle takes the core reset
  unregistered into PSLVERR alone. A core access whose setup ends at the
  first pclk edge after rst_core_n falls gets PSLVERR after one or two wait
  states, and a core transfer may take one pclk cycle more.
* The RTL, testbench and four-state check changes are patches in ``eco/``. The
  1.0 sources are unchanged, and ``make layout`` still rebuilds the 1.0
  database.
* The hand-off views of 1.1 are built beside 1.0's, in ``build/views_1_1``, and
  the 1.1 abstract equals 1.0's.

Main figures
------------

================================ ========================================= =====
figure                           release 1.1 (release 1.0)                 run
================================ ========================================= =====
clk_core setup slack             +1.265 ns (+1.002 ns), func, slow         S22
hold slack                       +0.090 ns (+0.073 ns), fast               S22
power on the workload            36.2 mW (36.3 mW), typical corner         S22
static IR drop                   0.173% of 1.2 V, VDD (0.127%)             S22
placed cells                     48,930 (48,286)                           S22
mutants caught, all and control  93.3%, 85.0% (97%, 80%)                   S22
coarse pass                      49,181 cycles with 2 lanes (49,182)       S22
================================ ========================================= =====

Known limitations and weaknesses
--------------------------------

Those of release 1.0 below hold for 1.1, but the reset-state flags' fault,
which 1.1 mends, and with these additions:

* 1.1's cells are placed and routed anew, so its masks and timing models are
  its own and not 1.0's.
* In test mode the reset synchronizers pass the pins straight through, so the
  flags again fall at once there; the guard's protection holds in functional
  use.
* The testbench's registers run checks that COARSE_CYCLES after RERUN equals the
  first pass. A probe that started the run five pclk cycles later read 49,182
  after RERUN and 49,181 on the first pass, on 1.0 and 1.1 alike, so the pass
  length depends on the phase of START by one cycle, and the check passes only
  at the timing it has. The interface promises no fixed count.
* An IRQ_ENABLE write on the exact clk_core edge that enters DONE can't be
  placed from the ports with certainty, since the pass length varies by one
  cycle. The irq_enable run places writes before, on and after that edge by
  the write's landing edge and checks the levels that follow.


Release 1.0
===========

Release 1.0 is the first hand-off of the block to chip integration. Its layout
is run R4, rebuilt byte for byte by ``make signoff`` in a clean checkout of
commit 1c69e5c (run S4, 63 minutes), which ended with SIGNOFF PASS. The release
run S5 (``signoff run signoff/pimd.toml --release``) passed on the same layout
with nothing open, 31 checks including the record of S4's figures. The release
commit changes no input of S4 but that record.

The 1.0 RTL is frozen at commit 4194d73, and the outline with it: a die of
2,137.44 x 1,425.06 um (1.49989:1, 3.046 mm²) derived at 1.5:1 and 52% from
the frozen netlist, with a core of 2,097.12 x 1,379.70 um. The lane count is 2,
chosen from the trial placements (runs P1 to P3). Releases 1.1 and 2.0 keep
that die.

What it contains
----------------

* The RTL, frozen at commit 4194d73: capture front, two correlator lanes, peak
  unit, the 16-entry candidate file with four read and two write ports, the
  subtraction unit with its serial divider, feeder, sequencer and APB register
  file, with five 512x64 SRAMs and one 256x32 SRAM behind wrappers.
* The specification (`Pterosaur-PIMD specification <plan.rst>`__), the
  interface and integration notes
  (`Pterosaur-PIMD interface <interface.rst>`__) and the design review
  (`Pterosaur-PIMD design review <design_review.rst>`__).
* The reference model, the generated bench cases, the unit benches, the
  top-level testbench and the white-box checks.
* Constraints for the func, shift and layout modes, and the flow from synthesis
  to GDS with its floorplan, power grid, scan, clock tree and repair scripts.
* The hand-off views, built by ``make views``: GDS, abstract LEF, Liberty
  models at the slow and fast corners, each from its own extraction, the
  scan-inserted netlist, SPEF of each corner, the constraints of each mode and
  the candidate file's per-port report.

Main figures
------------

================================ ========================================= =====
figure                           value                                     run
================================ ========================================= =====
die                              2,137.44 x 1,425.06 um (1.49989:1)        R4
clk_core setup slack             +1.002 ns (func, slow corner)             S4
hold slack                       +0.073 ns (fast corner)                   S4
power on the workload            36.3 mW (typical corner)                  S4
static IR drop                   0.127% of 1.2 V (VDD)                     S4
placed cells                     48,286                                    R4
coarse pass                      49,182 cycles with 2 lanes                S4
================================ ========================================= =====

Changes since the first signed-off layout
-----------------------------------------

* The die, not the core, is 1.5:1, and the die area is a goal of the sign-off.
* Synthesis names registers as the sign-off RTL check reads the RTL, so every
  register pairs and no register is taken out of the check.
* Each own check is shown to fail on a planted fault in the sign-off's faults
  check.
* Each Liberty model is written from its own corner's extraction and is timed
  port by port against the routed block.
* The worst paths of each mode and corner are on record, and the layout
  picture shows the units.

Known limitations
-----------------

* The block places 48,286 cells against the specification's estimate of about
  33,000, at the smallest lane count it accepts.
* The SRAMs are the kit's black boxes in DRC and LVS, and timing that rests on
  the kit's SRAM models (reads, the SRAM input hold that the clock advance is
  built for) is an estimate. The full-rate basis memory gets 0.546 ns of clock
  advance at the slow corner, less than the 0.8 ns aimed at, and still meets
  hold.
* DRC runs without the kit's density rules and the block has no metal fill, so
  metal density is left to the chip.
* The IR drop is static, with each rail held ideal along its TopMetal1 straps.
  Dynamic drop and electromigration are not checked. The power comes from a
  workload run without cell delays, so glitch power is left out.
* Scan capture is not timed in any mode. The patterns must pulse one clock port
  in each capture cycle.
* The timing models cover the func mode at the slow and fast corners only. They
  may be pessimistic at a port by up to 50 ps or 5% (three APB address holds at
  the slow corner are 22 to 30 ps pessimistic), and optimistic by at most 20 ps
  or 2%.
* Global routing ended 7 tracks over the derated capacity on 6 gcell edges, all
  with free tracks, and detailed routing left no marker. The overflow is
  counted against the router's derated capacity after repair.
* The reset-state flags fall at once with the other domain's reset and enter
  several flops of the receiving domain that decide on one edge (the design
  review, row H-1). A presetn falling inside the window of the clk_core edge
  at which the core side takes the core's answer can leave the crossing with
  its acknowledge raised and the core side idle, and every later core access
  then stalls with apb_pready low until rst_core_n. A split in the
  sequencer's guard can land in a state whose unit never started, which
  waits for ABORT, and one in the pclk guard can end a read without PSLVERR
  and with some data bits cleared. 1.0, 2.0 and 2.1 keep this fault; 1.1,
  2.2 and 2.3 are mended. The reset guard benches fail on this RTL (make
  guard-test runs them on the mended copies).

Listed weaknesses
-----------------

* Five mutants of the sign-off draw survive (25, 97, 101, 107 and 112). No port
  can show them. The white-box checks catch 97, 101 and 107, as three planted
  faults show, and the record Surviving RTL mutants gives the reasons for all
  five.
* The RTL check proves 6,230 of 6,533 registers' next states. 303 compare
  points in the multipliers, squarers and power sums rest on 64 random runs of
  20,000 cycles. The equivalence run of the project proves the netlist equal
  to the RTL in full.
* The locked IR-drop limit gives the block the whole 3% of each rail, where the
  specification shares it between the levels. The block uses 0.127%, and the
  integration notes leave the rest to the chip grid.


Building and signing off the releases
=====================================

How each release is built
-------------------------

Release 1.0 is still built as it was: ``make layout`` rebuilds its database
and ``signoff/pimd.toml`` signs it off. The 1.1 sources are the 1.0 sources
with the patches in ``eco/`` (``rtl.patch``, ``reset_guard.patch``,
``four_state.patch``, ``tb.patch``), which make applies to a copy in
``build/eco/src``; ``make eco-layout`` runs 1.0's flow on them with 1.0's
placed pins in ``build/eco/layout``, and ``signoff/pimd_eco.toml`` signs 1.1
off with the locked limits of 1.0.

The 2.0 sources are 1.0's with ``eco/rtl.patch`` and the grade's own patch,
``grade_153/rtl.patch``, which make applies to a copy in
``build/grade_153/src``. Its constraints are 1.0's at
``PIMD_CORE_PERIOD=6.510``, its flow settings ``grade_153/config.mk`` (1.0's,
with the grade's clock offsets), its pins 1.0's placed locations, and its
layout ends with a scripted closure stage on the routed database
(``grade_153/closure.tcl``). ``make grade-layout`` builds it in
``build/grade_153``, and ``signoff/pimd_153.toml`` signs it off with the
locked limits of the grade. Release 2.1 has 2.0's sources; its spare stage
(``spare/``) starts from the 2.0 database after closure, ``make spare-layout``
builds it in ``build/spare_21``, and ``signoff/pimd_spare.toml`` signs it off
with the grade's locked limits and a frozen check against the routed 2.0
layout. Release 2.2 has 2.0's sources with the 2.2 patches in ``eco/``
(``rtl_2_2.patch``, ``reset_guard.patch``, ``comments_2_2.patch``,
``tb_2_2.patch``, ``four_state_2_2.patch``), in ``build/metal_22/src``. ``make metal-layout``
runs the grade's flow and closure (with ``metal_22/config.mk``) and 2.1's
spare stage on them in ``build/metal_22``, and ``signoff/pimd_metal.toml``
signs it off with the grade's locked limits and a frozen check of the spared
layout against its closed layout. Release 2.3 adds ``power_23/``'s patches
to 2.2's sources and is built by ``make power-spare-layout`` in
``build/power_23``. ``make signoff`` rebuilds the six layouts, runs the
project's own checks on each and the sign-off command on each configuration,
two releases at a time; ``make signoff-1.0`` to ``signoff-2.3`` do one
release each.

The ECO that first made 1.1 (``eco/eco_only.mk`` and the ECO scripts in
``eco/``) and the metal-only change that first made 2.2
(``metal_22/metal_only.mk`` and the plan and stage scripts in ``metal_22/``)
are kept in the tree outside the build and CI. They ran at commit 63b4ff8.

What the sign-off covers
------------------------

The whole sign-off covers the bench, coverage, mutants and gate-level
simulation, the RTL and equivalence checks, crossings, timing in the func and
shift modes at the slow, typical and fast corners, electrical limits,
placement, routing, antennas, the power grid, IR drop, DRC, LVS, the goals and
the planted faults of the own checks, for 2.0 the frozen check of its ports,
pins, pin order and outline against the 1.0 layout, and for 2.1 and 2.2 the
frozen check of those and of placement and the clock tree against the layout
before the spare groups. The project's own checks (floorplan and scan targets,
four-state reset, scan shift through the four chains, the candidate file's
per-port report, equivalence, the read-back and timing of the hand-off views,
for 1.1 to 2.3 the abstract check against 1.0's, for 2.1 to 2.3 the spare
check, the net check and the slack of every endpoint against the layout before
the groups, and the gap runs of 2.2 and 2.3) pass on the layouts they were run
on (see each release), and the white-box checks on the 1.0 RTL. The known
limitations and what stays unchecked (metal density, the SRAMs' insides in DRC
and LVS, timing that rests on the kit's SRAM models, dynamic IR drop, scan
capture timing) are listed under each release above.

Run S18, ``make signoff`` in a clean checkout of commit a67a563 on a new
machine, rebuilt the five layouts of 1.0 to 2.2 as they were then and signed
all five off (SIGNOFF PASS for each, 250 minutes). Since then 1.1 and 2.2 have
new layouts (runs S22 and S23 sign them off in the working tree), the reset
crossing entry of every configuration names the flops it covers, and the
SDC's comment on the reset bound changed. On the new machine of runs S22 to
S24, ``make signoff-1.0``, ``signoff-2.0`` and ``signoff-2.1`` in the working
tree at commit 3500b81, on layouts rebuilt from the committed files, gave
SIGNOFF PASS for all three (runs S25 to S27: 31, 32 and 32 checks, with the
figures of S18), with their new crossing entries. ``make signoff`` of the six
releases in one run from a clean checkout was not run after these changes.

Size
----

The block is larger than planned: 53,559 placed cells in 2.0 and 48,930 in
1.1 against the plan's estimate of about 33,000, with the fewest lanes that the
specification accepts. The units outside the lanes came out larger than their
estimates, as the trial placement record explains, and the grade's stages add
about 5,000 cells.

Layout pictures
---------------

The picture of 2.2 is the placed layout of release 2.2 (run L9), drawn by
``make metal-image``. Standard cells are coloured by unit, and cells of no unit
(clock tree, repair buffers, tie cells, the spare cells) are grey; each ring
marks a group of spare cells. The macro rows and pins are 1.0's; the pictures
of 1.0, 1.1 (run R5), 2.0, 2.1 and 2.3 (run L10) are doc/images/pimd_layout.png,
pimd_layout_1_1.png, pimd_layout_2_0.png, pimd_layout_2_1.png and
pimd_layout_2_3.png.
