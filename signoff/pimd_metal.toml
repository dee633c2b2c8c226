# Pterosaur-PIMD release 2.2 sign-off configuration: the 2.2 sources laid
# out as release 2.1 was, the grade's flow and closure and then 2.1's spare
# groups in the free sites
include = ["signoff/pimd_153.limits.toml", "signoff/pimd.common.toml"]
design = "metal_22/design.json"
patience = 3

[vars]
flow = "build/metal_22/spare/flow"

[files]
synth = "build/metal_22/grade/synth/pimd.v"
def = "$flow/results/ihp-sg13g2/pimd/base/6_final.def"
gds = "$flow/results/ihp-sg13g2/pimd/base/6_final.gds"

# The two resets
# They reach only the reset synchronizer of their own domain, the first flop
# of the other domain's reset-state synchronizer, whose second flop samples it
# at a clock edge, and the pclk side's second copy of the core reset state,
# which only PSLVERR takes (Pterosaur-PIMD specification, The reset guard).
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "presetn"]
to = ["u_core_reset_sync.stage1_q", "u_core_reset_sync.stage2_q", "u_pclk_reset_sync.stage1_q", "u_pclk_reset_sync.stage2_q", "u_pclk_state_sync.stage1_q", "u_core_state_sync.stage1_q", "u_core_state_async.stage1_q", "u_core_state_async.stage2_q"]
modes = ["func"]
reason = "each reset clears the two flops of its own domain's reset synchronizer, which release it two edges after the pin rises; in the other domain it clears the first flop of the reset-state synchronizer, whose second flop passes the state on at a clock edge, and the two flops of the copy that decides PSLVERR alone"

# modes, with the grade's clk_core period of 6.510 ns
[[mode]]
name = "func"
sdc = ["flow/constraints/pimd.sdc"]
vars = { PIMD_MODE = "func", PIMD_CORE_PERIOD = "6.510" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/pimd.sdc"]
vars = { PIMD_MODE = "shift", PIMD_CORE_PERIOD = "6.510" }

# The spare stage adds its groups to the closed 2.2 layout and changes no
# other cell. The exceptions are the groups that the stage added, one pattern
# a group, as its record lists them (frozen_except.txt in the stage's folder);
# make metal-checks compares the two.
[frozen]
start = "build/metal_22/grade/closure/results/ihp-sg13g2/pimd/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the spare stage adds spare cell groups to the closed 2.2 layout, and moves, removes or resizes no other cell"
except = [
    "spare_g00_*",
    "spare_g01_*",
    "spare_g02_*",
    "spare_g03_*",
    "spare_g04_*",
    "spare_g05_*",
    "spare_g06_*",
    "spare_g07_*",
    "spare_g08_*",
    "spare_g09_*",
    "spare_g10_*",
    "spare_g11_*",
    "spare_g12_*",
    "spare_g13_*",
    "spare_g14_*",
    "spare_g15_*",
    "spare_g16_*",
    "spare_g17_*",
    "spare_g18_*",
    "spare_g19_*",
    "spare_g20_*",
    "spare_g21_*",
    "spare_g22_*",
    "spare_g23_*",
    "spare_g24_*",
    "spare_g25_*",
    "spare_g26_*",
    "spare_g27_*",
    "spare_g28_*",
    "spare_g29_*",
    "spare_g30_*",
    "spare_g31_*",
    "spare_g32_*",
    "spare_g33_*",
    "spare_g34_*",
    "spare_g35_*",
    "spare_g36_*",
    "spare_g37_*",
    "spare_g38_*",
    "spare_g39_*",
    "spare_g40_*",
    "spare_g41_*",
    "spare_g42_*",
    "spare_g43_*",
    "spare_g44_*",
    "spare_g45_*",
    "spare_g46_*",
    "spare_g47_*",
    "spare_g48_*",
    "spare_g49_*",
    "spare_g50_*",
    "spare_g51_*",
    "spare_g52_*",
    "spare_g53_*",
    "spare_g54_*",
    "spare_g55_*",
    "spare_g56_*",
    "spare_g57_*",
    "spare_g58_*",
    "spare_g59_*",
    "spare_g60_*",
    "spare_g61_*",
    "spare_g62_*",
]

# Size of the change, from the derived plan (doc/plan.rst, release 2.1): 63
# groups of 19 cells, and no other cell or net touched. The nets rerouted are
# the nets whose wiring differs from the start, new nets included, so they are
# the 315 tie nets (63 groups of five); make metal-checks holds every other
# net's wiring to the start, word for word.
[[goal]]
figure = "cells_added"
max = 1197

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
max = 315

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

# The floorplan and scan check counts the spare flops apart and fails on one
# stitched into a chain.
[[fault]]
name = "metal_spare_flop_on_chain"
build = "make fault-db FAULT_SCRIPT=tests/faults/spare_flop_on_chain.tcl CHECKS_PLACED_DB=$flow/results/ihp-sg13g2/pimd/base/6_final.odb"
command = "make metal-fault-check-floorplan"
says = "spare flop spare_g00_flop_0 is on chain"
needs = ["$flow/results/ihp-sg13g2/pimd/base/6_final.odb"]

# The spare check holds every group to the plan: the whole mix, every input
# tied in the group, no tie net over eight loads.
[[fault]]
name = "metal_spare_input_floating"
build = "make metal-fault-def FAULT_SCRIPT=tests/faults/spare_input_floating.tcl"
command = "make metal-fault-check"
says = "SPARE CHECK FAIL: spare_g00_flop_1 input SCE floats"
needs = ["$flow/results/ihp-sg13g2/pimd/base/6_final.def", "$flow/results/ihp-sg13g2/pimd/base/6_final.odb"]

[[fault]]
name = "metal_spare_cell_missing"
build = "make metal-fault-def FAULT_SCRIPT=tests/faults/spare_cell_missing.tcl"
command = "make metal-fault-check"
says = "SPARE CHECK FAIL: group g01 lacks xor"
needs = ["$flow/results/ihp-sg13g2/pimd/base/6_final.def", "$flow/results/ihp-sg13g2/pimd/base/6_final.odb"]
