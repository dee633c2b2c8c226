# Pterosaur-PIMD sign-off configuration, flat block
include = "signoff/pimd.limits.toml"
design = "design.json"
patience = 3

# the layout flow's build folder
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/pimd.v"
def = "$flow/results/ihp-sg13g2/pimd/base/6_final.def"
gds = "$flow/results/ihp-sg13g2/pimd/base/6_final.gds"

# The flow platform's copy of this view limits A_DOUT to 6.4e-14 pF, which no
# wire meets; the kit's own views are otherwise the same and are used throughout.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/constraints/pimd.sdc"]
vars = { PIMD_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/pimd.sdc"]
vars = { PIMD_MODE = "shift" }

# scan ports in the functional mode, where scan_en holds them idle
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 2.0]

# scan shift: the tester's 20 MHz clock, a fifth of the period on each side
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]

# functional ports keep their functional budgets in shift
[[timing.port]]
name = "cap_*"
modes = ["shift"]
input_ns = [0.0, 5.29]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "irq_done"
modes = ["shift"]
output_ns = [0.0, 3.7]

# scan chains, flops and lockup latches come in after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow after synthesis"

# asynchronous inputs and crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "presetn"]
modes = ["func"]
reason = "each reset is released through a two-flop reset synchronizer in its own domain, and seen by the other domain through a reset-state synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.request_q", "u_apb_regs.acknowledge_q"]
reason = "request and acknowledge levels of the four-phase handshake between the APB register file and the core"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.settings_coarse_threshold", "u_apb_regs.settings_fine_threshold", "u_apb_regs.settings_energy_floor", "u_apb_regs.settings_velocity"]
reason = "settings are held while a CTRL write is pending, and the sequencer copies them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.hold_address_q", "u_apb_regs.hold_write_q", "u_apb_regs.hold_write_data_q", "u_apb_regs.hold_memory_address_q"]
reason = "fields of a core access, held in pclk while the request is up and sampled in clk_core on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.core_answer_data_q", "u_apb_regs.core_answer_error_q"]
reason = "the core's answer, held in clk_core while the acknowledge is up and sampled in pclk on the synchronized acknowledge"

# structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from pclk flops to clk_core flops"

[[allow]]
what = "unread_input"
names = ["cap_tx_i[0]", "cap_tx_i[1]", "cap_tx_i[2]", "cap_tx_i[3]", "cap_tx_q[0]", "cap_tx_q[1]", "cap_tx_q[2]", "cap_tx_q[3]"]
reason = "the basis is formed from the top 12 bits of the transmit sample, so its four low bits are not read"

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
