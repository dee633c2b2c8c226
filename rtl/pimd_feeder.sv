// Feeds the lane array in the coarse pass and in each fine round. A generator turns the pass (or
// each live candidate, read through R0) into lane groups and leaves them in two slots, one for each
// stream parity. Three readers fetch basis and receive words ahead of use into small FIFOs, and a
// presenter sends one basis sample a cycle with the two receive streams, starting each group right
// after the last basis sample of the one before. The receive memory is time-shared between the two
// stream readers on alternate cycles, which is exactly the rate a stream consumes during an overlap.
module pimd_feeder #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  // Pass control
  input  logic        pass_coarse,
  input  logic        pass_fine,
  input  logic        coarse_start,
  input  logic        round_start,
  input  logic [15:0] live,
  output logic        busy,

  // Candidate file read port R0
  output logic        r0_index_load,
  output logic [3:0]  r0_index,
  input  logic [39:0] r0_data,

  // Basis memory, decimated in the coarse pass and full-rate in the fine pass
  output logic        basis_enable,
  output logic [8:0]  basis_address,
  input  logic [47:0] basis_read_data,

  // Receive memory, decimated receive in the coarse pass and residual in the fine pass
  output logic        receive_enable,
  output logic [8:0]  receive_address,
  input  logic [63:0] receive_read_data,

  // Lane array
  output logic        basis_valid,
  output logic [11:0] basis_i,
  output logic [11:0] basis_q,
  output logic        basis_first,
  output logic        basis_last,
  output logic [2:0]  group_lanes,
  output logic        group_parity,
  output logic [9:0]  group_lag,
  output logic [3:0]  group_entry,
  output logic        group_final,
  output logic [11:0] stream0_i,
  output logic [11:0] stream0_q,
  output logic [11:0] stream1_i,
  output logic [11:0] stream1_q
);

  localparam int DEPTH = 4;
  localparam int POINTER = $clog2(DEPTH);
  localparam logic [9:0] COARSE_SAMPLES = 10'd768;
  localparam logic [9:0] FINE_SAMPLES = 10'd480;
  localparam logic [9:0] COARSE_LAGS = 10'd128;
  localparam logic [8:0] FINE_WINDOW_WORD = 9'd270;
  localparam logic [9:0] LANE_COUNT = 10'(LANES);

  // Receive words past the basis words: the stream runs LANES-1 samples longer and may start odd.
  localparam logic [8:0] EXTRA_EVEN = 9'(((LANES - 2) >> 1) + 1);
  localparam logic [8:0] EXTRA_ODD = 9'(((LANES - 1) >> 1) + 1);

  logic       running;
  logic       start;
  logic       fine_q;
  logic [9:0] samples;
  logic [8:0] basis_words;

  assign running     = pass_coarse || pass_fine;
  assign start       = coarse_start || round_start;
  assign samples     = fine_q ? FINE_SAMPLES : COARSE_SAMPLES;
  assign basis_words = samples[9:1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fine_q <= 1'b0;
    end else if (start) begin
      fine_q <= round_start;
    end
  end

  // Group slots
  logic       slot_valid_q        [2];
  logic       slot_basis_taken_q  [2];
  logic       slot_stream_taken_q [2];
  logic [8:0] slot_word_q         [2];
  logic [9:0] slot_lag_q          [2];
  logic [2:0] slot_lanes_q        [2];
  logic [3:0] slot_entry_q        [2];
  logic       slot_final_q        [2];

  logic       slot_write;
  logic       slot_free         [2];
  logic       basis_take        [2];
  logic       stream_take       [2];

  // Generator
  localparam logic [2:0] GEN_IDLE = 3'd0;
  localparam logic [2:0] GEN_SCAN = 3'd1;
  localparam logic [2:0] GEN_READ = 3'd2;
  localparam logic [2:0] GEN_LOAD = 3'd3;
  localparam logic [2:0] GEN_EMIT = 3'd4;
  localparam logic [2:0] GEN_DONE = 3'd5;

  logic [2:0]  gen_state_q;
  logic [15:0] gen_pending_q;
  logic [3:0]  gen_entry_q;
  logic [9:0]  gen_lag_q;
  logic [9:0]  gen_high_q;
  logic [8:0]  gen_word_q;
  logic        gen_parity_q;
  logic [9:0]  r0_data_q;

  logic [3:0]  scan_index;
  logic [15:0] scan_rest;
  logic [9:0]  gen_span;
  logic        gen_final;
  logic [2:0]  gen_lanes;
  logic [9:0]  centre;
  logic [8:0]  window_word;

  always_comb begin
    scan_index = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (gen_pending_q[i]) begin
        scan_index = 4'(i);
      end
    end
  end

  assign scan_rest     = gen_pending_q & ~(16'd1 << scan_index);
  assign r0_index_load = (gen_state_q == GEN_SCAN) && (gen_pending_q != 16'd0);
  assign r0_index      = scan_index;

  // Candidate centres are 4 x coarse lag (at most 508), so the fine lags never reach the upper
  // limit of 515 and the window start 540 - c stays even and word aligned.
  assign centre      = r0_data_q;
  assign window_word = FINE_WINDOW_WORD - centre[9:1];

  assign gen_span   = gen_high_q - gen_lag_q;
  assign gen_final  = gen_span < LANE_COUNT;
  assign gen_lanes  = gen_final ? 3'(gen_span + 10'd1) : 3'(LANES);
  assign slot_write = (gen_state_q == GEN_EMIT) && slot_free[gen_parity_q];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gen_state_q   <= GEN_IDLE;
      gen_pending_q <= 16'd0;
      gen_entry_q   <= 4'd0;
      gen_lag_q     <= 10'd0;
      gen_high_q    <= 10'd0;
      gen_word_q    <= 9'd0;
      gen_parity_q  <= 1'b0;
    end else if (!running) begin
      gen_state_q <= GEN_IDLE;
    end else if (coarse_start) begin
      gen_state_q   <= GEN_EMIT;
      gen_pending_q <= 16'd0;
      gen_entry_q   <= 4'd0;
      gen_lag_q     <= 10'd0;
      gen_high_q    <= COARSE_LAGS - 10'd1;
      gen_word_q    <= 9'd0;
      gen_parity_q  <= 1'b0;
    end else if (round_start) begin
      gen_state_q   <= GEN_SCAN;
      gen_pending_q <= live;
      gen_parity_q  <= 1'b0;
    end else begin
      case (gen_state_q)
        GEN_SCAN: begin
          if (gen_pending_q == 16'd0) begin
            gen_state_q <= GEN_DONE;
          end else begin
            gen_state_q   <= GEN_READ;
            gen_pending_q <= scan_rest;
            gen_entry_q   <= scan_index;
          end
        end
        GEN_READ: begin
          gen_state_q <= GEN_LOAD;
        end
        GEN_LOAD: begin
          gen_state_q <= GEN_EMIT;
          gen_lag_q   <= (centre < 10'd4) ? 10'd0 : centre - 10'd4;
          gen_high_q  <= centre + 10'd4;
          gen_word_q  <= window_word;
        end
        GEN_EMIT: begin
          if (slot_write) begin
            gen_parity_q <= !gen_parity_q;
            gen_lag_q    <= gen_lag_q + LANE_COUNT;
            if (gen_final) begin
              gen_state_q <= GEN_SCAN;
            end
          end
        end
        default: begin
          gen_state_q <= gen_state_q;
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r0_data_q <= 10'd0;
    end else if (gen_state_q == GEN_READ) begin
      r0_data_q <= r0_data[39:30];
    end
  end

  // Slot registers
  logic present_start;
  logic present_parity_q;

  for (genvar s = 0; s < 2; s++) begin : g_slot
    assign slot_free[s] = !slot_valid_q[s];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_valid_q[s]        <= 1'b0;
        slot_basis_taken_q[s]  <= 1'b0;
        slot_stream_taken_q[s] <= 1'b0;
        slot_word_q[s]         <= 9'd0;
        slot_lag_q[s]          <= 10'd0;
        slot_lanes_q[s]        <= 3'd0;
        slot_entry_q[s]        <= 4'd0;
        slot_final_q[s]        <= 1'b0;
      end else if (!running || start) begin
        slot_valid_q[s]        <= 1'b0;
        slot_basis_taken_q[s]  <= 1'b0;
        slot_stream_taken_q[s] <= 1'b0;
      end else if (slot_write && (gen_parity_q == 1'(s))) begin
        slot_valid_q[s]        <= 1'b1;
        slot_basis_taken_q[s]  <= 1'b0;
        slot_stream_taken_q[s] <= 1'b0;
        slot_word_q[s]         <= gen_word_q;
        slot_lag_q[s]          <= gen_lag_q;
        slot_lanes_q[s]        <= gen_lanes;
        slot_entry_q[s]        <= gen_entry_q;
        slot_final_q[s]        <= gen_final;
      end else begin
        if (present_start && (present_parity_q == 1'(s))) begin
          slot_valid_q[s] <= 1'b0;
        end
        if (basis_take[s]) begin
          slot_basis_taken_q[s] <= 1'b1;
        end
        if (stream_take[s]) begin
          slot_stream_taken_q[s] <= 1'b1;
        end
      end
    end
  end

  // Basis reader
  logic             basis_active_q;
  logic             basis_parity_q;
  logic [8:0]       basis_next_q;
  logic [8:0]       basis_left_q;
  logic [2:0]       basis_flight_q;
  logic [POINTER:0] basis_claimed;
  logic             basis_issue;
  logic             basis_load;
  logic [POINTER:0] basis_count_q;
  logic             basis_pop;

  assign basis_load  = !basis_active_q && slot_valid_q[basis_parity_q] && !slot_basis_taken_q[basis_parity_q];
  assign basis_claimed = basis_count_q + (POINTER+1)'(basis_flight_q[0]) + (POINTER+1)'(basis_flight_q[1]) + (POINTER+1)'(basis_flight_q[2]);
  assign basis_issue   = basis_active_q && (basis_claimed < (POINTER+1)'(DEPTH));

  assign basis_take[0] = basis_load && !basis_parity_q;
  assign basis_take[1] = basis_load && basis_parity_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      basis_active_q <= 1'b0;
      basis_parity_q <= 1'b0;
      basis_next_q   <= 9'd0;
      basis_left_q   <= 9'd0;
    end else if (!running || start) begin
      basis_active_q <= 1'b0;
      basis_parity_q <= 1'b0;
    end else if (basis_load) begin
      basis_active_q <= 1'b1;
      basis_parity_q <= !basis_parity_q;
      basis_next_q   <= slot_word_q[basis_parity_q];
      basis_left_q   <= basis_words;
    end else if (basis_issue) begin
      basis_next_q <= basis_next_q + 9'd1;
      basis_left_q <= basis_left_q - 9'd1;
      if (basis_left_q == 9'd1) begin
        basis_active_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      basis_enable   <= 1'b0;
      basis_address  <= 9'd0;
      basis_flight_q <= 3'd0;
    end else begin
      basis_enable   <= basis_issue;
      basis_flight_q <= {basis_flight_q[1:0], basis_issue};
      if (basis_issue) begin
        basis_address <= basis_next_q;
      end
    end
  end

  // Basis FIFO
  logic [47:0]        basis_entry_q [DEPTH];
  logic [POINTER-1:0] basis_write_q;
  logic [POINTER-1:0] basis_read_q;
  logic [47:0]        basis_head;

  always_ff @(posedge clk) begin
    if (basis_flight_q[2]) begin
      basis_entry_q[basis_write_q] <= basis_read_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      basis_write_q <= '0;
      basis_read_q  <= '0;
      basis_count_q <= '0;
    end else if (!running || start) begin
      basis_write_q <= '0;
      basis_read_q  <= '0;
      basis_count_q <= '0;
    end else begin
      if (basis_flight_q[2]) begin
        basis_write_q <= basis_write_q + 1'b1;
      end
      if (basis_pop) begin
        basis_read_q <= basis_read_q + 1'b1;
      end
      basis_count_q <= basis_count_q + (POINTER+1)'(basis_flight_q[2]) - (POINTER+1)'(basis_pop);
    end
  end

  assign basis_head = basis_entry_q[basis_read_q];

  // Stream readers
  // Reader s issues only in cycles with phase_q == s, so the two never meet at the memory.
  logic             phase_q;
  logic             stream_active_q [2];
  logic [8:0]       stream_next_q   [2];
  logic [8:0]       stream_left_q   [2];
  logic [2:0]       stream_flight_q [2];
  logic             stream_issue    [2];
  logic [POINTER:0] stream_count_q  [2];
  logic             stream_pop      [2];
  logic [47:0]      stream_head     [2];
  logic [47:0]      receive_rounded;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= 1'b0;
    end else begin
      phase_q <= !phase_q;
    end
  end

  function automatic logic [11:0] round12(input logic [15:0] value);
    logic up;
    up = value[3] && ((value[2:0] != 3'd0) || value[4]);
    if (up && (value[15:4] == 12'h7ff)) begin
      return 12'h7ff;
    end
    return value[15:4] + 12'(up);
  endfunction

  assign receive_rounded = {round12(receive_read_data[63:48]), round12(receive_read_data[47:32]), round12(receive_read_data[31:16]), round12(receive_read_data[15:0])};

  for (genvar s = 0; s < 2; s++) begin : g_stream_reader
    logic [9:0]         start_sample;
    logic               load;
    logic [POINTER:0]   claimed;
    logic [POINTER-1:0] write_q;
    logic [POINTER-1:0] read_q;
    logic [47:0]        entry_q [DEPTH];

    assign start_sample    = {slot_word_q[s], 1'b0} + slot_lag_q[s];
    assign load            = !stream_active_q[s] && slot_valid_q[s] && !slot_stream_taken_q[s];
    assign stream_take[s]  = load;
    assign claimed         = stream_count_q[s] + (POINTER+1)'(stream_flight_q[s][0]) + (POINTER+1)'(stream_flight_q[s][1]) + (POINTER+1)'(stream_flight_q[s][2]);
    assign stream_issue[s] = stream_active_q[s] && (phase_q == 1'(s)) && (claimed < (POINTER+1)'(DEPTH));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stream_active_q[s] <= 1'b0;
        stream_next_q[s]   <= 9'd0;
        stream_left_q[s]   <= 9'd0;
      end else if (!running || start) begin
        stream_active_q[s] <= 1'b0;
      end else if (load) begin
        stream_active_q[s] <= 1'b1;
        stream_next_q[s]   <= start_sample[9:1];
        stream_left_q[s]   <= basis_words + (start_sample[0] ? EXTRA_ODD : EXTRA_EVEN);
      end else if (stream_issue[s]) begin
        stream_next_q[s] <= stream_next_q[s] + 9'd1;
        stream_left_q[s] <= stream_left_q[s] - 9'd1;
        if (stream_left_q[s] == 9'd1) begin
          stream_active_q[s] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stream_flight_q[s] <= 3'd0;
      end else begin
        stream_flight_q[s] <= {stream_flight_q[s][1:0], stream_issue[s]};
      end
    end

    // Stream FIFO
    always_ff @(posedge clk) begin
      if (stream_flight_q[s][2]) begin
        entry_q[write_q] <= receive_rounded;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_q           <= '0;
        read_q            <= '0;
        stream_count_q[s] <= '0;
      end else if (!running || start) begin
        write_q           <= '0;
        read_q            <= '0;
        stream_count_q[s] <= '0;
      end else begin
        if (stream_flight_q[s][2]) begin
          write_q <= write_q + 1'b1;
        end
        if (stream_pop[s]) begin
          read_q <= read_q + 1'b1;
        end
        stream_count_q[s] <= stream_count_q[s] + (POINTER+1)'(stream_flight_q[s][2]) - (POINTER+1)'(stream_pop[s]);
      end
    end

    assign stream_head[s] = entry_q[read_q];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      receive_enable  <= 1'b0;
      receive_address <= 9'd0;
    end else begin
      receive_enable <= stream_issue[0] || stream_issue[1];
      if (stream_issue[0]) begin
        receive_address <= stream_next_q[0];
      end else if (stream_issue[1]) begin
        receive_address <= stream_next_q[1];
      end
    end
  end

  // Presenter
  // A group starts in the cycle after the last basis sample of the one before, with nothing in
  // between on the outputs. The first group of a pass also waits for a full basis FIFO.
  logic       present_active_q;
  logic [9:0] present_index_q;
  logic       present_ready;
  logic       present_emit;
  logic       present_half;

  assign present_ready = slot_valid_q[present_parity_q] && slot_basis_taken_q[present_parity_q] && slot_stream_taken_q[present_parity_q] && (stream_count_q[present_parity_q] == (POINTER+1)'(DEPTH)) && (basis_last || (basis_count_q == (POINTER+1)'(DEPTH)));
  assign present_start  = !present_active_q && present_ready;
  assign present_emit   = present_start || present_active_q;
  assign present_half   = present_active_q && present_index_q[0];
  assign basis_pop      = present_emit && present_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      present_active_q <= 1'b0;
      present_index_q  <= 10'd0;
      present_parity_q <= 1'b0;
    end else if (!running || start) begin
      present_active_q <= 1'b0;
      present_index_q  <= 10'd0;
      present_parity_q <= 1'b0;
    end else if (present_start) begin
      present_active_q <= 1'b1;
      present_index_q  <= 10'd1;
      present_parity_q <= !present_parity_q;
    end else if (present_active_q) begin
      present_index_q <= present_index_q + 10'd1;
      if (present_index_q == samples - 10'd1) begin
        present_active_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      basis_valid <= 1'b0;
      basis_first <= 1'b0;
      basis_last  <= 1'b0;
    end else begin
      basis_valid <= present_emit;
      basis_first <= present_start;
      basis_last  <= present_active_q && (present_index_q == samples - 10'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (present_emit) begin
      basis_i <= present_half ? basis_head[35:24] : basis_head[11:0];
      basis_q <= present_half ? basis_head[47:36] : basis_head[23:12];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_lanes  <= 3'd0;
      group_parity <= 1'b0;
      group_lag    <= 10'd0;
      group_entry  <= 4'd0;
      group_final  <= 1'b0;
    end else if (present_start) begin
      group_lanes  <= slot_lanes_q[present_parity_q];
      group_parity <= present_parity_q;
      group_lag    <= slot_lag_q[present_parity_q];
      group_entry  <= slot_entry_q[present_parity_q];
      group_final  <= slot_final_q[present_parity_q];
    end
  end

  // Stream presenters
  // Stream s starts with the basis of its group and runs LANES-1 samples past the last one.
  logic        stream_emit      [2];
  logic        stream_begin     [2];
  logic        stream_run_q     [2];
  logic        stream_half_q    [2];
  logic [9:0]  stream_remain_q  [2];
  logic        stream_half      [2];
  logic [11:0] stream_i_q       [2];
  logic [11:0] stream_q_q       [2];

  for (genvar s = 0; s < 2; s++) begin : g_stream_presenter
    assign stream_begin[s] = present_start && (present_parity_q == 1'(s));
    assign stream_emit[s]  = stream_begin[s] || stream_run_q[s];
    assign stream_half[s]  = stream_begin[s] ? slot_lag_q[s][0] : stream_half_q[s];
    assign stream_pop[s]   = stream_emit[s] && (stream_half[s] || (stream_run_q[s] && (stream_remain_q[s] == 10'd1)));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stream_run_q[s]    <= 1'b0;
        stream_half_q[s]   <= 1'b0;
        stream_remain_q[s] <= 10'd0;
      end else if (!running || start) begin
        stream_run_q[s] <= 1'b0;
      end else if (stream_begin[s]) begin
        stream_run_q[s]    <= 1'b1;
        stream_half_q[s]   <= !slot_lag_q[s][0];
        stream_remain_q[s] <= samples + 10'(LANES - 2);
      end else if (stream_run_q[s]) begin
        stream_half_q[s]   <= !stream_half_q[s];
        stream_remain_q[s] <= stream_remain_q[s] - 10'd1;
        if (stream_remain_q[s] == 10'd1) begin
          stream_run_q[s] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (stream_emit[s]) begin
        stream_i_q[s] <= stream_half[s] ? stream_head[s][35:24] : stream_head[s][11:0];
        stream_q_q[s] <= stream_half[s] ? stream_head[s][47:36] : stream_head[s][23:12];
      end
    end
  end

  assign stream0_i = stream_i_q[0];
  assign stream0_q = stream_q_q[0];
  assign stream1_i = stream_i_q[1];
  assign stream1_q = stream_q_q[1];

  // Pass end
  // The feeder is busy from the start pulse until the last group has left the presenter and both
  // streams have run out, and for the cycle in which the last basis sample is still registered.
  logic generator_busy;
  logic streams_busy;

  assign generator_busy = (gen_state_q != GEN_IDLE) && (gen_state_q != GEN_DONE);
  assign streams_busy   = stream_run_q[0] || stream_run_q[1] || stream_emit[0] || stream_emit[1];
  assign busy = start || generator_busy || slot_valid_q[0] || slot_valid_q[1] || present_active_q || streams_busy || basis_valid;

  // FIFO levels
  basis_no_underflow: assert property (@(posedge clk) basis_pop |-> (basis_count_q != '0));
  stream0_no_underflow: assert property (@(posedge clk) stream_pop[0] |-> (stream_count_q[0] != '0));
  stream1_no_underflow: assert property (@(posedge clk) stream_pop[1] |-> (stream_count_q[1] != '0));

endmodule
