# Pterosaur-PIMD sign-off configuration, flat block
include = ["signoff/pimd.limits.toml", "signoff/pimd.common.toml"]
design = "design.json"
patience = 3

# the layout flow's build folder
[vars]
flow = "build/flow"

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
synth = "$flow/synth/pimd.v"
def = "$flow/results/ihp-sg13g2/pimd/base/6_final.def"
gds = "$flow/results/ihp-sg13g2/pimd/base/6_final.gds"

# faults of the own checks
[[fault]]
name = "scan_enable_tied_low"
build = "make fault-db FAULT_SCRIPT=tests/faults/scan_enable_tied_low.tcl"
command = "make -o build/flow/results/ihp-sg13g2/pimd/base/3_place.odb -W scripts/write_netlist.tcl check-scan-shift"
says = "bits unknown or wrong"
needs = ["build/flow/results/ihp-sg13g2/pimd/base/3_place.odb"]

[[fault]]
name = "irq_done_no_reset"
patch = "tests/faults/irq_done_no_reset.patch"
command = "make check-four-state"
says = "irq_done x"

[[fault]]
name = "slow_read_port"
build = "make fault-db FAULT_SCRIPT=tests/faults/slow_read_port.tcl"
command = "make -o build/flow/results/ihp-sg13g2/pimd/base/3_place.odb check-candidate-ports"
says = "MISS R0: slack -"
needs = ["build/flow/results/ihp-sg13g2/pimd/base/3_place.odb"]

[[fault]]
name = "turned_macro"
build = "python3 tests/faults/turn_macro.py build/flow/results/ihp-sg13g2/pimd/base/3_place.def"
command = "make -o build/flow/results/ihp-sg13g2/pimd/base/3_place.def check-floorplan"
says = "u_core.u_full_receive.u_macro is turned R90"
needs = ["build/flow/results/ihp-sg13g2/pimd/base/3_place.def"]

# surviving mutants of the sign-off draw, caught by the white-box checks in the bench
[[fault]]
patch = "tests/faults/mutant_97.patch"
command = "make check-whitebox"
says = "core: answer_cycles_q changed with no core_request"

[[fault]]
patch = "tests/faults/mutant_101.patch"
command = "make check-whitebox"
says = "subtraction unit: update_valid not low in the core reset"

[[fault]]
patch = "tests/faults/mutant_107.patch"
command = "make check-whitebox"
says = "crossing: core_address_q changed with no synchronized request"

# a timing view that lost an arc fails the views check
[[fault]]
name = "views_dropped_arc"
build = "tclsh tests/faults/drop_arc.tcl"
command = "make check-views-timing VIEWS_CORNERS=slow"
says = "cap_setup: no model arc at cap_valid"
needs = ["build/views/pimd.v", "build/views/pimd_slow.spef", "build/views/pimd_slow.lib", "build/views/model/pimd_model.sdc"]
