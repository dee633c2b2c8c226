# Pterosaur-PIMD release 1.1 sign-off configuration: the 1.1 sources laid out
# with 1.0's flow and pins, with 1.0's limits
include = ["signoff/pimd.limits.toml", "signoff/pimd.common.toml"]
design = "eco/design.json"
patience = 3

[vars]
eco = "build/eco/layout"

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

# modes, with release 1.0's clk_core period
[[mode]]
name = "func"
sdc = ["flow/constraints/pimd.sdc"]
vars = { PIMD_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/pimd.sdc"]
vars = { PIMD_MODE = "shift" }

[files]
synth = "$eco/synth/pimd.v"
def = "$eco/results/ihp-sg13g2/pimd/base/6_final.def"
gds = "$eco/results/ihp-sg13g2/pimd/base/6_final.gds"

# The 1.1 abstract is 1.0's, so a moved pin fails the abstract check.
[[fault]]
name = "abstract_moved_pin"
build = "python3 tests/faults/move_pin.py build/views_1_1/pimd.lef"
command = "make check-abstract"
says = "ABSTRACT DIFFERS: pin apb_paddr[0]: shapes"
needs = ["build/views/pimd.lef", "build/views_1_1/pimd.lef"]

