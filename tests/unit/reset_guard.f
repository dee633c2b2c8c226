tests/unit/reset_guard_tb.sv
rtl/pimd_apb_regs.sv
rtl/pimd_sync2.sv
rtl/pimd_reset_sync.sv
rtl/pimd_clock_gate.sv
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
-DFUNCTIONAL
