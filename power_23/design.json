{
  "top": "pimd",
  "files": [
    "build/power_23/src/rtl/pimd_sync2.sv",
    "build/power_23/src/rtl/pimd_reset_sync.sv",
    "build/power_23/src/rtl/pimd_clock_gate.sv",
    "build/power_23/src/rtl/pimd_sram_512x64.sv",
    "build/power_23/src/rtl/pimd_sram_256x32.sv",
    "build/power_23/src/rtl/pimd_capture.sv",
    "build/power_23/src/rtl/pimd_lane.sv",
    "build/power_23/src/rtl/pimd_lane_array.sv",
    "build/power_23/src/rtl/pimd_candidate_file.sv",
    "build/power_23/src/rtl/pimd_peak_unit.sv",
    "build/power_23/src/rtl/pimd_divider.sv",
    "build/power_23/src/rtl/pimd_subtract.sv",
    "build/power_23/src/rtl/pimd_feeder.sv",
    "build/power_23/src/rtl/pimd_sequencer.sv",
    "build/power_23/src/rtl/pimd_core.sv",
    "build/power_23/src/rtl/pimd_apb_regs.sv",
    "build/power_23/src/rtl/pimd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 6.51,
      "target_ns": 6.51
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pimd_tb",
    "files": [
      "build/power_23/src/tb/pimd_tb_pkg.sv",
      "build/power_23/src/tb/pimd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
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
      "+test=test_mode",
      "+test=irq_enable"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pimd_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "grade_153/config.mk",
    "sdc": [
      "flow/constraints/pimd.sdc"
    ]
  },
  "goal": {
    "figure": "coarse_lane_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
