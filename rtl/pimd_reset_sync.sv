// Reset synchronizer, asynchronous assert and two-flop release
module pimd_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // Test mode bypass
  // A library mux keeps the bypass a single cell in front of the clear pins, so
  // it cannot be rebuilt from gates that may glitch.
  sg13g2_mux2_1 u_bypass (
    .A0 (stage2_q),
    .A1 (rst_n_in),
    .S  (test_mode),
    .X  (rst_n_out)
  );

endmodule
