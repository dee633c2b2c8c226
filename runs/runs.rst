Runs
====

One row a run. Slacks are at the slow corner for setup and at the fast corner
for hold, in ns. Area is the standard-cell area in um². A dash means the run
did not reach the stage that gives the figure.

===== ========== ===================== ======= ======= ====== ======== ===== ========= ================================
run   commit     stage reached         WNS     TNS     hold   overflow DRC   area      record
===== ========== ===================== ======= ======= ====== ======== ===== ========= ================================
P1    a4a8a58    detailed placement    +0.618  0       --     --       --    861,025   trial_placement.rst (LANES=4)
P2    a4a8a58    detailed placement    +0.679  0       --     --       --    815,807   trial_placement.rst (LANES=3)
P3    a4a8a58    detailed placement    +0.680  0       --     --       --    760,049   trial_placement.rst (LANES=2)
R1    053d052    GDS                   +0.921  0       +0.071 966      0     799,711   first_route.rst
G1    053d052    global route          +1.067  0       +0.100 388      --    796,562   congestion.rst
G2    053d052    global route          +1.209  0       +0.099 9        --    796,805   congestion.rst
G3    053d052    global route          +1.109  0       +0.101 2        --    797,235   congestion.rst
G4    053d052    global route          +1.091  0       +0.100 3        --    798,971   congestion.rst
G5    053d052    global route          +0.943  0       +0.100 4        --    796,658   congestion.rst
G6    053d052    global route          +1.163  0       +0.100 7        --    801,094   congestion.rst
G7    053d052    global route          +0.838  0       +0.100 8        --    801,647   congestion.rst
G8    053d052    global route          +1.119  0       +0.099 0        --    796,210   congestion.rst
R2    053d052    GDS                   +1.257  0       +0.069 217      0     803,881   congestion.rst
R3    053d052    GDS                   +1.265  0       +0.082 0        0     797,013   congestion.rst
O1    31c9b86    GDS                   +1.143  0       +0.074 2        0     798,889   outline.rst (1.5:1 die)
R4    c1183a9    GDS                   +1.011  0       +0.072 7        0     798,512   outline.rst, register_names.rst
X4    4b568b7    ECO on R4, GDS        +1.002  0       +0.073 --       0     --        eco.rst (release 1.1)
H3    460c0e2    GDS (1.1 RTL, 6.51)   +0.026  0       +0.060 --       0     --        grade_153.rst (sign-off P7)
H4    adc2bc9    detailed placement    +0.096  --      --     --       --    --        grade_153.rst (without SRAM reads)
H5    adc2bc9+   GDS                   +0.202  0       +0.047 --       0     --        grade_153.rst (flow's extraction)
H6    ca925cd    closure, GDS          +0.051  0       +0.024 4        0     915,283   grade_153.rst (release 2.0)
SP1   0bc4ba6+   spare stage, placed   --      --      --     --       --    --        spare_21.rst (cells on 2.0 cells)
SP2   0bc4ba6+   spare stage, GDS      --      --      --     --       0     --        spare_21.rst (-36.5 ps on 2.0)
SP3   0bc4ba6+   spare stage, GDS      --      --      --     --       0     --        spare_21.rst (-12.7 ps)
SP4   0bc4ba6+   spare stage, GDS      --      --      --     --       0     --        spare_21.rst (-11.6 to -17.6 ps)
SP5   0bc4ba6+   tie nets routed       --      --      --     --       3,866 --        spare_21.rst (stopped)
SP6   57e6f2d    spare stage, GDS      +0.051  0       +0.024 0 (ties) 0     933,115   spare_21.rst (release 2.1)
X5    bc6a838    ECO on R4, GDS        --      --      --     --       0     --        reset_guard.rst (1.1, 6 nets unannotated)
X6    6850989    ECO on R4, GDS        +0.255  0       +0.073 --       0     --        reset_guard.rst (workload hangs; given up)
R5    9dba794    GDS (1.1 sources)     +1.265  0       +0.090 --       0     804,699   reset_guard.rst (release 1.1)
L5    bc6a838    2.2, spare stage, GDS --      --      --     --       0     --        reset_guard.rst (-11.6 ps at 1.6 ns)
L6    (working)  2.2, spare stage, GDS --      --      --     --       0     --        reset_guard.rst (-15.4 ps, stopped)
L7    6850989    2.2, spare stage, GDS --      --      --     --       0     --        reset_guard.rst (spare reach fails)
L8    6850989    2.2, spare stage      --      --      --     --       --    --        reset_guard.rst (1,424 groups, stopped)
L9    9dba794    2.2, spare stage, GDS +0.121  0       +0.033 --       0     934,200   reset_guard.rst (release 2.2)
L10   bc6a838    2.3, spare stage, GDS +0.237  0       +0.028 --       0     950,156   reset_guard.rst (2.3 rebased)
===== ========== ===================== ======= ======= ====== ======== ===== ========= ================================

X1 to X3 are the ECO's earlier layouts, described in eco.rst; X4's slacks are
those of sign-off run P5, and its router ended with no violation. The H runs
are the 153.6 MHz grade's, timed at 6.510 ns: H0 is the 1.0 layout R4 timed at
that period, H1 and H2 are clock-tree trials on the 1.1 RTL, H5 ran the RTL
with the sequencer, subtraction, peak unit and candidate file changes (before
the lanes and capture front, not committed as such), and H6's slacks are those
of sign-off run P9. The SP runs put the spare groups of release 2.1 into H6;
their figures in brackets are the worst loss of any 2.0 endpoint against H6,
and SP6's slacks are those of sign-off run S11.

Function runs
-------------

===== ========== ============================================ ====================================================
run   commit     what ran                                     result
===== ========== ============================================ ====================================================
B1    fdf5f05    sign-off lock, design and bench (ten runs)   pass, 20 s; coarse_cycles 49,182, lanes 2
S1    053d052    whole sign-off on layout R1                  27 pass, 3 fail; signoff_runs.rst
S2    4194d73    whole sign-off on layout R3                  SIGNOFF PASS, 29 pass; signoff_runs.rst
S3    66371ad    make signoff in a fresh clone                SIGNOFF PASS, 30 pass; signoff_runs.rst
E2-E5 053d052    engine bench, case all_hits, LANES 2 to 5    pass; lane_counts.rst
V1    76ac1d6    hand-off views by RC corner, views check     pass, every port within 8 ps; views.rst
N1    89f7d4e    sign-off RTL check without [[retimed]], R3   fail, 97 + 77 registers unpaired; register_names.rst
N2    c1183a9    sign-off RTL check without [[retimed]], R4   pass, 6,533 paired; register_names.rst
P4    a6776ea    sign-off without DRC, LVS, RTL, bench, R4    20 pass, goals not measurable; signoff_runs.rst
F1    1c69e5c    sign-off faults check, R4                    pass, 8 of 8 faults caught; signoff_runs.rst
V2    1c69e5c    hand-off views of R4, views check            pass after a one-sided tolerance; views.rst
S4    1c69e5c    make signoff --record in a clean checkout    SIGNOFF PASS, 30 pass, 63 min; signoff_runs.rst
S5    2917382    sign-off --release on the layout of S4       SIGNOFF PASS, 31 pass, 20 min; signoff_runs.rst
P5    4b568b7    1.1 sign-off: slack, electrical, clocks,     pass but goals (need the other checks); eco.rst
                 frozen, goals on X4
P6    4b568b7    1.1 sign-off without the function group      all pass but power and IR (the 1.0 bench's
                 on X4                                        workload reads ID 0x50490202) and goals; signoff_runs.rst
B2    4c2e8b1    1.1 sign-off: lock, design, bench, coverage, pass; mutants 97% / 85%, lines 99.6%;
                 mutants, gatesim on X4                       signoff_runs.rst
C2    74c22ad    make ci in a fresh clone                     10 passed, 0 failed, 12.5 min
S6    7ee9cf5    make signoff --record in a clean checkout,   SIGNOFF PASS for both, 30 and 31 pass, 144 min;
                 both releases                                signoff_runs.rst
S7    50105b2    sign-off --release of 1.1 on the build of S6 SIGNOFF PASS, 32 pass, 21 min; signoff_runs.rst
P7    460c0e2    2.0 sign-off timing checks and frozen on H3  all pass: setup +0.026, hold +0.060 ns (1.1 RTL)
B3    5afa13b    2.0 sign-off: design, bench, coverage,       pass; mutants 28/30, 18/20, four survivors, two
                 mutants on the grade's RTL                   in new code; tb/survivors.rst
P8    ca925cd    2.0 sign-off: slack, clocks, electrical,     pass: setup +0.007, hold +0.024 ns (closure round 1)
                 frozen on H6
P9    ca925cd    2.0 sign-off: slack, clocks, electrical on   pass: setup +0.051, hold +0.024 ns (closure round 2)
                 H6
C3    597f174    make ci in a fresh clone                     14 passed, 0 failed, 17.6 min (beside run S8)
S8    ca925cd    whole 2.0 sign-off on H6 in the working tree all pass but the record (no pimd_153 row yet), 84 min;
                                                              signoff_runs.rst
S9    1d38c99    make signoff in a clean checkout, three      SIGNOFF PASS for 1.0, 1.1 and 2.0 (31, 32, 31 pass),
                 releases, 2.0 recorded                       133 min; signoff_runs.rst
S10   1d38c99    2.0 sign-off --release on the build of S9    SIGNOFF PASS, 32 pass, nothing open, 18 min;
                                                              signoff_runs.rst
C4    217abb2    make ci in a fresh clone                     14 passed, 0 failed, 10.6 min (beside S9's 1.1 run)
S11   06b6b15    whole 2.1 sign-off on SP6 in the working     29 pass; goals (nets rerouted counts the 315 tie
                 tree, --record                               nets) and one fault's message fail; 84 min;
                                                              signoff_runs.rst
S11b  ec4f1cc    2.1 sign-off: frozen, goals, faults on SP6   frozen and 5 of 5 faults pass, the five frozen goals
                                                              pass; signoff_runs.rst
C5    7347d73    make ci in a fresh clone                     14 passed, 0 failed, 18.3 min (beside S11 and S12)
S12   7347d73,   make signoff in a clean checkout, four       SIGNOFF PASS for 1.0, 2.0, 1.1 and 2.1 (31, 32, 32,
      ec4f1cc    releases, 2.1 recorded                       31 pass), 184 min; signoff_runs.rst
S13   ec4f1cc    2.1 sign-off --release on the build and      SIGNOFF PASS, 32 pass, nothing open, 26 min;
                 record of S11                                signoff_runs.rst
M0    (working)  2.2 gate change planned on 2.1's netlist,    planned netlist equal to the patched RTL (16 s);
                 proved before routing                        runs/metal_22.rst
M1    (working)  2.2 stage, nearest taps, 3x spacing          own paths meet; others -40.1 ps (hold), -14.5 ps
                                                              (recovery); runs/metal_22.rst
M2    (working)  taps by the wire they disturb, 5x spacing    worst other -17.6 ps (apb_prdata[15]);
                                                              runs/metal_22.rst
M3    (working)  tie nets trimmed, no tie-high in the ID      worst other -11.3 ps (apb_prdata[14]);
                                                              runs/metal_22.rst
M4    5a613c1    ID read decoded once (release 2.2)           own +0.437 / +0.111 ns; others -8.3 ps slow,
                                                              -2.4 ps fast; runs/metal_22.rst
Q1    (working)  2.2 sign-off: frozen, equiv, rtl, slack,     all 7 pass: setup +0.051, hold +0.024 ns, 17 min
                 clocks, electrical, constrained on M4
F2    3d0431d    2.2 sign-off: faults, in the working tree    6 of 6 caught, 12 min (the first try on e9c05ac
                                                              failed: the commands needed the fault's files)
C6    4258aec    make ci in a fresh clone                     16 passed, 0 failed, 13.6 min (beside S14 and S16)
C7    8b696f7    make ci in a fresh clone                     16 passed, 0 failed, 14.7 min (beside S17)
S14   1884885    make signoff in a clean checkout, 1.0, 2.0,  SIGNOFF PASS for all four (31, 32, 32, 32 pass),
                 1.1 and 2.1                                  190 min; signoff_runs.rst
S15   3d0431d    whole 2.2 sign-off in the working tree,      killed for want of memory after 26 min, 22 checks
                 --record                                     passed; signoff_runs.rst
S16   4258aec,   make signoff-2.2 in a clean checkout,        SIGNOFF PASS, 31 pass, 142 min;
      3d0431d    --record                                     signoff_runs.rst
S17   3d0431d    2.2 sign-off --release on the build and      SIGNOFF PASS, 32 pass, nothing open, 28
                 record of S16                                min; signoff_runs.rst
S18   a67a563    make signoff in a clean checkout, the five   SIGNOFF PASS for 1.0, 2.2, 2.0, 1.1 and 2.1 (30,
                 releases 1.0 to 2.2                          31, 31, 31, 31 pass), 250 min; signoff_runs.rst
W1    (working)  2.2 power split by unit and class, and 2.2   50.395 mW (flops 33.565, tree 13.818, logic 2.549,
                 idle power, on S18's 2.2 run                 SRAMs 0.448); idle 43.490 mW; runs/power_23.rst
W2    (working)  2.3 RTL with the gates of the core, feeder,  gap, grade and five bench runs pass at 6.510 ns
                 SRAM read registers, sequencer and APB       with the assertions live; 18 of 18 mutated
                                                              enables fire their assertion; runs/power_23.rst
L1    (working)  2.3 flow and closure on the first half of    53,193 cells; closed +0.142 / +0.025 ns func,
                 the power patch (49 gates)                   +1.508 / +0.025 ns shift; runs/power_23.rst
L2    (working)  2.3 spare stage, views, own checks and       60 groups; checks pass but the slack table (-13.8
                 equivalence with 2.2's RTL on L1             ps, bound 10); equivalence inconclusive
W3    c5ee0ef    2.3 RTL with all 91 gates (candidate file,   gap, grade and bench runs pass; 47 of 47 mutated
                 peak unit, lane array, subtraction unit)     enables fire their assertion; runs/power_23.rst
L3    c5ee0ef    2.3 flow, closure and spare stage on all 91  16.72 mW by sign-off's power check; spare reach,
                 gates                                        spare map and spared utilization fail;
                                                              runs/power_23.rst
L4    b4e924b    2.3 flow, closure and spare stage after the  func +0.058 / +0.039, shift +1.016 / +0.039 ns; 68
                 fixes of L3, S19's bench and RTL checks      groups; own checks pass; runs/power_23.rst
EQ1   (working)  proof of 2.3 against 2.2's RTL, no reset     inconclusive, 91 to 173 s; runs/power_23.rst
EQ2   (working)  the same with both resets for 8 cycles       inconclusive, budget used at 3,686 s
EQ3   (working)  the same, reset mode, unset registers equal  inconclusive, budget used at 3,634 s
S19   b4e924b    whole 2.3 sign-off in the working tree,      29 pass, faults fail on the equivalence entry
                 --record                                     (taken out); 16.872 mW; signoff_runs.rst
S20   cc924ef    2.3 sign-off --release on L4                 30 pass, mutants fail: 24 of 30 by the locked
                                                              bench (85% needed); signoff_runs.rst
C8    cc924ef    make ci in a fresh clone                     18 passed, 0 failed, 10.2 min (beside S20 and S21)
S21   cc924ef    whole 2.3 sign-off in the working tree on L4  SIGNOFF PASS, 31 pass, 41 min; signoff_runs.rst
GB1   bc6a838    reset guard benches on the 1.0, 1.1 and 2.2  fail with mixing (750 of 2,368 and 306 of 750
                 RTL as it was, and on the mended copies      runs); pass mended (1,066 and 396); reset_guard.rst
S22   9dba794    make signoff-1.1 --record in the working     SIGNOFF PASS pimd_eco, 30 pass; signoff_runs.rst
                 tree on R5
S23   5f83522    make signoff-2.2 --record in the working     SIGNOFF PASS pimd_metal, 31 pass; signoff_runs.rst
                 tree on L9
S24   6850989    make signoff-2.3 --record in the working     29 pass, mutants fail (83.3%, bar 85%), listed
                 tree on L10                                  in signoff/pending; signoff_runs.rst
W4    5f83522    idle check, 2.3 (L10) against 2.2 (L9)       IDLE CHECK PASS, 9.200 of 44.172 mW (20.8%)
CR1   bc6a838    crossings of 1.0 with the narrowed reset     pass, 7 of 7
                 entry
CR2   6b4caf0    the same for 2.0, on its rebuilt layout      pass, 7 of 7
CR3   6b4caf0    the same for 2.1, on its rebuilt layout      pass, 7 of 7
C9    3500b81    make ci in a fresh clone                     21 passed, 0 failed, 24 min beside S25 to S27
C10   9db5154    make ci in a fresh clone                     21 passed, 0 failed, 9.5 min
RP1   0cd3361    make layout, eco-layout and metal-layout in  the 1.0, 1.1 (R5) and 2.2 (L9, and its closed
                 a fresh clone                                layout) DEFs equal the working tree's byte for byte
S25   3500b81    make signoff-1.0 in the working tree         SIGNOFF PASS pimd, 31 pass; figures as S18's
S26   3500b81    make signoff-2.0 in the working tree         SIGNOFF PASS pimd_153, 32 pass; figures as S18's
S27   3500b81    make signoff-2.1 in the working tree         SIGNOFF PASS pimd_spare, 32 pass; figures as S18's
NC1   078e9e9    synthesis of 2.2 (make grade-synth with      netlists equal byte for byte with and without the
                 2.2's patches) and 2.3 (make power-synth),   comments patch (2.2: 6,719,552 bytes, 2.3:
                 with and without eco/comments_2_2.patch      6,991,303); make guard-test passes on the patched
                                                              copies
C11   4e884c0    make ci in a fresh clone                     21 passed, 0 failed, 9.3 min
===== ========== ============================================ ====================================================
