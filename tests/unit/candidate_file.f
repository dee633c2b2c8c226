tests/unit/candidate_file_tb.sv
rtl/pimd_candidate_file.sv
