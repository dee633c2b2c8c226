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
===== ========== ===================== ======= ======= ====== ======== ===== ========= ================================

Function runs
-------------

===== ========== ============================================ ==========================================
run   commit     what ran                                     result
===== ========== ============================================ ==========================================
B1    fdf5f05    sign-off lock, design and bench (ten runs)   pass, 20 s; coarse_cycles 49,182, lanes 2
E2-E5 053d052    engine bench, case all_hits, LANES 2 to 5    pass; lane_counts.rst
===== ========== ============================================ ==========================================
