tests/unit/peak_unit_tb.sv
rtl/pimd_peak_unit.sv
