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

# The 2.2 abstract is 1.0's, so a moved pin fails the abstract check. It lists
# the supply pins first, as 2.1's does.
[[fault]]
name = "metal_abstract_moved_pin"
build = "python3 tests/faults/move_pin.py build/views_2_2/pimd.lef"
command = "make metal-check-abstract"
says = "ABSTRACT DIFFERS: pin VDD: shapes"
needs = ["build/views/pimd.lef", "build/views_2_2/pimd.lef"]

# The record's faults drop a row from the stage's record where it stands (the
# fault runs work in a copy of the project).
# The floorplan and scan check counts the used spare flop on its chain, from
# the stage's record; a flop on a chain that the record leaves out fails.
[[fault]]
name = "metal_flop_off_record"
build = "python3 tests/faults/metal_record_drop.py build/metal_22/plan/used_spares.tsv build/metal_22/plan/used_spares.tsv spare_g15_flop_0"
command = "make -o $flow/results/ihp-sg13g2/pimd/base/6_final.odb metal-check-floorplan"
says = "spare flop spare_g15_flop_0 is on chain 1 but not in the used-spares record"
needs = ["$flow/results/ihp-sg13g2/pimd/base/6_final.odb", "build/metal_22/plan/used_spares.tsv"]

# The scan shift check takes its chains from the 2.2 netlist, held to 2.1's
# with the record's flops taken out.
[[fault]]
name = "metal_chain_off_record"
build = "python3 tests/faults/metal_record_drop.py build/metal_22/plan/used_spares.tsv build/metal_22/plan/used_spares.tsv spare_g15_flop_0"
command = "make -o $flow/results/ihp-sg13g2/pimd/base/6_final.odb -o build/spare_21/flow/results/ihp-sg13g2/pimd/base/6_final.odb metal-check-scan-shift"
says = "chain 1: spare flop spare_g15_flop_0 is stitched in but not in the used-spares record"
needs = ["$flow/results/ihp-sg13g2/pimd/base/6_final.odb", "$flow/results/ihp-sg13g2/pimd/base/6_final.v", "build/spare_21/flow/results/ihp-sg13g2/pimd/base/6_final.odb", "build/spare_21/flow/results/ihp-sg13g2/pimd/base/6_final.v", "build/metal_22/plan/used_spares.tsv"]

# The spare check holds groups without a used cell to the whole mix and fails
# on a used cell that the record leaves out.
[[fault]]
name = "metal_gate_off_record"
build = "python3 tests/faults/metal_record_drop.py build/metal_22/plan/used_spares.tsv build/metal_22/plan/used_spares.tsv spare_g15_nor2_1"
command = "make -o $flow/results/ihp-sg13g2/pimd/base/6_final.odb metal-check-spares"
says = "SPARE CHECK FAIL: spare_g15_nor2_1 is used (A on metal22_gap_set) but not in the used-spares record"
needs = ["$flow/results/ihp-sg13g2/pimd/base/6_final.odb", "$flow/results/ihp-sg13g2/pimd/base/6_final.def", "build/metal_22/plan/used_spares.tsv"]

[[fault]]
name = "metal_unrecorded_use"
build = "make metal-fault-def FAULT_SCRIPT=tests/faults/metal_spare_unrecorded_use.tcl"
command = "make -o $flow/results/ihp-sg13g2/pimd/base/6_final.odb metal-check-spares"
says = "SPARE CHECK FAIL: spare_g00_nand2_0 is used (A on metal22_gap) but group g00 is held to the whole mix"
needs = ["$flow/results/ihp-sg13g2/pimd/base/6_final.odb", "$flow/results/ihp-sg13g2/pimd/base/6_final.def", "build/metal_22/plan/used_spares.tsv"]

# The GDS comparison fails on any base-layer shape that differs from 2.1's.
[[fault]]
name = "metal_base_layer_shape"
build = "python3 tests/faults/metal_gds_base_shape.py $flow/results/ihp-sg13g2/pimd/base/6_final.gds $flow/results/ihp-sg13g2/pimd/base/6_final.gds"
command = "make -o $flow/results/ihp-sg13g2/pimd/base/6_final.odb -o build/spare_21/flow/results/ihp-sg13g2/pimd/base/6_final.odb metal-check-gds"
says = "GDS LAYERS FAIL: 1/0 Activ.drawing (base layer) differs"
needs = ["$flow/results/ihp-sg13g2/pimd/base/6_final.gds", "build/spare_21/flow/results/ihp-sg13g2/pimd/base/6_final.gds"]
