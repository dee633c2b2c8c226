-DFUNCTIONAL
rtl/pimd_sync2.sv
rtl/pimd_reset_sync.sv
rtl/pimd_clock_gate.sv
rtl/pimd_sram_512x64.sv
rtl/pimd_sram_256x32.sv
rtl/pimd_capture.sv
rtl/pimd_lane.sv
rtl/pimd_lane_array.sv
rtl/pimd_candidate_file.sv
rtl/pimd_peak_unit.sv
rtl/pimd_divider.sv
rtl/pimd_subtract.sv
rtl/pimd_feeder.sv
rtl/pimd_sequencer.sv
rtl/pimd_core.sv
rtl/pimd_apb_regs.sv
rtl/pimd.sv
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
tb/pimd_tb_pkg.sv
tb/pimd_tb.sv
tests/whitebox/pimd_whitebox.sv
