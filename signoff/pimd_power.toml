# Pterosaur-PIMD release 2.3 sign-off configuration: release 2.2's function with clock gates, laid out anew with spare groups
include = ["signoff/pimd_power.limits.toml", "signoff/pimd.common.toml"]
design = "power_23/design.json"
patience = 3

[vars]
flow = "build/power_23/spare/flow"

[files]
synth = "build/power_23/synth/pimd.v"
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

# Release 2.3 is synthesized, placed and routed anew, so it has no frozen
# start. The spare groups go onto its closed layout as 2.1's went onto 2.0's,
# and make power-spare-check-except and power-spare-check-nets hold the rest
# of that layout as it was.

# The grade's own runs beside the locked bench, from the patched copy, whose
# ID check reads grade and revision
[[extra_bench]]
top = "pimd_grade_tb"
files = ["build/power_23/src/tb/pimd_tb_pkg.sv", "build/power_23/src/tb/pimd_grade_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=late_source", "+test=velocity_held", "+test=floor_low_half", "+test=odd_lag_clamp"]

# The capture-gap runs of 2.2, which the clock gates must not change. make
# power-test runs them at both clk_core periods for the release and in CI.
[[extra_bench]]
top = "pimd_tb"
files = ["build/power_23/src/tb/pimd_tb_pkg.sv", "build/power_23/src/tb/pimd_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=gap_none", "+test=gap_first", "+test=gap_middle", "+test=gap_last", "+test=gap_rerun", "+test=gap_start", "+test=gap_abort", "+test=gap_resets"]

# The 2.3 abstract is 1.0's, so a moved pin fails the abstract check. It lists
# the supply pins first, as 2.1's does.
[[fault]]
name = "power_abstract_moved_pin"
build = "python3 tests/faults/move_pin.py build/views_2_3/pimd.lef"
command = "make power-check-abstract"
says = "ABSTRACT DIFFERS: pin VDD: shapes"
needs = ["build/views/pimd.lef", "build/views_2_3/pimd.lef"]

# In shift every clock gate must pass the clock, so the floorplan and scan
# check holds each test enable to scan_en. The fault edits the placed DEF of
# the spared layout where it stands (the fault runs work in a copy).
[[fault]]
name = "power_gate_test_enable_low"
build = "make power-spare-fault-def FAULT_SCRIPT=tests/faults/power_gate_test_enable_low.tcl POWER_FAULT_DEF=$flow/results/ihp-sg13g2/pimd/base/6_placed.def"
command = "make -o $flow/results/ihp-sg13g2/pimd/base/6_final.odb -o $flow/results/ihp-sg13g2/pimd/base/6_placed.def power-spare-check-floorplan"
says = "clock gate u_core.u_capture.u_clock_gate.u_cell has its test enable on"
needs = ["$flow/results/ihp-sg13g2/pimd/base/6_final.odb", "$flow/results/ihp-sg13g2/pimd/base/6_placed.def"]

[[fault]]
name = "power_scan_enable_tied_low"
build = "make fault-db FAULT_SCRIPT=tests/faults/scan_enable_tied_low.tcl CHECKS_PLACED_DB=$flow/results/ihp-sg13g2/pimd/base/6_final.odb"
command = "make -o $flow/results/ihp-sg13g2/pimd/base/6_final.odb power-check-scan-shift"
says = "bits unknown or wrong"
needs = ["$flow/results/ihp-sg13g2/pimd/base/6_final.odb", "$flow/results/ihp-sg13g2/pimd/base/6_final.v", "build/checks/power_23/stitch/scan_chains.txt"]

# The spare groups are 2.1's plan: spare flops off the chains, the whole mix,
# every input tied in the group, no tie net over eight loads.
[[fault]]
name = "power_spare_flop_on_chain"
build = "make fault-db FAULT_SCRIPT=tests/faults/spare_flop_on_chain.tcl CHECKS_PLACED_DB=$flow/results/ihp-sg13g2/pimd/base/6_final.odb"
command = "make -o $flow/results/ihp-sg13g2/pimd/base/6_final.odb -W eco/write_placed_def.tcl power-spare-check-floorplan"
says = "spare flop spare_g00_flop_0 is on chain"
needs = ["$flow/results/ihp-sg13g2/pimd/base/6_final.odb"]

[[fault]]
name = "power_spare_input_floating"
build = "make power-spare-fault-def FAULT_SCRIPT=tests/faults/spare_input_floating.tcl"
command = "make -o $flow/results/ihp-sg13g2/pimd/base/6_final.odb power-spare-check"
says = "SPARE CHECK FAIL: spare_g00_flop_1 input SCE floats"
needs = ["$flow/results/ihp-sg13g2/pimd/base/6_final.def", "$flow/results/ihp-sg13g2/pimd/base/6_final.odb"]

[[fault]]
name = "power_spare_cell_missing"
build = "make power-spare-fault-def FAULT_SCRIPT=tests/faults/spare_cell_missing.tcl"
command = "make -o $flow/results/ihp-sg13g2/pimd/base/6_final.odb power-spare-check"
says = "SPARE CHECK FAIL: group g01 lacks xor"
needs = ["$flow/results/ihp-sg13g2/pimd/base/6_final.def", "$flow/results/ihp-sg13g2/pimd/base/6_final.odb"]

[[fault]]
name = "power_spare_tie_overload"
build = "make power-spare-fault-def FAULT_SCRIPT=tests/faults/spare_tie_overload.tcl"
command = "make -o $flow/results/ihp-sg13g2/pimd/base/6_final.odb power-spare-check"
says = "SPARE CHECK FAIL: tie net spare_g00_low_0 has 9 loads, over 8"
needs = ["$flow/results/ihp-sg13g2/pimd/base/6_final.def", "$flow/results/ihp-sg13g2/pimd/base/6_final.odb"]
