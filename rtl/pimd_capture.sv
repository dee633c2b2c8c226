// Capture front. The capture bus is registered at the ports, then the basis
// b = x * (xi^2 + xq^2) is formed over four stages (squares, power, split
// partial products, sum with rounding and saturation) while the receive sample
// rides alongside. Samples 0..1023 are packed two a word into the full-rate
// memories, and all 4096 samples are summed four at a time into the decimated ones.
// Latency, with sample n presented at the ports in cycle t(n): started is high in
// t(0) + 2, the full-rate write of word w in t(2w+1) + 6, the decimated write of
// word w in t(8w+7) + 7, and done in t(4095) + 8.
module pimd_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // Capture bus
  input  logic [15:0] cap_tx_i,
  input  logic [15:0] cap_tx_q,
  input  logic [15:0] cap_rx_i,
  input  logic [15:0] cap_rx_q,
  input  logic        cap_valid,
  input  logic        cap_trigger,

  // Sequencer
  input  logic        arm,
  input  logic        abort,
  output logic        started,
  output logic        done,

  // Full-rate basis, receive and residual
  output logic        full_write,
  output logic [8:0]  full_address,
  output logic [63:0] full_basis_data,
  output logic [63:0] full_receive_data,

  // Decimated basis and receive
  output logic        decimated_write,
  output logic [8:0]  decimated_address,
  output logic [63:0] decimated_basis_data,
  output logic [63:0] decimated_receive_data
);

  // Port registers
  // Only the top twelve bits of the transmit sample are used.
  logic [11:0] port_tx_i_q;
  logic [11:0] port_tx_q_q;
  logic [15:0] port_rx_i_q;
  logic [15:0] port_rx_q_q;
  logic        port_valid_q;
  logic        port_trigger_q;

  always_ff @(posedge clk) begin
    port_tx_i_q <= cap_tx_i[15:4];
    port_tx_q_q <= cap_tx_q[15:4];
    port_rx_i_q <= cap_rx_i;
    port_rx_q_q <= cap_rx_q;
  end

  logic unused_tx_bits;

  assign unused_tx_bits = ^{cap_tx_i[3:0], cap_tx_q[3:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid_q   <= 1'b0;
      port_trigger_q <= 1'b0;
    end else begin
      port_valid_q   <= cap_valid;
      port_trigger_q <= cap_trigger;
    end
  end

  // Sample acceptance
  // arm is registered so that it lines up with the registered bus.
  logic        arm_q;
  logic        capturing_q;
  logic        finished_q;
  logic [11:0] sample_count_q;
  logic        kill;
  logic        start;
  logic        accept;
  logic        started_q;

  assign kill   = abort || !arm_q;
  assign start  = !kill && !capturing_q && !finished_q && port_valid_q && port_trigger_q;
  assign accept = start || (!kill && capturing_q && port_valid_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arm_q          <= 1'b0;
      capturing_q    <= 1'b0;
      finished_q     <= 1'b0;
      sample_count_q <= '0;
      started_q      <= 1'b0;
    end else begin
      arm_q     <= arm;
      started_q <= start;
      if (kill) begin
        capturing_q <= 1'b0;
        finished_q  <= 1'b0;
      end else if (start) begin
        capturing_q    <= 1'b1;
        sample_count_q <= 12'd1;
      end else if (accept) begin
        sample_count_q <= sample_count_q + 12'd1;
        if (sample_count_q == 12'd4095) begin
          capturing_q <= 1'b0;
          finished_q  <= 1'b1;
        end
      end
    end
  end

  assign started = started_q;

  // Stage flags
  logic square_valid_q;
  logic square_first_q;
  logic power_valid_q;
  logic power_first_q;
  logic partial_valid_q;
  logic partial_first_q;
  logic basis_valid_q;
  logic basis_first_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid_q  <= 1'b0;
      square_first_q  <= 1'b0;
      power_valid_q   <= 1'b0;
      power_first_q   <= 1'b0;
      partial_valid_q <= 1'b0;
      partial_first_q <= 1'b0;
      basis_valid_q   <= 1'b0;
      basis_first_q   <= 1'b0;
    end else begin
      square_valid_q  <= accept;
      square_first_q  <= start;
      power_valid_q   <= square_valid_q && !kill;
      power_first_q   <= square_first_q;
      partial_valid_q <= power_valid_q && !kill;
      partial_first_q <= power_first_q;
      basis_valid_q   <= partial_valid_q && !kill;
      basis_first_q   <= partial_first_q;
    end
  end

  // Clock gate
  // The datapath clock runs while armed. Samples still in the pipeline when arm
  // falls are killed, so the registered arm covers the drain as well.
  logic gated_clk;
  logic dump_q;

  pimd_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (arm_q),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // Squares
  logic signed [11:0] square_x_i_q;
  logic signed [11:0] square_x_q_q;
  logic        [22:0] square_i_q;
  logic        [22:0] square_q_q;
  logic        [31:0] square_rx_q;
  logic signed [11:0] port_x_i;
  logic signed [11:0] port_x_q;
  logic        [22:0] port_square_i;
  logic        [22:0] port_square_q;

  assign port_x_i      = port_tx_i_q;
  assign port_x_q      = port_tx_q_q;
  assign port_square_i = port_x_i * port_x_i;
  assign port_square_q = port_x_q * port_x_q;

  always_ff @(posedge gated_clk) begin
    square_x_i_q <= port_x_i;
    square_x_q_q <= port_x_q;
    square_i_q   <= port_square_i;
    square_q_q   <= port_square_q;
    square_rx_q  <= {port_rx_q_q, port_rx_i_q};
  end

  // Power
  logic signed [11:0] power_x_i_q;
  logic signed [11:0] power_x_q_q;
  logic        [23:0] power_q;
  logic        [31:0] power_rx_q;

  always_ff @(posedge gated_clk) begin
    power_x_i_q <= square_x_i_q;
    power_x_q_q <= square_x_q_q;
    power_q     <= 24'(square_i_q) + 24'(square_q_q);
    power_rx_q  <= square_rx_q;
  end

  // Partial products
  // The 12x24 product x * p is split at bit 12 of p. The power is at most 2^23,
  // so both halves fit in 12 unsigned bits.
  logic signed [12:0] power_low;
  logic signed [12:0] power_high;
  logic signed [23:0] partial_low_i;
  logic signed [23:0] partial_low_q;
  logic signed [23:0] partial_high_i;
  logic signed [23:0] partial_high_q;
  logic signed [23:0] partial_low_i_q;
  logic signed [23:0] partial_low_q_q;
  logic signed [23:0] partial_high_i_q;
  logic signed [23:0] partial_high_q_q;
  logic        [31:0] partial_rx_q;

  assign power_low      = {1'b0, power_q[11:0]};
  assign power_high     = {1'b0, power_q[23:12]};
  assign partial_low_i  = power_x_i_q * power_low;
  assign partial_low_q  = power_x_q_q * power_low;
  assign partial_high_i = power_x_i_q * power_high;
  assign partial_high_q = power_x_q_q * power_high;

  always_ff @(posedge gated_clk) begin
    partial_low_i_q  <= partial_low_i;
    partial_low_q_q  <= partial_low_q;
    partial_high_i_q <= partial_high_i;
    partial_high_q_q <= partial_high_q;
    partial_rx_q     <= power_rx_q;
  end

  // Basis, x * p / 2^22 rounded half to even and saturated to 12 bits
  // The full product is high * 2^12 + low, so only bits 12 and up need an adder.
  function automatic logic signed [11:0] round_basis(logic signed [23:0] high, logic signed [23:0] low);
    logic signed [23:0] upper;
    logic signed [14:0] rounded;
    logic               round_up;
    upper    = high + 24'(signed'(low[23:12]));
    round_up = upper[9] && (upper[10] || (|upper[8:0]) || (|low[11:0]));
    rounded  = 15'(signed'(upper[23:10])) + 15'(round_up);
    if (rounded > 15'sd2047) begin
      return 12'sd2047;
    end else if (rounded < -15'sd2048) begin
      return -12'sd2048;
    end
    return rounded[11:0];
  endfunction

  logic signed [11:0] basis_i;
  logic signed [11:0] basis_q;

  assign basis_i = round_basis(partial_high_i_q, partial_low_i_q);
  assign basis_q = round_basis(partial_high_q_q, partial_low_q_q);

  logic signed [11:0] basis_i_q;
  logic signed [11:0] basis_q_q;
  logic        [15:0] basis_rx_i_q;
  logic        [15:0] basis_rx_q_q;

  always_ff @(posedge gated_clk) begin
    basis_i_q    <= basis_i;
    basis_q_q    <= basis_q;
    basis_rx_i_q <= partial_rx_q[15:0];
    basis_rx_q_q <= partial_rx_q[31:16];
  end

  // Sample index
  logic [11:0] sample_index;
  logic [11:0] write_count_q;

  assign sample_index = basis_first_q ? 12'd0 : write_count_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_count_q <= '0;
    end else if (basis_valid_q) begin
      write_count_q <= sample_index + 12'd1;
    end
  end

  // Full-rate packing
  logic        full_sample;
  logic [31:0] full_basis_low_q;
  logic [31:0] full_receive_low_q;
  logic [31:0] basis_word;
  logic [31:0] receive_word;
  logic        full_write_q;
  logic [8:0]  full_address_q;
  logic [63:0] full_basis_data_q;
  logic [63:0] full_receive_data_q;

  assign full_sample  = basis_valid_q && (sample_index[11:10] == 2'd0);
  assign basis_word   = {{4{basis_q_q[11]}}, basis_q_q, {4{basis_i_q[11]}}, basis_i_q};
  assign receive_word = {basis_rx_q_q, basis_rx_i_q};

  always_ff @(posedge gated_clk) begin
    if (full_sample && !sample_index[0]) begin
      full_basis_low_q   <= basis_word;
      full_receive_low_q <= receive_word;
    end
    if (full_sample && sample_index[0]) begin
      full_basis_data_q   <= {basis_word, full_basis_low_q};
      full_receive_data_q <= {receive_word, full_receive_low_q};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full_write_q   <= 1'b0;
      full_address_q <= '0;
    end else begin
      full_write_q <= full_sample && sample_index[0] && !kill;
      if (full_sample && sample_index[0]) begin
        full_address_q <= sample_index[9:1];
      end
    end
  end

  assign full_write        = full_write_q;
  assign full_address      = full_address_q;
  assign full_basis_data   = full_basis_data_q;
  assign full_receive_data = full_receive_data_q;

  // Integrate and dump
  // The sums hold the total of four samples for the one cycle after the fourth
  // sample, which is when the dump stage reads them.
  logic signed [13:0] sum_basis_i_q;
  logic signed [13:0] sum_basis_q_q;
  logic signed [17:0] sum_rx_i_q;
  logic signed [17:0] sum_rx_q_q;
  logic               restart;
  logic [9:0]         dump_index_q;

  assign restart = sample_index[1:0] == 2'd0;

  always_ff @(posedge gated_clk) begin
    if (basis_valid_q) begin
      sum_basis_i_q <= (restart ? 14'sd0 : sum_basis_i_q) + 14'(basis_i_q);
      sum_basis_q_q <= (restart ? 14'sd0 : sum_basis_q_q) + 14'(basis_q_q);
      sum_rx_i_q    <= (restart ? 18'sd0 : sum_rx_i_q) + 18'(signed'(basis_rx_i_q));
      sum_rx_q_q    <= (restart ? 18'sd0 : sum_rx_q_q) + 18'(signed'(basis_rx_q_q));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_q       <= 1'b0;
      dump_index_q <= '0;
    end else begin
      dump_q <= basis_valid_q && (sample_index[1:0] == 2'd3) && !kill;
      if (basis_valid_q) begin
        dump_index_q <= sample_index[11:2];
      end
    end
  end

  // Decimated values, total / 4 rounded half to even. A mean of four values
  // cannot leave their range, so no saturation is needed here.
  logic [11:0] decimated_basis_i;
  logic [11:0] decimated_basis_q;
  logic [15:0] decimated_rx_i;
  logic [15:0] decimated_rx_q;

  assign decimated_basis_i = sum_basis_i_q[13:2] + 12'(sum_basis_i_q[1] && (sum_basis_i_q[0] || sum_basis_i_q[2]));
  assign decimated_basis_q = sum_basis_q_q[13:2] + 12'(sum_basis_q_q[1] && (sum_basis_q_q[0] || sum_basis_q_q[2]));
  assign decimated_rx_i    = sum_rx_i_q[17:2] + 16'(sum_rx_i_q[1] && (sum_rx_i_q[0] || sum_rx_i_q[2]));
  assign decimated_rx_q    = sum_rx_q_q[17:2] + 16'(sum_rx_q_q[1] && (sum_rx_q_q[0] || sum_rx_q_q[2]));

  // Decimated packing
  logic [31:0] decimated_basis_word;
  logic [31:0] decimated_receive_word;
  logic [31:0] decimated_basis_low_q;
  logic [31:0] decimated_receive_low_q;
  logic        decimated_write_q;
  logic [8:0]  decimated_address_q;
  logic [63:0] decimated_basis_data_q;
  logic [63:0] decimated_receive_data_q;

  assign decimated_basis_word   = {{4{decimated_basis_q[11]}}, decimated_basis_q,
                                   {4{decimated_basis_i[11]}}, decimated_basis_i};
  assign decimated_receive_word = {decimated_rx_q, decimated_rx_i};

  always_ff @(posedge gated_clk) begin
    if (dump_q && !dump_index_q[0]) begin
      decimated_basis_low_q   <= decimated_basis_word;
      decimated_receive_low_q <= decimated_receive_word;
    end
    if (dump_q && dump_index_q[0]) begin
      decimated_basis_data_q   <= {decimated_basis_word, decimated_basis_low_q};
      decimated_receive_data_q <= {decimated_receive_word, decimated_receive_low_q};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decimated_write_q   <= 1'b0;
      decimated_address_q <= '0;
    end else begin
      decimated_write_q <= dump_q && dump_index_q[0] && !kill;
      if (dump_q && dump_index_q[0]) begin
        decimated_address_q <= dump_index_q[9:1];
      end
    end
  end

  assign decimated_write        = decimated_write_q;
  assign decimated_address      = decimated_address_q;
  assign decimated_basis_data   = decimated_basis_data_q;
  assign decimated_receive_data = decimated_receive_data_q;

  // Done after the last decimated word
  logic done_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_q <= 1'b0;
    end else begin
      done_q <= decimated_write_q && (decimated_address_q == 9'd511) && !kill;
    end
  end

  assign done = done_q;

endmodule
