============================
Pterosaur-PIMD design review
============================

The plan was reviewed before design work by readers who had no part in it, and
again once its details were settled. Each row below is a fault shown with a
concrete case (DR rows from the first review, R2 rows from the second, F rows
from the layout flow, C rows from reading the first signed-off layout, V
from the hand-off views, G from the review of the 153.6 MHz grade's plan and
S from the review of the spare cells of release 2.1, M from that of the
metal-only change of 2.2, P from that of the low-power respin of 2.3 and H
from faults found in handed-off releases), with the fix and what covers it. No
requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 27 20 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - DR-1
     - The 40-bit candidate entry could not hold its fields. A fine lag up to
       515 needs 10 bits and P = I16² + Q16² reaches 2 x 32,767², which needs 31
       bits, so lag and power alone took 41 bits. The sort key and its tie rule
       were undefined.
     - high
     - Lag in 10 bits (4 x coarse lag), power as a 14-bit fp14 code (5-bit
       exponent, 9-bit mantissa, compares as unsigned), amplitude as 8-bit I
       and Q. Power 0 marks an empty entry. A new entry goes below equal powers.
     - model/test_model.py, case equal_powers (equal powers, more than 16 hits,
       insert order checked bit-exact), tb run sorting
     - passes (bench run B1)
   * - DR-2
     - After the fine pass, entry 0 need not hold the strongest fine peak. A
       source 1.5 times stronger at delay 4l+2 is halved on both neighbouring
       coarse lags, so it ranks second in the coarse pass and first in the fine
       pass. The divider also had no 32-bit numerator, since R2 returns only the
       40-bit entry.
     - high
     - A best-peak register in the peak unit keeps the round's strongest result
       (index, fine lag, P, both 32-bit correlations). The subtraction unit
       works from it and retires the entry through W1. Fine windows centre on
       the stored lag.
     - case order_differs, tb run fine_order
     - passes (bench run B1)
   * - DR-3
     - Neither domain saw the other's reset. A START written while rst_core_n
       was low completed without error and ran after the reset. presetn alone
       during the coarse pass reset the thresholds and velocity under a running
       measurement.
     - high
     - Reset-state synchronizers in both directions. Core addresses answer
       PSLVERR at once during a core reset and for two pclk cycles after. The
       core copies its settings at START. Requests in flight are dropped on both
       sides.
     - tb runs core_reset and pclk_reset (each reset alone in mid-traffic, and
       an access in the first cycle after each reset ends)
     - passes (bench run B1)
   * - DR-4
     - A coarse hit (7-bit lag, 31-bit power) took two words of the single-port
       coarse list. Hits on adjacent lags retire in consecutive cycles and
       needed four writes in two cycles.
     - high
     - One 32-bit word a hit (7-bit lag, 25-bit power rounded half to even),
       one write a cycle. APB reads of the list are refused while the sequencer
       is busy (widened to every memory by R2-3).
     - case all_hits (threshold 0, every lag a hit, list read back whole)
     - passes (bench run B1)
   * - DR-5
     - At three or five lanes the last coarse group computed lags 128 and 129,
       outside the 128 required. They wrapped the 7-bit lag and overflowed the
       list with 130 hits.
     - medium
     - A lane whose lag lies outside the pass neither accumulates nor retires.
     - engine bench (tests/unit/core_tb.sv) on case all_hits at each accepted
       LANES value, hit count 128, recorded in runs/
     - passes at 2, 3, 4 and 5 lanes (runs E2 to E5)
   * - DR-6
     - Without overlap a lane group costs 768 + LANES - 1 cycles, so four lanes
       needed 24,672 cycles against the 24,576 stated.
     - medium
     - Lane groups overlap, with a second receive stream. The pass takes
       ceil(128 / LANES) x 768 + LANES - 1 cycles plus fill, and the limit is
       coarse_cycles x lanes at most 100,270.
     - tb run workload (figures coarse_cycles and lanes)
     - passes (bench run B1)
   * - DR-7
     - A 40-bit entry is read as two APB words at least five clk_core cycles
       apart. An insert between them shifts another entry into the slot, so the
       two words came from different candidates.
     - medium
     - Word 0 takes the whole entry through R3 into a clk_core snapshot
       register, and word 1 returns the snapshot. R3 is timed from its index
       register to the snapshot.
     - tb run busy_access (entries read during the coarse pass, both words
       checked to come from one entry), per-port timing report in runs/
     - bench passes (run B1); every candidate-file port meets timing on the
       routed layout (run R3, worst R3 port +3.658 ns)
   * - DR-8
     - A near-silent basis window (energy 17) under a full-scale receive gave a
       quotient of 2,047, and subtracting 16 x 2,047 from a residual sample of
       -30,000 wrapped it.
     - medium
     - The amplitude saturates, residual writes saturate to 16 bits, and a
       source whose basis energy is below a programmed floor is reported but
       not subtracted.
     - model/test_model.py, cases tiny_basis and saturating_subtract, tb run
       energy_floor
     - passes (bench run B1)
   * - DR-9
     - One threshold served coarse and fine powers, whose scales differ by the
       number of samples summed (768 decimated against 480 full-rate) and by
       where a source falls between coarse lags. The search stopped early or
       reported residue as sources.
     - medium
     - A separate fine threshold, in fine-power units, ends the search. The
       model fixes where the decimated sums are narrowed.
     - case weak_beside_strong
     - passes (bench run B1)
   * - DR-10
     - The kit's SRAM input hold at the slow corner is 0.85 ns on A_ADDR and up
       to 1.05 ns on A_DIN and A_BM. Registers clocked with the macro missed it
       by about 0.6 ns on over 400 pins.
     - medium
     - The macros' clock pins hang on a tree point about 0.8 ns ahead of their
       interface registers, which also gives the read path 0.8 ns.
     - placed and routed timing runs in runs/, hold at the slow and fast
       corners
     - met on the routed layout: advance 0.685 to 0.957 ns (run R3), hold
       met at every corner in the whole sign-off (run S2)
   * - DR-11
     - LANES was to be set from the synthesized count, but the 33,000 are
       placed cells. Ties on SRAM pins, reset-less flops, port buffers and the
       clock and scan-enable trees add about 8%, so four lanes might place
       about 37,000.
     - medium
     - LANES is chosen from a trial placement with scan, ties and port buffers,
       plus an allowance for the trees and hold buffers.
     - run record in runs/ of the first synthesis and the trial placement, with
       the chosen LANES
     - recorded (runs P1 to P3), LANES = 2
   * - DR-12
     - A 4 KB APB space could not also window the 4 KB full-rate receive memory
       next to the coarse list, candidates, results and registers.
     - medium
     - The memories are read indirectly, through MEM_ADDR and MEM_DATA.
     - case workload (every memory read back through MEM_DATA), tb run
       registers
     - passes (bench run B1)
   * - R2-1
     - Subtraction could not clean the receive samples that shorter-lag
       candidates used. With a strong source at lag 500 and one 30 dB weaker at
       lag 20, samples 0 to 499 keep the strong source, because subtraction
       needs basis[m - 500]. A window at samples 0 to 479 correlated lag 20
       against samples 20 to 499, whose chance correlation with the strong
       source (about -27 dB) hid the weak one.
     - high
     - Each candidate's basis window starts at 540 minus its centre lag, so the
       receive samples used lie in 536 to 1023. The same window gives the basis
       energy.
     - model/test_model.py, case late_and_early
     - passes (bench run B1)
   * - R2-2
     - The fine write-back moved the search window. With a strong source at lag
       108 and a weaker one at 99, coarse lag 25 (centre 100) passes and 24 does
       not. Round 1 searched 96 to 104, the strong skirt at 104 beat 99, and
       storing 104 made round 2 search 100 to 108, which lost 99.
     - high
     - The fine write-back changes only power and amplitude, and the lag field
       keeps the coarse centre. The reported lag comes from the best-peak
       register.
     - case window_drift
     - passes (bench run B1)
   * - R2-3
     - An APB read of a busy single-port memory had no access slot and no
       defined outcome, for example a residual read during SUBTRACT, whose
       read-modify-write uses every cycle.
     - medium
     - MEM_DATA reads of every memory are refused with PSLVERR unless the
       sequencer is in IDLE or DONE, decided in clk_core. The memory table's
       readers were corrected.
     - tb run busy_access
     - passes (bench run B1)
   * - R2-4
     - Scan capture raced between the two clock domains, and no mode timed it.
       With both clock ports pulsed in phase, a pclk register changed at about
       0.6 ns and the clk_core register it feeds, clocked at about 1.2 ns
       through the deeper tree, took the new value.
     - medium
     - Each capture cycle pulses only one of the two clock ports and holds the
       other low.
     - the rule in the specification's Test section and the interface's
       integration notes, for pattern generation (no mode times scan capture)
     - binds pattern generation, no run applies
   * - R2-5
     - A reset of one domain could corrupt crossing data while the other domain
       sampled it. presetn could fall just before the core copied the settings,
       and rst_core_n could clear the candidate snapshot while pclk sampled it.
     - medium
     - The receiver waits two cycles after sampling, until its reset-state
       synchronizer would show a reset asserted at that edge. It then starts
       the command or raises apb_pready, and if a reset shows it drops the
       command or returns PSLVERR.
     - tb runs core_reset and pclk_reset
     - passes (bench run B1)
   * - R2-6
     - Below the energy floor one source was reported several times. A source
       at lag 102 lies midway between coarse lags 25 and 26, both entries find
       it, nothing is subtracted, and the next round reports it again.
     - medium
     - After a source that is reported without subtraction the search ends,
       and the low-energy status bit is set.
     - case split_peak, tb run energy_floor
     - passes (bench run B1)
   * - F-1
     - Found at global route. On the first routed layout (run R1) global
       routing ended 1,186 tracks over the derated capacity on 394 gcell edges
       before repair and 966 on 320 after, 90 to 97% of it in the 50 um gap
       between the middle-row macros. The 410 um lower channel could not hold
       its units, so the candidate file and most of the peak unit sat north of
       the middle row, a strip of rows in the gap drew a power strap with via
       stacks into it, and the router filled any gap up to 90 um to capacity.
     - medium
     - The upper channel is fixed at 180 um and the lower channel takes the
       rest (557 um). No rows are left in the macro gaps. The gap is 110 um in
       every row, sized for the roughly 250 tracks that cross there.
     - run record Congestion at the middle row (runs G1 to G8, R2, R3), and
       the floorplan check
     - passes (run R3, no overflow, 0 router DRC markers)
   * - C-1
     - The outline was not 1.5:1. The core was sized at 1.5:1 and the margins
       added, so the die that the chip places (the abstract's SIZE) was
       2,123.52 x 1,436.40 um, 1.478:1. The README's 1.498:1 was the core's.
     - medium
     - The die is derived at 1.5:1 and 52% from the frozen netlist and fixed
       at 2,137.44 x 1,425.06 um (1.49989:1, 0.15 um short of 1.5 in width on
       the 0.48 um site grid), 3,045,980 um² against the goal of 3,050,300.
       The core is the die less the margins, 2,097.12 x 1,379.70 um at
       51.99%. The east column gains 14 um and the lower channel loses 11 um.
     - floorplan check (die ratio within 0.0005, area, fails on the R3
       outline), sign-off goal die_area_um2, runs R4 and S4 (outline.rst)
     - passes (runs R4, S4)
   * - C-2
     - The ``[[retimed]]`` entry was used for what it is not. It listed every
       register of the feeder, lane array and sequencer, which synthesis never
       moved, so the RTL check paired none of them.
     - medium
     - Synthesis names register arrays and output registers as the check's
       reader does, and the entry is gone. All 6,533 registers pair, and 303
       compare points (multipliers, squarers, power sums) rest on random
       cycles as before.
     - runs N1 (fails without the entry on the old names) and N2 (passes),
       register_names.rst, and the rtl check of run S4
     - passes (runs N2, S4)
   * - C-3
     - The project's own checks were never seen to fail: scan shift, the
       four-state reset run, the candidate file's port report, the floorplan
       check and the views read-back.
     - medium
     - A ``[[fault]]`` for each in the sign-off configuration: a scan enable
       tied low, irq_done without reset, sixteen delay cells on an R0 data
       register, a turned macro and a timing view without an arc.
     - the faults check of run S4
     - passes (runs F1, S4)
   * - C-4
     - Mutants 97, 101 and 107 survived with their catching test written down
       but not added. The sign-off bench may not reach inside the design, and
       the mutant check runs a netlist without internal names, so no bench
       check can catch them there.
     - low
     - White-box checks bound into the testbench (make check-whitebox, in CI)
       catch each. The three stay survivors of the sign-off draw, which still
       meets its bars.
     - three ``[[fault]]`` entries (the mutants as patches) in the faults
       check of run S4, tb/survivors.rst
     - caught outside the sign-off draw (runs F1, S4)
   * - C-5
     - No worst paths were on record, only the slacks of run S2.
     - low
     - make report-paths lists the five worst endpoints of each mode and
       corner with their units, and the worst slack of each port group, on
       the parasitics of a sign-off run.
     - the record of run S4 (signoff_runs.rst)
     - recorded (run S4)
   * - C-6
     - The layout picture could not be read. It showed the signal routing over
       everything at 642 x 451 px, and one macro had no label.
     - low
     - make image draws the placed cells coloured by unit, the SRAMs labelled
       by role and the pin groups, without routing, at 900 px.
     - the README's picture of layout R4
     - fixed (layout R4)
   * - V-1
     - Both Liberty models came from one nominal extraction. The slow model's
       clock-to-output was up to 133 ps short at maximum RC, and the fast
       model asked 75 ps too much APB setup and 19 ps too little APB hold at
       minimum RC.
     - medium
     - One extraction a corner with sign-off's RC (capacitance x1.12 and
       x0.88), each model from its own SPEF. make check-views times each model
       against the routed block at its corner, port by port, within 20 ps or
       2%.
     - make check-views, fault views_dropped_arc, runs V1 (views.rst) and V2
     - passes (runs V2, S4)
   * - G-1
     - The grade's plan scaled the capture bus input delay with the period to
       4.232 ns, and irq_done's output delay to 2.960 ns. The 5.29 ns is the
       front end's flop, path-select mux and cross-die wire, which a faster
       clock does not shorten. With 5.29 ns kept, 6.510 - 5.29 - 0.195 leaves
       1.03 ns where 1.0 uses 1.34 ns, so all 66 inputs miss by 0.31 ns.
     - high
     - The grade keeps 5.29 ns and 3.7 ns (locked). A plain register stage
       follows the capture registers, which sit at their pins. The planned
       0.4 ns of late capture clock was tried and dropped: the hold repair
       against the 0 ns minimum input delay cost more at the slow corner than
       the offset gave (+0.006 ns at 0.4 ns late, +0.086 ns at the mean). The
       capture registers take the mean arrival, and the closure stage trims
       their hold cells as the fast corner alone allows.
     - sign-off port budgets, slack and hold on pimd_153; the worst capture
       path before and after in runs/grade_153.rst (H0: -0.313 ns at 6.510 ns
       on the 1.0 layout; H2 trials; P9 and the sign-off runs)
     - met: +0.051 ns setup, +0.024 ns hold (run P9)
   * - G-2
     - Added stages lengthen the coarse pass, so COARSE_CYCLES differs from
       1.1, against the claim that every register is 1.1's. The locked
       testbench runs clk_core at 8.138 ns unless told otherwise, so the
       workload's activity for power would be 20% low.
     - medium
     - COARSE_CYCLES is the one register that may differ, and the
       specification gives the new count (49,183 at two lanes, section
       Release 2.0, Cycle counts). The grade's design description gives
       clk_core 6.510 ns, which sign-off passes to every bench run as its
       period_ns, so the workload that gives power runs at 6.510 ns.
     - bench figure coarse_cycles on pimd_153 within the throughput goal;
       power from the grade's workload
     - passes (goal 98,366 <= 100,270)
   * - G-3
     - The plan let the lanes' results take an extra stage, but the last
       stage is the 32-bit saturating accumulate. From 2^31 - 10, adding +20
       then -20 gives 2^31 - 21 with the overflow bit set in one cycle, but
       2^31 - 10 with it clear if the clamp resolves a cycle late.
     - medium
     - The accumulators stay one-cycle loops with a faster adder. Stages go
       before them. The subtraction unit's energy sum, which cannot overflow,
       is split.
     - the locked bench's saturation cases; model/test_grade_153.py and
       tests/unit/lane_clamp_tb.sv (on the 1.0 and the grade's lane, fails on
       a lane whose clamp comes a cycle late); run odd_lag_clamp of the
       grade's bench
     - passes (make grade-test, unit-test)
   * - G-4
     - 512 samples of delay are 4.17 us at 122.88 MHz (about 550 m) but
       3.33 us at 153.6 MHz (about 440 m). Keeping 550 m would need 160
       coarse lags, 122,882 lane-cycles against the 100,270 limit, an 8-bit
       coarse lag and fine reads past the 1,024-sample memories.
     - medium
     - The grade spans the same 512 samples, about 440 m, and software
       programs VELOCITY = 859 for millimetres. The specification and the
       interface document say so.
     - doc/interface.rst, section Release 2.0; model/test_grade_153.py; runs
       late_source and velocity_held of the grade's bench
     - passes (make grade-test)
   * - G-5
     - A target missed after three attempts was to be "signed off with the
       miss listed", against the requirement that it stays pending and the
       README says the design is not signed off.
     - low
     - Reworded: a miss stays pending with its best figure and cause, the
       views and release go on, and the README says that 2.0 is not signed
       off.
     - README and the pending list
     - no target missed, nothing pending
   * - S-1
     - The tree's leaves are built with a cluster size of 8, the kit's fanout
       limit, which sign-off applies to clock nets. In the 1.1 ECO both new
       flops found their nearest leaf full and got a new twin leaf buffer. A
       metal-only change that hangs a spare flop on the nearest leaf gives it
       nine loads, and cannot add a buffer. Leaves behind the unit clock gates
       or the SRAM read registers' late leaves (0.4 ns late) would clock it
       wrongly or eat its hold.
     - high
     - Each group holds a clock buffer of the tree's leaf cell (sg13g2_buf_4)
       with its input tied. The spare map gives, for each group, the nearest
       clk_core and pclk nets ahead of every clock gate with fewer than eight
       loads, neither a capture register's leaf nor a late read-register
       leaf, with their latency at both corners, and the nearest reset and
       scan-enable nets with a free slot.
     - the spare map (build/views_2_1/pimd_spare_map.tsv, spare/spare_map.tcl,
       fails on a layout without groups); the mix in Pterosaur-PIMD
       specification, section Release 2.1; the spare check
     - passes: every leaf of clk_core has eight loads, so the map names
       free nets a level up, 0.2 to 0.3 ns ahead of the registers' mean
       (integration notes of 2.1)
   * - S-2
     - "Stitch into the nearest chain": a change that uses both flops of a
       group next to a 1,916-flop chain makes it 1,918 against 1,915, which
       the floorplan and scan check fails (spread over 2, as the 1.1 layout
       X3 did). A spare flop on pclk stitched beside a clk_core flop needs a
       lockup latch that no group holds.
     - medium
     - The rule is the shortest chain, next to a flop of the same clock
       domain. The spare map lists each group's nearest stitch point of each
       chain in each domain, with the chain's length.
     - the spare map; the floorplan and scan check on 2.1
       (make spare-check-floorplan)
     - passes (chains 1,916, 1,915, 1,916, 1,915; only chain 0 holds pclk
       flops)
   * - S-3
     - The floorplan and scan check counts every scan-flop instance and fails
       when the chains hold fewer: with the spare flops it reports the chains
       holding 7,662 of 7,792 scan flops and fails. The scan shift check has
       a like count of scan flops on no chain.
     - medium
     - Both checks count the spare flops (instances named spare_*) apart,
       and fail if one is on a chain or has an input that no tie cell drives.
     - make spare-check-floorplan and the scan shift check of make
       spare-checks on 2.1; faults spare_flop_on_chain and the fault scripts
       spare_flop_on_chain and spare_input_floating, seen to fail both checks
       (runs/spare_21.rst)
     - passes (126 spare flops, none on a chain, none untied)
   * - S-4
     - An incremental route also moves neighbouring wires and clock trunks
       whatever their wire type, and the frozen clock-tree item compares
       cells, places and sinks, not wires. A group just east of the capture
       strip could move the capture registers' clock branch, where the
       fast-corner hold margin is 0.024 ns, and still pass the frozen check.
     - medium
     - Only the tie nets are routed, in a session from the DEF with every 2.0
       net held as special wiring, and their wiring is spliced into the
       placed DEF. No group goes into the capture strip. The goal on nets
       rerouted holds 2.0's own nets unchanged.
     - the frozen goals of pimd_spare; make spare-check-nets, which compares
       every 2.0 net's DEF entry with 2.1's (seen to fail on a net moved by
       one track); the report of every endpoint whose slack changed (make
       spare-slack), none by more than 10 ps
     - passes (2.0's 54,034 nets word for word the same; worst change
       -9.7 ps, run SP6)
   * - M-1
     - The locked bench's capture driver leaves gap cycles after sample 0 in
       every capture, and the expected STATUS words come from the model,
       which has no bit 7. With 2.2 every capture sets STATUS[7], so every
       case, the workload, the mutant and coverage runs fail.
     - high
     - The bench patch for 2.2 (eco/tb_2_2.patch) records in the capture
       driver whether a cycle without cap_valid came between sample 0 and
       sample 4,095, and every expected STATUS word takes bit 7 from that
       record, kept by RERUN and ABORT and cleared by START and a core reset.
       The case files stay as they are. Eight gap runs: none, first, middle,
       last, RERUN, START, ABORT and the resets after a gap.
     - the 2.2 bench on the RTL and in sign-off; make metal-test (the gap runs
       and the grade's runs at both periods); the gap runs on 2.1's RTL
     - passes on 2.2 (12 bench runs, 8 gap runs, 4 grade runs); on 2.1's RTL
       every gap run fails, for example gap_first "CAPTURE: STATUS
       0x0000000a, expected 0x0000008a"
   * - M-2
     - Nets that the change loads move 2.1 endpoints far past 10 ps, and a
       clock net that takes the flop moves every register below it. The spare
       map accepts a clock net that leads to a capture register's leaf.
     - high
     - The plan chooses the clock net by its latency against the registers'
       mean and rejects any net above a capture register; taps by slack and
       by the wire they disturb; the stitch flop by slack and distance. The
       change's own paths (through a touched net, or below a touched clock
       net) must meet, every other endpoint stays within 10 ps.
     - make metal-slack, the before-and-after split of own and other
       endpoints at both corners in both modes; sign-off timing of pimd_metal
     - passes (own worst +0.437 ns setup slow, +0.111 ns hold fast; others
       worst -8.3 ps, run M4); three routes before it lost up to 40.1 ps
       (runs/metal_22.rst)
   * - M-3
     - The four-state check reads ID with the 1.1 value under its mask, so it
       fails on 2.2.
     - medium
     - A four-state patch for 2.2 (eco/four_state_2_2.patch) expects
       0x5049_1300 under the same mask.
     - the four-state check on the 2.2 RTL, synthesis and routed netlist
       (make metal-checks)
     - passes on 2.2; fails on 2.1's RTL with "read of 0x000 gave
       0x50490202"
   * - M-4
     - The spare check measures every cell to the nearest full group. A group
       that gives up gates no longer holds the mix, so the check fails, and
       counting used cells would report coverage that no longer exists.
     - medium
     - Only unused groups are held to the mix, coverage is measured per cell
       type to the nearest group that still holds an unused cell of that
       type, and the tiles that lost coverage are listed with their
       distances in the spare map and the release notes.
     - make metal-check-spares with the stage's record, seen to fail on a
       used cell left out of the record and on a used cell in a group held to
       the mix (faults of pimd_metal)
     - passes: 60 groups whole; three tiles lost coverage for the a21oi, the
       o21ai, the NAND2 or the inverter, at 204.8 um, 200.9 um and 107.4 um
       (dense), listed in the release notes of 2.2
   * - M-5
     - In the clock fallback the group's clock buffer joins the tree, but the
       plan made exceptions only for new or moved sinks. Its input joins the
       leaf's parent net, which may already have eight loads.
     - low
     - An exception for each spare cell that joins the tree as well as each
       new or moved sink, from the stage's record (make metal-check-except);
       a fallback leaf is taken from under a net with a free slot. 2.2 needs
       no fallback: the gap flop hangs on a leaf with six loads within 57 ps
       of the mean, so the only exception is the flop itself.
     - frozen check of pimd_metal; sign-off's fanout check
     - passes (frozen 12 of 12 items, one clock-tree exception)
   * - P-1
     - A check that a gated bank changes only while its gate is enabled cannot
       fail, since a closed gate gives the bank no edge. With RERUN's clear
       left out of the candidate file's enable, 2.2 zeroes the 16 entries and
       2.3 would keep the last search's entries, and such a check would pass.
     - medium
     - The power patch keeps 2.2's next value of each gated bank as a named
       signal, and an assertion fails when the gate's enable is low in a cycle
       where that next value differs from the bank's value. Each assertion is
       seen to fail once on an enable with one term removed.
     - the 2.3 bench and gap runs with the assertions live; make
       power-mutants (one run per row of power_23/enable_mutants.tsv); the
       equivalence proof against 2.2's RTL
     - assertions and mutants done: all 87 new gates have their assertions,
       the 2.3 gap, grade and bench runs pass with them live, and the 47 rows
       of make power-mutants each fail on their own assertion (runs W3 and L4
       in the Release 2.3 power runs, and L10 on the rebased RTL); the proof against 2.2's RTL stays open,
       inconclusive after three attempts (EQ1 to EQ3), and is listed in
       signoff/pending
   * - P-2
     - Gates that synthesis infers come out with their test enable on a tie-low
       cell, and the scan swap touches only flops, so in shift such a gate
       passes the clock only when shifted data opens it and the chain is
       corrupted. Shift timing and equivalence with scan held off do not show
       it.
     - medium
     - All 2.3 gates are instantiated with their test enable on scan_en. The
       2.3 flow adds a step that connects the test enable of every clock gate
       found by query to scan_en, and the floorplan and scan check fails on a
       gate whose test enable is on any other net.
     - the floorplan and scan check, seen to fail on 1.0's placed design with
       the capture gate's test enable moved to a tie-low net; the scan shift
       simulation of the routed 2.3 netlist
     - done: the check holds 1.0 to 2.2 (four gates each) and the routed 2.3
       layout (91 gates, all on scan_en), and fails on the fault; the scan
       shift simulation passes through the four chains of the routed 2.3
       netlist (runs L4 and L10)
   * - P-3
     - The plan kept the capture registers on a late clock, but 2.0 as built
       clocks them at the registers' mean (capture clock offset 0), because
       the 0 ns minimum input delay is bought back with hold delay. A 2.3
       layout with 0.4 ns of late clock would end near -0.03 ns.
     - low
     - The capture registers stay on an ungated branch at the registers' mean
       latency, and the specification's 2.0 text now says so.
     - sign-off timing of pimd_power (capture inputs, setup slow and hold
       fast)
     - done: the text is corrected, and sign-off timing of pimd_power meets
       the capture budgets (runs S19 and S24)
   * - P-4
     - A read enable "delayed to the data's cycle" reads as cycle t+2, which
       opens the read register's gate a cycle late, so the feeder, which takes
       the word in its arrival cycle, would take the previous word.
     - low
     - The read enable of cycle t, registered once, opens the gate in cycle
       t+1, so the register loads at the edge that ends t+1, as in 2.2.
     - the 2.3 bench (the feeder's and subtraction unit's reads); the
       read_gate_covers assertions of the six SRAM read registers; the proof
       against 2.2's RTL
     - runs done: the bench runs pass with the assertions live and both
       mutated read enables fire them (W2, W3); the proof against 2.2's RTL
       is inconclusive (EQ1 to EQ3) and stays open
   * - H-1
     - The reset-state flags fell with the other domain's reset at any point of
       the receiving cycle and entered several flops that decide on one edge.
       presetn falling in the window of the clk_core edge at which CORE_BUSY
       takes the core's answer can leave acknowledge_q at 1 with the core side
       idle, and every later core access then stalls until a core reset. A
       split in the sequencer's guard lands in a state whose unit never
       started, and one in the pclk guard ends a read without PSLVERR and with
       some data bits cleared. Zero-delay simulation gives every flop the same
       value.
     - high
     - The flags come from reset-state synchronizers whose second flop samples
       the first at a clock edge, and the core-side and sequencer guards wait
       one cycle more for them. The pclk guard's last cycle takes an
       unregistered copy of the core reset state into the PSLVERR flop alone,
       and MEM_ADDR steps a cycle later from PSLVERR. Mended in 1.1, 2.2 and
       2.3; 1.0, 2.0 and 2.1 keep the fault.
     - the reset guard benches (two lockstep copies split at every edge of a
       core transfer and of a command, every subset of the differing bits
       mixed); the locked bench's core_reset, pclk_reset and test_mode runs;
       the sign-off crossing check with the narrowed reset entry
     - done: the benches fail on the RTL as it was (750 of 2,368 and 306 of
       750 runs) and pass on 1.1, 2.2 and 2.3 (1,066 and 396 runs, make
       guard-test); the locked bench passes on all three
