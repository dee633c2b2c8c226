// Subtraction unit. We read the best entry through R2 for its centre c, sum the basis energy E
// over the window bf[540 - c .. 540 - c + 479], and either report the source with zero
// amplitude (E below the floor) or divide both correlations by E, report, and subtract
// A x bf[m - L] from the residual for m = L .. 1023 by read-modify-write. The entry is then
// retired through W1 with the lag that R2 gave. Four shared multipliers square the basis in the
// energy sum and form the complex product in the update, one residual sample a cycle.
module pimd_subtract (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        start,

  // Best peak of the round
  input  logic        best_valid,
  input  logic [3:0]  best_index,
  input  logic [9:0]  best_lag,
  input  logic [31:0] best_power,
  input  logic [31:0] best_i,
  input  logic [31:0] best_q,

  // Settings
  input  logic [31:0] energy_floor,
  input  logic [15:0] velocity,

  // Memories
  output logic        basis_enable,
  output logic [8:0]  basis_address,
  input  logic [63:0] basis_read_data,
  output logic        residual_enable,
  output logic        residual_write,
  output logic [8:0]  residual_address,
  output logic [63:0] residual_write_data,
  input  logic [63:0] residual_read_data,

  // Candidate file
  output logic        r2_index_load,
  output logic [3:0]  r2_index,
  input  logic [39:0] r2_data,
  output logic        update_valid,
  output logic [3:0]  update_index,
  output logic [9:0]  update_lag,
  output logic [13:0] update_power,
  output logic [15:0] update_amplitude,

  // Source report
  output logic        report_valid,
  output logic [9:0]  report_lag,
  output logic [15:0] report_amplitude_i,
  output logic [15:0] report_amplitude_q,
  output logic [25:0] report_distance,
  output logic [31:0] report_power,
  output logic        report_subtracted,
  output logic        low_energy,
  output logic        done
);

  typedef enum logic [3:0] {
    IDLE,
    ENTRY,
    ENERGY,
    ENERGY_DRAIN,
    CHECK,
    DIVIDE,
    REPORT,
    RESIDUAL,
    RESIDUAL_DRAIN,
    RETIRE
  } state_t;

  localparam logic [9:0] WINDOW_END = 10'd540;
  localparam int         DEPTH      = 5;

  state_t      state;
  logic [1:0]  step;
  logic        clock_enable;
  logic        datapath_clk;
  logic        residual_mode;
  logic [9:0]  r2_data_q;
  logic        unused_r2_fields;
  logic [9:0]  window;

  // Datapath clock
  pimd_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_enable),
    .gated_clk   (datapath_clk)
  );

  // Request slots
  // Each basis request carries a tag from the cycle it is presented (slot 0) down to slot 5,
  // where its result leaves the datapath. A residual slot is one sample: the low sample of a
  // word uses the first basis read, the high sample the second. An energy slot is a whole word.
  logic       request_valid;
  logic       request_high;
  logic       request_mask_low;
  logic       request_mask_high;
  logic       slot_valid [DEPTH+1];
  logic       slot_high  [DEPTH+1];
  logic       slot_mask_low  [3];
  logic       slot_mask_high [3];
  logic       slots_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k <= DEPTH; k++) begin
        slot_valid[k] <= 1'b0;
        slot_high[k]  <= 1'b0;
      end
      for (int k = 0; k < 3; k++) begin
        slot_mask_low[k]  <= 1'b0;
        slot_mask_high[k] <= 1'b0;
      end
    end else begin
      slot_valid[0]     <= request_valid;
      slot_high[0]      <= request_high;
      slot_mask_low[0]  <= request_mask_low;
      slot_mask_high[0] <= request_mask_high;
      for (int k = 1; k <= DEPTH; k++) begin
        slot_valid[k] <= slot_valid[k-1];
        slot_high[k]  <= slot_high[k-1];
      end
      for (int k = 1; k < 3; k++) begin
        slot_mask_low[k]  <= slot_mask_low[k-1];
        slot_mask_high[k] <= slot_mask_high[k-1];
      end
    end
  end

  always_comb begin
    slots_busy = 1'b0;
    for (int k = 0; k <= DEPTH; k++) begin
      slots_busy = slots_busy || slot_valid[k];
    end
  end

  // Sequence
  logic [8:0]  word_address;
  logic [8:0]  words_left;
  logic        first_word;
  logic        low_phase_done;
  logic        divide_q;
  logic        divider_start;
  logic        divider_done;
  logic [15:0] divider_quotient;
  logic        below_floor;
  logic        odd_lag;

  assign window           = WINDOW_END - r2_data_q;
  assign unused_r2_fields = ^r2_data[15:0];
  assign odd_lag          = best_lag[0];

  always_comb begin
    request_valid     = 1'b0;
    request_high      = 1'b0;
    request_mask_low  = 1'b0;
    request_mask_high = 1'b0;
    if (state == ENERGY) begin
      request_valid     = 1'b1;
      request_mask_low  = first_word && window[0];
      request_mask_high = (words_left == 9'd0) && window[0];
    end else if (state == RESIDUAL) begin
      request_valid    = 1'b1;
      request_high     = low_phase_done;
      request_mask_low = first_word && odd_lag && !low_phase_done;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state             <= IDLE;
      step              <= 2'd0;
      clock_enable      <= 1'b0;
      residual_mode     <= 1'b0;
      r2_index_load     <= 1'b0;
      r2_index          <= 4'd0;
      word_address      <= 9'd0;
      words_left        <= 9'd0;
      first_word        <= 1'b0;
      low_phase_done    <= 1'b0;
      divide_q          <= 1'b0;
      divider_start     <= 1'b0;
      basis_enable      <= 1'b0;
      basis_address     <= 9'd0;
      report_valid      <= 1'b0;
      report_subtracted <= 1'b0;
      low_energy        <= 1'b0;
      update_valid      <= 1'b0;
      done              <= 1'b0;
    end else begin
      r2_index_load <= 1'b0;
      divider_start <= 1'b0;
      basis_enable  <= 1'b0;
      report_valid  <= 1'b0;
      update_valid  <= 1'b0;
      done          <= 1'b0;

      case (state)
        IDLE: begin
          if (start) begin
            start_needs_best: assert (best_valid);
            state             <= ENTRY;
            step              <= 2'd0;
            clock_enable      <= 1'b1;
            residual_mode     <= 1'b0;
            r2_index_load     <= 1'b1;
            r2_index          <= best_index;
            report_subtracted <= 1'b0;
            low_energy        <= 1'b0;
          end
        end

        // R2 index in step 0, entry in step 1, r2_data_q in step 2
        ENTRY: begin
          step <= step + 2'd1;
          if (step == 2'd2) begin
            state        <= ENERGY;
            word_address <= window[9:1];
            words_left   <= window[0] ? 9'd240 : 9'd239;
            first_word   <= 1'b1;
          end
        end

        ENERGY: begin
          basis_enable  <= 1'b1;
          basis_address <= word_address;
          word_address  <= word_address + 9'd1;
          words_left    <= words_left - 9'd1;
          first_word    <= 1'b0;
          if (words_left == 9'd0) begin
            state <= ENERGY_DRAIN;
          end
        end

        ENERGY_DRAIN: begin
          if (!slots_busy) begin
            state <= CHECK;
          end
        end

        CHECK: begin
          low_energy        <= below_floor;
          report_subtracted <= !below_floor;
          if (below_floor) begin
            state        <= REPORT;
            report_valid <= 1'b1;
          end else begin
            state         <= DIVIDE;
            divide_q      <= 1'b0;
            divider_start <= 1'b1;
          end
        end

        DIVIDE: begin
          if (divider_done) begin
            if (divide_q) begin
              state        <= REPORT;
              report_valid <= 1'b1;
            end else begin
              divide_q      <= 1'b1;
              divider_start <= 1'b1;
            end
          end
        end

        // The first residual word holds sample L - 1 in its low half when L is odd. That
        // sample must not change, so its basis read is skipped and its operand is zero.
        REPORT: begin
          if (low_energy) begin
            state        <= RETIRE;
            update_valid <= 1'b1;
          end else begin
            state          <= RESIDUAL;
            residual_mode  <= 1'b1;
            word_address   <= odd_lag ? 9'h1ff : 9'd0;
            words_left     <= 9'd511 - best_lag[9:1];
            first_word     <= 1'b1;
            low_phase_done <= 1'b0;
          end
        end

        RESIDUAL: begin
          low_phase_done <= !low_phase_done;
          if (!low_phase_done) begin
            basis_enable  <= !(first_word && odd_lag);
            basis_address <= word_address;
          end else begin
            basis_enable  <= 1'b1;
            basis_address <= word_address + {8'd0, odd_lag};
            word_address  <= word_address + 9'd1;
            words_left    <= words_left - 9'd1;
            first_word    <= 1'b0;
            if (words_left == 9'd0) begin
              state <= RESIDUAL_DRAIN;
            end
          end
        end

        RESIDUAL_DRAIN: begin
          if (!slots_busy) begin
            state        <= RETIRE;
            update_valid <= 1'b1;
          end
        end

        RETIRE: begin
          state        <= IDLE;
          clock_enable <= 1'b0;
          done         <= 1'b1;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r2_data_q <= 10'd0;
    end else if ((state == ENTRY) && (step == 2'd1)) begin
      r2_data_q <= r2_data[39:30];
    end
  end

  // Residual port
  // A word is read in the cycle after its second basis request and written one cycle after
  // its high sample leaves the datapath, five cycles later. Second requests come every other
  // cycle, so reads and writes fall on cycles of opposite parity and never meet.
  logic [8:0] read_word;
  logic [8:0] write_word;
  logic       residual_read_next;
  logic       residual_write_next;

  assign residual_read_next  = residual_mode && slot_valid[0] && slot_high[0];
  assign residual_write_next = residual_mode && slot_valid[DEPTH] && slot_high[DEPTH];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word        <= 9'd0;
      write_word       <= 9'd0;
      residual_enable  <= 1'b0;
      residual_write   <= 1'b0;
      residual_address <= 9'd0;
    end else begin
      residual_enable <= residual_read_next || residual_write_next;
      residual_write  <= residual_write_next;
      if ((state == REPORT) && !low_energy) begin
        read_word  <= best_lag[9:1];
        write_word <= best_lag[9:1];
      end
      if (residual_write_next) begin
        residual_address <= write_word;
        write_word       <= write_word + 9'd1;
      end else if (residual_read_next) begin
        residual_address <= read_word;
        read_word        <= read_word + 9'd1;
      end
    end
  end

  // Operands
  logic signed [15:0] operand_a [4];
  logic signed [11:0] operand_b [4];
  logic               basis_half;
  logic               unused_basis_signs;
  logic signed [11:0] basis_low_i;
  logic signed [11:0] basis_low_q;
  logic signed [11:0] basis_high_i;
  logic signed [11:0] basis_high_q;
  logic signed [11:0] sample_i;
  logic signed [11:0] sample_q;
  logic signed [15:0] amplitude_i;
  logic signed [15:0] amplitude_q;
  logic signed [15:0] negated_q;

  assign basis_low_i  = slot_mask_low[2]  ? 12'sd0 : basis_read_data[11:0];
  assign basis_low_q  = slot_mask_low[2]  ? 12'sd0 : basis_read_data[27:16];
  assign basis_high_i = slot_mask_high[2] ? 12'sd0 : basis_read_data[43:32];
  assign basis_high_q = slot_mask_high[2] ? 12'sd0 : basis_read_data[59:48];

  // Residual sample m takes basis sample m - L, which sits in the other half of its word
  // when L is odd.
  assign basis_half = slot_high[2] ^ odd_lag;
  assign sample_i   = slot_mask_low[2] ? 12'sd0 : (basis_half ? basis_high_i : basis_low_i);
  assign sample_q   = slot_mask_low[2] ? 12'sd0 : (basis_half ? basis_high_q : basis_low_q);

  // The basis fields are 12-bit values sign-extended to 16 bits.
  assign unused_basis_signs = ^{basis_read_data[63:60], basis_read_data[47:44],
                                basis_read_data[31:28], basis_read_data[15:12]};

  always_ff @(posedge datapath_clk) begin
    if (residual_mode) begin
      operand_b[0] <= sample_i;
      operand_b[1] <= sample_q;
      operand_b[2] <= sample_q;
      operand_b[3] <= sample_i;
    end else begin
      operand_b[0] <= basis_low_i;
      operand_b[1] <= basis_low_q;
      operand_b[2] <= basis_high_i;
      operand_b[3] <= basis_high_q;
    end
  end

  // The amplitude stays fixed through the update, and the energy sum squares each basis
  // value, so the other operand needs no register of its own.
  assign operand_a[0] = residual_mode ? amplitude_i : 16'(operand_b[0]);
  assign operand_a[1] = residual_mode ? negated_q   : 16'(operand_b[1]);
  assign operand_a[2] = residual_mode ? amplitude_i : 16'(operand_b[2]);
  assign operand_a[3] = residual_mode ? amplitude_q : 16'(operand_b[3]);

  // Sums of products
  // Update: x = Ai*bi + (-Aq)*bq and y = Ai*bq + Aq*bi. Energy: x and y are the two samples'
  // bi^2 + bq^2. Each pair of products and its sum form one tree.
  logic signed [28:0] sum_x;
  logic signed [28:0] sum_y;

  always_ff @(posedge datapath_clk) begin
    sum_x <= 29'(operand_a[0] * operand_b[0]) + 29'(operand_a[1] * operand_b[1]);
    sum_y <= 29'(operand_a[2] * operand_b[2]) + 29'(operand_a[3] * operand_b[3]);
  end

  // Rounding by 2^11, and the energy pair sum
  logic signed [17:0] rounded_i;
  logic signed [17:0] rounded_q;
  logic signed [17:0] held_i;
  logic signed [17:0] held_q;
  logic        [24:0] energy_pair;
  logic               up_x;
  logic               up_y;

  assign up_x = sum_x[10] && ((|sum_x[9:0]) || sum_x[11]);
  assign up_y = sum_y[10] && ((|sum_y[9:0]) || sum_y[11]);

  always_ff @(posedge datapath_clk) begin
    rounded_i   <= sum_x[28:11] + 18'(up_x);
    rounded_q   <= sum_y[28:11] + 18'(up_y);
    energy_pair <= 25'(sum_x) + 25'(sum_y);
  end

  always_ff @(posedge datapath_clk) begin
    if (slot_valid[DEPTH] && !slot_high[DEPTH]) begin
      held_i <= rounded_i;
      held_q <= rounded_q;
    end
  end

  // Energy sum
  logic [31:0] energy;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      energy <= 32'd0;
    end else if (state == ENTRY) begin
      energy <= 32'd0;
    end else if (!residual_mode && slot_valid[DEPTH]) begin
      energy <= energy + 32'(energy_pair);
    end
  end

  assign below_floor = (energy < energy_floor) || (energy == 32'd0);

  // Residual word and write-back
  logic [63:0] residual_word;

  function automatic logic [15:0] subtract_saturate(input logic [15:0] value,
                                                    input logic signed [17:0] correction);
    logic signed [18:0] difference;
    difference = 19'($signed(value)) - 19'(correction);
    if (difference > 19'sd32767) begin
      subtract_saturate = 16'h7fff;
    end else if (difference < -19'sd32768) begin
      subtract_saturate = 16'h8000;
    end else begin
      subtract_saturate = difference[15:0];
    end
  endfunction

  always_ff @(posedge datapath_clk) begin
    if (slot_valid[3] && slot_high[3]) begin
      residual_word <= residual_read_data;
    end
  end

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      residual_write_data <= 64'd0;
    end else if (residual_write_next) begin
      residual_write_data <= {subtract_saturate(residual_word[63:48], rounded_q),
                              subtract_saturate(residual_word[47:32], rounded_i),
                              subtract_saturate(residual_word[31:16], held_q),
                              subtract_saturate(residual_word[15:0],  held_i)};
    end
  end

  // Amplitude
  pimd_divider u_divider (
    .clk       (datapath_clk),
    .rst_n     (rst_n),
    .start     (divider_start),
    .numerator (divide_q ? best_q : best_i),
    .divisor   (energy),
    .done      (divider_done),
    .quotient  (divider_quotient)
  );

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      amplitude_i <= 16'sd0;
      amplitude_q <= 16'sd0;
    end else if ((state == CHECK) && below_floor) begin
      amplitude_i <= 16'sd0;
      amplitude_q <= 16'sd0;
    end else if ((state == DIVIDE) && divider_done) begin
      if (divide_q) begin
        amplitude_q <= divider_quotient;
      end else begin
        amplitude_i <= divider_quotient;
      end
    end
  end

  // -Aq for the update's real part, taken in the report cycle. A is at most 32767 in
  // magnitude, so the negation cannot overflow.
  always_ff @(posedge datapath_clk) begin
    if (state == REPORT) begin
      negated_q <= -amplitude_q;
    end
  end

  // Distance
  // L * velocity by shift and add, one lag bit a cycle from the top, while the energy is summed.
  logic [3:0]  distance_step;
  logic [15:0] lag_bits;

  assign lag_bits = {6'd0, best_lag};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      distance_step <= 4'd0;
    end else if ((state == ENTRY) && (step == 2'd2)) begin
      distance_step <= 4'd10;
    end else if (distance_step != 4'd0) begin
      distance_step <= distance_step - 4'd1;
    end
  end

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      report_distance <= 26'd0;
    end else if (state == ENTRY) begin
      report_distance <= 26'd0;
    end else if (distance_step != 4'd0) begin
      report_distance <= {report_distance[24:0], 1'b0}
                       + (lag_bits[distance_step - 4'd1] ? {10'd0, velocity} : 26'd0);
    end
  end

  // Outputs
  assign report_lag         = best_lag;
  assign report_power       = best_power;
  assign report_amplitude_i = amplitude_i;
  assign report_amplitude_q = amplitude_q;
  assign update_index       = r2_index;
  assign update_lag         = r2_data_q;
  assign update_power       = 14'd0;
  assign update_amplitude   = 16'd0;

  // Checks
  // The best entry read through R2 must still be live.
  entry_is_live: assert property (@(posedge clk)
      (state == ENTRY) && (step == 2'd1) |-> r2_data[29:16] != 14'd0);

  one_residual_access: assert property (@(posedge clk)
      residual_write_next |-> !residual_read_next);

endmodule
