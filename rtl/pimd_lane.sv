// One correlator lane: multiplies the receive stream by the conjugate basis and
// accumulates over a window into saturating 32-bit I and Q sums. Stages are the
// operand registers, four 12x12 products, the complex sum and the accumulator.
// The datapath runs on its own gated clock, opened one cycle ahead of any load,
// while the valid flags stay on the free clock.
module pimd_lane #(
  parameter int INDEX = 0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,

  // Basis chain stage and receive broadcast
  input  logic               chain_active_next,
  input  logic               chain_valid,
  input  logic               chain_first,
  input  logic               chain_last,
  input  logic signed [11:0] chain_i,
  input  logic signed [11:0] chain_q,
  input  logic               chain_parity,
  input  logic [2:0]         chain_lanes,
  input  logic [9:0]         chain_lag,
  input  logic [3:0]         chain_entry,
  input  logic               chain_final,
  input  logic signed [11:0] stream0_i,
  input  logic signed [11:0] stream0_q,
  input  logic signed [11:0] stream1_i,
  input  logic signed [11:0] stream1_q,

  // Result
  output logic               done,
  output logic [31:0]        result_i,
  output logic [31:0]        result_q,
  output logic [9:0]         result_lag,
  output logic [3:0]         result_entry,
  output logic               result_final,
  output logic               saturated,
  output logic               busy
);

  logic chain_active;
  logic gate_enable_q;
  logic gated_clk;

  logic op_valid_q;
  logic op_first_q;
  logic op_last_q;
  logic product_valid_q;
  logic product_first_q;
  logic product_last_q;
  logic sum_valid_q;
  logic sum_first_q;
  logic sum_last_q;
  logic done_q;
  logic saturated_q;

  logic signed [11:0] receive_i_q;
  logic signed [11:0] receive_q_q;
  logic signed [11:0] basis_i_q;
  logic signed [11:0] basis_q_q;

  logic signed [23:0] product_ii_q;
  logic signed [23:0] product_qq_q;
  logic signed [23:0] product_qi_q;
  logic signed [23:0] product_iq_q;

  logic signed [24:0] sum_i_q;
  logic signed [24:0] sum_q_q;

  logic signed [31:0] acc_i_q;
  logic signed [31:0] acc_q_q;
  logic signed [31:0] acc_i_base;
  logic signed [31:0] acc_q_base;
  logic signed [32:0] acc_i_wide;
  logic signed [32:0] acc_q_wide;
  logic signed [31:0] acc_i_next;
  logic signed [31:0] acc_q_next;
  logic               acc_i_clamped;
  logic               acc_q_clamped;

  logic [9:0] tag_lag_q;
  logic [3:0] tag_entry_q;
  logic       tag_final_q;

  assign chain_active = chain_valid && (chain_lanes > 3'(INDEX));

  // Clock gate
  // The enable is a register that already covers the next edge, so the gate
  // latch sees a settled value while the clock is low.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_enable_q <= 1'b0;
    end else begin
      gate_enable_q <= chain_active_next || chain_active || op_valid_q || product_valid_q;
    end
  end

  pimd_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable_q),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // Valid flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid_q      <= 1'b0;
      op_first_q      <= 1'b0;
      op_last_q       <= 1'b0;
      product_valid_q <= 1'b0;
      product_first_q <= 1'b0;
      product_last_q  <= 1'b0;
      sum_valid_q     <= 1'b0;
      sum_first_q     <= 1'b0;
      sum_last_q      <= 1'b0;
      done_q          <= 1'b0;
      saturated_q     <= 1'b0;
    end else begin
      op_valid_q      <= chain_active;
      op_first_q      <= chain_active && chain_first;
      op_last_q       <= chain_active && chain_last;
      product_valid_q <= op_valid_q;
      product_first_q <= op_first_q;
      product_last_q  <= op_last_q;
      sum_valid_q     <= product_valid_q;
      sum_first_q     <= product_first_q;
      sum_last_q      <= product_last_q;
      done_q          <= sum_valid_q && sum_last_q;
      saturated_q     <= sum_valid_q && (acc_i_clamped || acc_q_clamped);
    end
  end

  // Operands
  always_ff @(posedge gated_clk) begin
    receive_i_q <= chain_parity ? stream1_i : stream0_i;
    receive_q_q <= chain_parity ? stream1_q : stream0_q;
    basis_i_q   <= chain_i;
    basis_q_q   <= chain_q;
  end

  // Products
  always_ff @(posedge gated_clk) begin
    product_ii_q <= receive_i_q * basis_i_q;
    product_qq_q <= receive_q_q * basis_q_q;
    product_qi_q <= receive_q_q * basis_i_q;
    product_iq_q <= receive_i_q * basis_q_q;
  end

  // Complex sum, receive times conjugate basis
  always_ff @(posedge gated_clk) begin
    sum_i_q <= 25'(product_ii_q) + 25'(product_qq_q);
    sum_q_q <= 25'(product_qi_q) - 25'(product_iq_q);
  end

  // Saturating accumulate
  assign acc_i_base = sum_first_q ? 32'sd0 : acc_i_q;
  assign acc_q_base = sum_first_q ? 32'sd0 : acc_q_q;
  assign acc_i_wide = 33'(acc_i_base) + 33'(sum_i_q);
  assign acc_q_wide = 33'(acc_q_base) + 33'(sum_q_q);
  assign acc_i_clamped = acc_i_wide[32] != acc_i_wide[31];
  assign acc_q_clamped = acc_q_wide[32] != acc_q_wide[31];
  assign acc_i_next = acc_i_clamped ? {acc_i_wide[32], {31{~acc_i_wide[32]}}} : acc_i_wide[31:0];
  assign acc_q_next = acc_q_clamped ? {acc_q_wide[32], {31{~acc_q_wide[32]}}} : acc_q_wide[31:0];

  always_ff @(posedge gated_clk) begin
    if (sum_valid_q) begin
      acc_i_q <= acc_i_next;
      acc_q_q <= acc_q_next;
    end
  end

  // Result tags, taken with the last sample
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_lag_q   <= '0;
      tag_entry_q <= '0;
      tag_final_q <= 1'b0;
    end else if (chain_active && chain_last) begin
      tag_lag_q   <= chain_lag + 10'(INDEX);
      tag_entry_q <= chain_entry;
      tag_final_q <= chain_final && (chain_lanes == 3'(INDEX + 1));
    end
  end

  // Checks
  tag_overwrite : assert property (@(posedge clk) disable iff (!rst_n)
    !(chain_active && chain_last && (op_last_q || product_last_q || sum_last_q)));

  assign done         = done_q;
  assign result_i     = acc_i_q;
  assign result_q     = acc_q_q;
  assign result_lag   = tag_lag_q;
  assign result_entry = tag_entry_q;
  assign result_final = tag_final_q;
  assign saturated    = saturated_q;
  assign busy         = op_valid_q || product_valid_q || sum_valid_q || done_q;

endmodule
