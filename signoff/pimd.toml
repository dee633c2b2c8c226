# Pterosaur-PIMD sign-off configuration, flat block
include = "signoff/pimd.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/pimd.v"
def = "build/flow/results/ihp-sg13g2/pimd/base/6_final.def"
gds = "build/flow/results/ihp-sg13g2/pimd/base/6_final.gds"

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
