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
tb/pimd_tb_pkg.sv
tb/pimd_tb.sv
