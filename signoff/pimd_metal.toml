# Pterosaur-PIMD release 2.2 sign-off configuration: release 2.1 with the
# capture-gap bit and the grade ID, made in the metal and via layers alone
include = ["signoff/pimd_153.limits.toml", "signoff/pimd.common.toml"]
design = "metal_22/design.json"
patience = 3

[vars]
flow = "build/metal_22/flow"

[files]
synth = "build/metal_22/synth/pimd.v"
def = "$flow/results/ihp-sg13g2/pimd/base/6_final.def"
gds = "$flow/results/ihp-sg13g2/pimd/base/6_final.gds"

# modes, with the grade's clk_core period of 6.510 ns
[[mode]]
name = "func"
sdc = ["flow/constraints/pimd.sdc"]
vars = { PIMD_MODE = "func", PIMD_CORE_PERIOD = "6.510" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/pimd.sdc"]
vars = { PIMD_MODE = "shift", PIMD_CORE_PERIOD = "6.510" }

# Release 2.1 is 2.0's routed layout with spare groups added and nothing of
# 2.0 changed. The exceptions are the groups that the spare stage added, one
# pattern a group, as its record lists them (frozen_except.txt in the stage's
# folder); make spare-check-except compares the two.
# Release 2.2 is 2.1's routed layout with its cells rewired and nothing
# placed, moved, resized or removed: base_layers holds every cell, fill
# included, in its place, and the change's wiring stays in Metal1 to Metal5
# and Via1 to Via4, so the layers above are held. make metal-check-gds
# compares the two GDS layer by layer. Only the spare flop that holds the capture gap joins
# the clock tree, as a new sink of a 2.1 leaf; the stage's record lists it
# (build/metal_22/plan/used_spares.tsv).
[frozen]
start = "build/spare_21/flow/results/ihp-sg13g2/pimd/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "placement", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 2.2 is a metal-only change of release 2.1: spare cells are rewired in Metal1 to Metal5 and Via1 to Via4, and the spare flop that holds the capture gap joins clknet_leaf_262_clk_core as a new clock sink"
except = [
    "spare_g15_flop_0",
]

# Size of the change, from the plan (doc/plan.rst, release 2.2): no cell
# added, removed, moved or resized; 39 nets rerouted, the 15 new nets and the
# 24 nets of 2.1 whose pins change (tapped nets, cut tie nets, the clock leaf,
# the reset and scan-enable nets, the stitch flop's output and three register
# inputs). make metal-check-nets holds every other 2.1 net to its wiring.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 39

# The grade's own runs beside the locked bench, as for release 2.0, from the
# patched copy, whose ID check reads grade and revision
[[extra_bench]]
top = "pimd_grade_tb"
files = ["build/metal_22/src/tb/pimd_tb_pkg.sv", "build/metal_22/src/tb/pimd_grade_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=late_source", "+test=velocity_held", "+test=floor_low_half", "+test=odd_lag_clamp"]

# The capture-gap runs of the 2.2 bench. The design's bench holds its twelve
# runs, so these run here for coverage and mutants, and make metal-test runs
# them for the release and in CI.
[[extra_bench]]
top = "pimd_tb"
files = ["build/metal_22/src/tb/pimd_tb_pkg.sv", "build/metal_22/src/tb/pimd_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=gap_none", "+test=gap_first", "+test=gap_middle", "+test=gap_last", "+test=gap_rerun", "+test=gap_start", "+test=gap_abort", "+test=gap_resets"]
