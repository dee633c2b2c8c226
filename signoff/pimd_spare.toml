# Pterosaur-PIMD release 2.1 sign-off configuration: release 2.0 (the
# 153.6 MHz grade) with groups of spare cells in its free sites
include = ["signoff/pimd_153.limits.toml", "signoff/pimd.common.toml"]
design = "grade_153/design.json"
patience = 3

[vars]
flow = "build/spare_21/flow"

[files]
synth = "build/grade_153/synth/pimd.v"
def = "$flow/results/ihp-sg13g2/pimd/base/6_final.def"
gds = "$flow/results/ihp-sg13g2/pimd/base/6_final.gds"

# The two resets
# They reach only the reset synchronizer of their own domain and the other
# domain's reset-state synchronizer. In this release the reset-state flag
# falls with the reset and enters several flops of the receiving domain
# unregistered, which this check does not judge (Pterosaur-PIMD release
# notes, Known limitations).
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "presetn"]
to = ["u_core_reset_sync.stage1_q", "u_core_reset_sync.stage2_q", "u_pclk_reset_sync.stage1_q", "u_pclk_reset_sync.stage2_q", "u_pclk_state_sync.stage1_q", "u_pclk_state_sync.stage2_q", "u_core_state_sync.stage1_q", "u_core_state_sync.stage2_q"]
modes = ["func"]
reason = "each reset clears the two flops of its own domain's reset synchronizer, which release it two edges after the pin rises, and the two flops of the other domain's reset-state synchronizer"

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
[frozen]
start = "build/grade_153/closure/results/ihp-sg13g2/pimd/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 2.1 adds spare cell groups to release 2.0's routed layout, and moves, removes or resizes no 2.0 cell"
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
# groups of 19 cells, and no 2.0 cell or net touched. The nets rerouted are
# the nets whose wiring differs from the start, new nets included, so they are
# the 315 tie nets (63 groups of five); make spare-check-nets holds every 2.0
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

# The grade's own runs beside the locked bench, as for release 2.0
[[extra_bench]]
top = "pimd_grade_tb"
files = ["tb/pimd_tb_pkg.sv", "tb/pimd_grade_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=late_source", "+test=velocity_held", "+test=floor_low_half", "+test=odd_lag_clamp"]

# The 2.1 abstract is 1.0's, so a moved pin fails the abstract check. The
# 2.1 abstract lists the supply pins first, so the fault moves a VDD strap.
[[fault]]
name = "spare_abstract_moved_pin"
build = "python3 tests/faults/move_pin.py build/views_2_1/pimd.lef"
command = "make spare-check-abstract"
says = "ABSTRACT DIFFERS: pin VDD: shapes"
needs = ["build/views/pimd.lef", "build/views_2_1/pimd.lef"]

# The floorplan and scan check counts the spare flops apart and fails on one
# stitched into a chain.
[[fault]]
name = "spare_flop_on_chain"
build = "make fault-db FAULT_SCRIPT=tests/faults/spare_flop_on_chain.tcl CHECKS_PLACED_DB=$flow/results/ihp-sg13g2/pimd/base/6_final.odb"
command = "make -o $flow/results/ihp-sg13g2/pimd/base/6_final.odb -W eco/write_placed_def.tcl spare-check-floorplan"
says = "spare flop spare_g00_flop_0 is on chain"
needs = ["$flow/results/ihp-sg13g2/pimd/base/6_final.odb"]

# The spare check holds every group to the plan: the whole mix, every input
# tied in the group, no tie net over eight loads.
[[fault]]
name = "spare_input_floating"
build = "make spare-fault-def FAULT_SCRIPT=tests/faults/spare_input_floating.tcl"
command = "make -o $flow/results/ihp-sg13g2/pimd/base/6_final.odb spare-check"
says = "SPARE CHECK FAIL: spare_g00_flop_1 input SCE floats"
needs = ["$flow/results/ihp-sg13g2/pimd/base/6_final.def", "$flow/results/ihp-sg13g2/pimd/base/6_final.odb"]

[[fault]]
name = "spare_cell_missing"
build = "make spare-fault-def FAULT_SCRIPT=tests/faults/spare_cell_missing.tcl"
command = "make -o $flow/results/ihp-sg13g2/pimd/base/6_final.odb spare-check"
says = "SPARE CHECK FAIL: group g01 lacks xor"
needs = ["$flow/results/ihp-sg13g2/pimd/base/6_final.def", "$flow/results/ihp-sg13g2/pimd/base/6_final.odb"]

[[fault]]
name = "spare_tie_overload"
build = "make spare-fault-def FAULT_SCRIPT=tests/faults/spare_tie_overload.tcl"
command = "make -o $flow/results/ihp-sg13g2/pimd/base/6_final.odb spare-check"
says = "SPARE CHECK FAIL: tie net spare_g00_low_0 has 9 loads, over 8"
needs = ["$flow/results/ihp-sg13g2/pimd/base/6_final.def", "$flow/results/ihp-sg13g2/pimd/base/6_final.odb"]
