=============================
Pterosaur-PIMD release notes
=============================

Release 1.0
===========

Release 1.0 is the first hand-off of the block to chip integration. Its layout
is run R4, rebuilt byte for byte by ``make signoff`` in a clean checkout of
commit 1c69e5c (run S4, 63 minutes), which ended with SIGNOFF PASS. The release
run S5 (``signoff run signoff/pimd.toml --release``) passed on the same layout
with nothing open, 31 checks including the record of S4's figures. The release
commit changes no input of S4 but that record.

What it contains
----------------

* The RTL, frozen at commit 4194d73: capture front, two correlator lanes, peak
  unit, the 16-entry candidate file with four read and two write ports, the
  subtraction unit with its serial divider, feeder, sequencer and APB register
  file, with five 512x64 SRAMs and one 256x32 SRAM behind wrappers.
* The specification (doc/plan.rst), the interface and integration notes
  (doc/interface.rst) and the design review (doc/design_review.rst).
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
  with free tracks, and detailed routing left no marker.

Listed weaknesses
-----------------

* Five mutants of the sign-off draw survive (25, 97, 101, 107 and 112). No port
  can show them. The white-box checks catch 97, 101 and 107, as three planted
  faults show, and tb/survivors.rst gives the reasons for all five.
* The RTL check proves 6,230 of 6,533 registers' next states. 303 compare
  points in the multipliers, squarers and power sums rest on 64 random runs of
  20,000 cycles. The equivalence run of the project proves the netlist equal
  to the RTL in full.
* The locked IR-drop limit gives the block the whole 3% of each rail, where the
  specification shares it between the levels. The block uses 0.127%, and the
  integration notes leave the rest to the chip grid.
