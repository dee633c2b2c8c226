# Pterosaur-PIMD release 2.0 sign-off configuration: the 153.6 MHz grade, flat
# block in release 1.0's outline
include = ["signoff/pimd_153.limits.toml", "signoff/pimd.common.toml"]
design = "grade_153/design.json"
patience = 3

[vars]
flow = "build/grade_153/closure"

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

# The grade drops into release 1.0's place in the chip: its die, ports, pin
# shapes and pin order are 1.0's routed layout's.
[frozen]
start = "build/flow/results/ihp-sg13g2/pimd/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.0 has release 1.0's die and pins, so that it drops into the same place in the chip floorplan"

# The grade's own runs beside the locked bench: distances at the velocity
# constant of the 153.6 MHz sample period, and the energy-floor compare and
# the lanes' clamp where the grade's RTL splits them (survivors of the first
# mutant draw on the grade, tb/survivors.rst)
[[extra_bench]]
top = "pimd_grade_tb"
files = ["tb/pimd_tb_pkg.sv", "tb/pimd_grade_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=late_source", "+test=velocity_held", "+test=floor_low_half", "+test=odd_lag_clamp"]

# The 2.0 abstract is 1.0's, so a moved pin fails the abstract check.
[[fault]]
name = "grade_abstract_moved_pin"
build = "python3 tests/faults/move_pin.py build/views_2_0/pimd.lef"
command = "make grade-check-abstract"
says = "ABSTRACT DIFFERS: pin apb_paddr[0]: shapes"
needs = ["build/views/pimd.lef", "build/views_2_0/pimd.lef"]
