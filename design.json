{
  "top": "pimd",
  "files": [
    "rtl/pimd_sync2.sv",
    "rtl/pimd_reset_sync.sv",
    "rtl/pimd_clock_gate.sv",
    "rtl/pimd_sram_512x64.sv",
    "rtl/pimd_sram_256x32.sv",
    "rtl/pimd_capture.sv",
    "rtl/pimd_lane.sv",
    "rtl/pimd_lane_array.sv",
    "rtl/pimd_candidate_file.sv",
    "rtl/pimd_peak_unit.sv",
    "rtl/pimd_divider.sv",
    "rtl/pimd_subtract.sv",
    "rtl/pimd_feeder.sv",
    "rtl/pimd_sequencer.sv",
    "rtl/pimd_core.sv",
    "rtl/pimd_apb_regs.sv",
    "rtl/pimd.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.138, "target_ns": 8.138},
    {"port": "pclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "pimd_tb",
    "files": ["tb/pimd_tb_pkg.sv", "tb/pimd_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=pclk_reset",
      "+test=abort",
      "+test=sorting",
      "+test=fine_order",
      "+test=energy_floor",
      "+test=busy_access",
      "+test=rerun",
      "+test=registers",
      "+test=test_mode"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pimd_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/constraints/pimd.sdc"]},
  "goal": {"figure": "coarse_lane_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
