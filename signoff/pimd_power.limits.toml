# Pterosaur-PIMD release 2.3 sign-off limits: the 153.6 MHz grade at 30% less power than release 2.2, in release 1.0's outline
kind = "block"
kit = "ihp-sg13g2"

# planned size: twice the estimate of 33,000 placed cells, as a ceiling
cells = 66000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# scan shift: both clock ports driven in phase by the tester's 20 MHz scan clock
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# functional: 153.6 MHz sample clock, 50 MHz APB clock
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 6.510
uncertainty_ns = [0.05, 0.1953]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# every port: driven by a buf_2, loaded with 15 fF
[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 15.0

# capture bus on clk_core: the front end's flop, mux and cross-die wire, as at 122.88 MHz
[[timing.port]]
name = "cap_*"
modes = ["func"]
input_ns = [0.0, 5.29]

# APB on pclk
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 9.0]

# done interrupt on clk_core
[[timing.port]]
name = "irq_done"
modes = ["func"]
output_ns = [0.0, 3.7]

# sustained coarse-pass throughput: 128 lags x 768 samples, within 2% of one lag-sample a lane a cycle
[[goal]]
figure = "coarse_lane_cycles"
value = "bench_coarse_cycles * bench_lanes"
max = 100270

# outline: release 1.0's die, fixed at its RTL freeze
[[goal]]
figure = "die_area_um2"
max = 3050300

# power on the sustained workload at the typical corner: 30% below release 2.2's 50.4 mW
[[goal]]
figure = "power_mw"
max = 35.0
