# Pterosaur-PIMD sign-off settings shared by release 1.0 (pimd.toml), the
# release 1.1 ECO (pimd_eco.toml) and the release 2.0 grade (pimd_153.toml):
# macros, port budgets of the test modes, inserted scan, the crossings between
# the register file and the core, and allowed structures. Each configuration gives its own modes, since the grade's
# constraints take its clk_core period.

# The flow platform's copy of this view limits A_DOUT to 6.4e-14 pF, which no
# wire meets; the kit's own views are otherwise the same and are used throughout.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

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

# crossings (each configuration lists the two resets' own entry)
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
