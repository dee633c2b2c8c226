-DFUNCTIONAL
build/grade_153/src/rtl/pimd_sync2.sv
build/grade_153/src/rtl/pimd_reset_sync.sv
build/grade_153/src/rtl/pimd_clock_gate.sv
build/grade_153/src/rtl/pimd_sram_512x64.sv
build/grade_153/src/rtl/pimd_sram_256x32.sv
build/grade_153/src/rtl/pimd_capture.sv
build/grade_153/src/rtl/pimd_lane.sv
build/grade_153/src/rtl/pimd_lane_array.sv
build/grade_153/src/rtl/pimd_candidate_file.sv
build/grade_153/src/rtl/pimd_peak_unit.sv
build/grade_153/src/rtl/pimd_divider.sv
build/grade_153/src/rtl/pimd_subtract.sv
build/grade_153/src/rtl/pimd_feeder.sv
build/grade_153/src/rtl/pimd_sequencer.sv
build/grade_153/src/rtl/pimd_core.sv
build/grade_153/src/rtl/pimd_apb_regs.sv
build/grade_153/src/rtl/pimd.sv
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
tb/pimd_tb_pkg.sv
tb/pimd_grade_tb.sv
