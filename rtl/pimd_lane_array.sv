// Correlator lane array. Basis samples walk a register chain from lane 0 upward,
// one stage a lane, while the two receive streams are broadcast to every lane, so
// lane k multiplies the basis sample of cycle t by the stream value of cycle t+k.
// Lanes finish one cycle apart, and their accumulators are read out through a
// one-hot select into a single retire register.
// Latency: lane k retires (retire_valid high) in cycle t + k + 6, where t is the
// cycle in which basis_last of its window was presented. A window that follows
// another without a gap must hold at least max(LANES, 4) samples, because one
// lane retires a cycle and a lane keeps its tags only until the last sample of
// its next window.
module pimd_lane_array #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        clear_overflow,

  // Basis and group tags
  input  logic        basis_valid,
  input  logic [11:0] basis_i,
  input  logic [11:0] basis_q,
  input  logic        basis_first,
  input  logic        basis_last,
  input  logic [2:0]  group_lanes,
  input  logic        group_parity,
  input  logic [9:0]  group_lag,
  input  logic [3:0]  group_entry,
  input  logic        group_final,

  // Receive streams
  input  logic [11:0] stream0_i,
  input  logic [11:0] stream0_q,
  input  logic [11:0] stream1_i,
  input  logic [11:0] stream1_q,

  // Retire
  output logic        retire_valid,
  output logic [9:0]  retire_lag,
  output logic [31:0] retire_i,
  output logic [31:0] retire_q,
  output logic [3:0]  retire_entry,
  output logic        retire_final,
  output logic        busy,
  output logic        overflow
);

  // Basis chain
  logic        chain_valid_q  [LANES];
  logic        chain_first_q  [LANES];
  logic        chain_last_q   [LANES];
  logic [11:0] chain_i_q      [LANES];
  logic [11:0] chain_q_q      [LANES];
  logic        chain_parity_q [LANES];
  logic [2:0]  chain_lanes_q  [LANES];
  logic [9:0]  chain_lag_q    [LANES];
  logic [3:0]  chain_entry_q  [LANES];
  logic        chain_final_q  [LANES];
  logic        chain_active_next [LANES];

  logic        take_tags;
  logic [2:0]  input_lanes;

  assign take_tags   = basis_valid && basis_first;
  assign input_lanes = take_tags ? group_lanes : chain_lanes_q[0];

  // Stage 0 keeps the group tags of the window, so every sample carries them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_valid_q[0]  <= 1'b0;
      chain_first_q[0]  <= 1'b0;
      chain_last_q[0]   <= 1'b0;
      chain_parity_q[0] <= 1'b0;
      chain_lanes_q[0]  <= '0;
      chain_lag_q[0]    <= '0;
      chain_entry_q[0]  <= '0;
      chain_final_q[0]  <= 1'b0;
    end else begin
      chain_valid_q[0] <= basis_valid;
      chain_first_q[0] <= basis_first;
      chain_last_q[0]  <= basis_last;
      if (take_tags) begin
        chain_parity_q[0] <= group_parity;
        chain_lanes_q[0]  <= group_lanes;
        chain_lag_q[0]    <= group_lag;
        chain_entry_q[0]  <= group_entry;
        chain_final_q[0]  <= group_final;
      end
    end
  end

  always_ff @(posedge clk) begin
    chain_i_q[0] <= basis_i;
    chain_q_q[0] <= basis_q;
  end

  assign chain_active_next[0] = basis_valid && (input_lanes != 3'd0);

  for (genvar k = 1; k < LANES; k++) begin : g_chain
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        chain_valid_q[k]  <= 1'b0;
        chain_first_q[k]  <= 1'b0;
        chain_last_q[k]   <= 1'b0;
        chain_parity_q[k] <= 1'b0;
        chain_lanes_q[k]  <= '0;
        chain_lag_q[k]    <= '0;
        chain_entry_q[k]  <= '0;
        chain_final_q[k]  <= 1'b0;
      end else begin
        chain_valid_q[k]  <= chain_valid_q[k-1];
        chain_first_q[k]  <= chain_first_q[k-1];
        chain_last_q[k]   <= chain_last_q[k-1];
        chain_parity_q[k] <= chain_parity_q[k-1];
        chain_lanes_q[k]  <= chain_lanes_q[k-1];
        chain_lag_q[k]    <= chain_lag_q[k-1];
        chain_entry_q[k]  <= chain_entry_q[k-1];
        chain_final_q[k]  <= chain_final_q[k-1];
      end
    end

    always_ff @(posedge clk) begin
      chain_i_q[k] <= chain_i_q[k-1];
      chain_q_q[k] <= chain_q_q[k-1];
    end

    assign chain_active_next[k] = chain_valid_q[k-1] && (chain_lanes_q[k-1] > 3'(k));
  end

  // Receive broadcast
  logic [11:0] stream0_i_q;
  logic [11:0] stream0_q_q;
  logic [11:0] stream1_i_q;
  logic [11:0] stream1_q_q;

  always_ff @(posedge clk) begin
    stream0_i_q <= stream0_i;
    stream0_q_q <= stream0_q;
    stream1_i_q <= stream1_i;
    stream1_q_q <= stream1_q;
  end

  // Lanes
  logic [LANES-1:0] lane_done;
  logic [LANES-1:0] lane_saturated;
  logic [LANES-1:0] lane_busy;
  logic [31:0]      lane_i     [LANES];
  logic [31:0]      lane_q     [LANES];
  logic [9:0]       lane_lag   [LANES];
  logic [3:0]       lane_entry [LANES];
  logic             lane_final [LANES];

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    pimd_lane #(
      .INDEX (k)
    ) u_lane (
      .clk               (clk),
      .rst_n             (rst_n),
      .test_enable       (test_enable),
      .chain_active_next (chain_active_next[k]),
      .chain_valid       (chain_valid_q[k]),
      .chain_first       (chain_first_q[k]),
      .chain_last        (chain_last_q[k]),
      .chain_i           (chain_i_q[k]),
      .chain_q           (chain_q_q[k]),
      .chain_parity      (chain_parity_q[k]),
      .chain_lanes       (chain_lanes_q[k]),
      .chain_lag         (chain_lag_q[k]),
      .chain_entry       (chain_entry_q[k]),
      .chain_final       (chain_final_q[k]),
      .stream0_i         (stream0_i_q),
      .stream0_q         (stream0_q_q),
      .stream1_i         (stream1_i_q),
      .stream1_q         (stream1_q_q),
      .done              (lane_done[k]),
      .result_i          (lane_i[k]),
      .result_q          (lane_q[k]),
      .result_lag        (lane_lag[k]),
      .result_entry      (lane_entry[k]),
      .result_final      (lane_final[k]),
      .saturated         (lane_saturated[k]),
      .busy              (lane_busy[k])
    );
  end

  // Retire select
  // Lanes of a group finish on consecutive cycles and windows are longer than
  // the array, so at most one lane is done in any cycle and an AND-OR select is enough.
  logic [31:0] select_i;
  logic [31:0] select_q;
  logic [9:0]  select_lag;
  logic [3:0]  select_entry;
  logic        select_final;

  always_comb begin
    select_i     = '0;
    select_q     = '0;
    select_lag   = '0;
    select_entry = '0;
    select_final = 1'b0;
    for (int k = 0; k < LANES; k++) begin
      select_i     = select_i     | (lane_i[k]     & {32{lane_done[k]}});
      select_q     = select_q     | (lane_q[k]     & {32{lane_done[k]}});
      select_lag   = select_lag   | (lane_lag[k]   & {10{lane_done[k]}});
      select_entry = select_entry | (lane_entry[k] & {4{lane_done[k]}});
      select_final = select_final | (lane_final[k] & lane_done[k]);
    end
  end

  logic        retire_valid_q;
  logic [31:0] retire_i_q;
  logic [31:0] retire_q_q;
  logic [9:0]  retire_lag_q;
  logic [3:0]  retire_entry_q;
  logic        retire_final_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retire_valid_q <= 1'b0;
      retire_i_q     <= '0;
      retire_q_q     <= '0;
      retire_lag_q   <= '0;
      retire_entry_q <= '0;
      retire_final_q <= 1'b0;
    end else begin
      retire_valid_q <= |lane_done;
      retire_i_q     <= select_i;
      retire_q_q     <= select_q;
      retire_lag_q   <= select_lag;
      retire_entry_q <= select_entry;
      retire_final_q <= select_final;
    end
  end

  assign retire_valid = retire_valid_q;
  assign retire_i     = retire_i_q;
  assign retire_q     = retire_q_q;
  assign retire_lag   = retire_lag_q;
  assign retire_entry = retire_entry_q;
  assign retire_final = retire_final_q;

  // Sticky overflow
  logic overflow_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_q <= 1'b0;
    end else if (clear_overflow) begin
      overflow_q <= 1'b0;
    end else if (|lane_saturated) begin
      overflow_q <= 1'b1;
    end
  end

  assign overflow = overflow_q;

  // Activity
  logic chain_busy;

  always_comb begin
    chain_busy = 1'b0;
    for (int k = 0; k < LANES; k++) begin
      chain_busy = chain_busy | chain_valid_q[k];
    end
  end

  assign busy = chain_busy || (|lane_busy) || retire_valid_q;

  // Checks
  lane_done_onehot : assert property (@(posedge clk) disable iff (!rst_n) $onehot0(lane_done));

endmodule
