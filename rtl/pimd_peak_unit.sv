// Peak unit of the engine. Every lane retire is rounded to 16-bit I and Q, the next stage forms
// the power P as one sum of two squares, and P takes its fp14 code in two more stages. In the
// coarse pass a power above the threshold is written to the coarse list and offered to the
// candidate file. In the fine pass we keep the best lag of each entry, write the entry back
// with its new power and amplitude when its last retire has passed, and keep the round's
// strongest entry.
module pimd_peak_unit (
  input  logic        clk,
  input  logic        rst_n,

  // Engine state
  input  logic        pass_coarse,
  input  logic        pass_fine,
  input  logic        round_start,
  input  logic [31:0] coarse_threshold,

  // Lane retires
  input  logic        retire_valid,
  input  logic [9:0]  retire_lag,
  input  logic [31:0] retire_i,
  input  logic [31:0] retire_q,
  input  logic [3:0]  retire_entry,
  input  logic        retire_final,

  // Coarse list
  output logic        list_write,
  output logic [7:0]  list_address,
  output logic [31:0] list_data,
  output logic [7:0]  hit_count,

  // Candidate file
  output logic        insert_valid,
  output logic [9:0]  insert_lag,
  output logic [13:0] insert_power,
  output logic [15:0] insert_amplitude,
  output logic        update_valid,
  output logic [3:0]  update_index,
  output logic [9:0]  update_lag,
  output logic [13:0] update_power,
  output logic [15:0] update_amplitude,
  output logic        r1_index_load,
  output logic [3:0]  r1_index,
  input  logic [39:0] r1_data,

  // Best peak of the round
  output logic        best_valid,
  output logic [3:0]  best_index,
  output logic [9:0]  best_lag,
  output logic [31:0] best_power,
  output logic [31:0] best_i,
  output logic [31:0] best_q,

  output logic        busy
);

  // Top bits of an accumulator, rounded half to even and saturated. The rounded value can
  // only leave its range upward, at +2^(n-1).
  function automatic logic [15:0] round_top16(input logic [31:0] value);
    logic up;
    up = value[15] && ((|value[14:0]) || value[16]);
    if (up && (value[31:16] == 16'h7fff)) begin
      round_top16 = 16'h7fff;
    end else begin
      round_top16 = value[31:16] + {15'd0, up};
    end
  endfunction

  function automatic logic [7:0] round_top8(input logic [31:0] value);
    logic up;
    up = value[23] && ((|value[22:0]) || value[24]);
    if (up && (value[31:24] == 8'h7f)) begin
      round_top8 = 8'h7f;
    end else begin
      round_top8 = value[31:24] + {7'd0, up};
    end
  endfunction

  // Stage 1: rounding
  logic        s1_valid;
  logic        s1_fine;
  logic [9:0]  s1_lag;
  logic [3:0]  s1_entry;
  logic        s1_final;
  logic [31:0] s1_i;
  logic [31:0] s1_q;
  logic [15:0] s1_top_i;
  logic [15:0] s1_top_q;
  logic [15:0] s1_amplitude;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_fine  <= 1'b0;
    end else begin
      s1_valid <= retire_valid && (pass_coarse || pass_fine);
      s1_fine  <= pass_fine;
    end
  end

  always_ff @(posedge clk) begin
    s1_lag       <= retire_lag;
    s1_entry     <= retire_entry;
    s1_final     <= retire_final;
    s1_i         <= retire_i;
    s1_q         <= retire_q;
    s1_top_i     <= round_top16(retire_i);
    s1_top_q     <= round_top16(retire_q);
    s1_amplitude <= {round_top8(retire_q), round_top8(retire_i)};
  end

  // Entry read for the centre lag
  // Every fine retire loads its entry index, so r1_data_q holds the lag field of an item's
  // entry while the item is in stage 3. The write-back returns that lag to the file.
  logic [9:0]  r1_data_q;
  logic        unused_r1_fields;

  assign unused_r1_fields = ^r1_data[29:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r1_index_load <= 1'b0;
      r1_index      <= 4'd0;
    end else begin
      r1_index_load <= retire_valid && pass_fine;
      r1_index      <= retire_entry;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r1_data_q <= 10'd0;
    end else begin
      r1_data_q <= r1_data[39:30];
    end
  end

  // Stage 2: power
  // Both squares and their sum form one carry-save tree, about as deep as one multiplier.
  logic        s2_valid;
  logic        s2_fine;
  logic [9:0]  s2_lag;
  logic [3:0]  s2_entry;
  logic        s2_final;
  logic [31:0] s2_i;
  logic [31:0] s2_q;
  logic [31:0] s2_power;
  logic [15:0] s2_amplitude;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_fine  <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_fine  <= s1_fine;
    end
  end

  always_ff @(posedge clk) begin
    s2_lag       <= s1_lag;
    s2_entry     <= s1_entry;
    s2_final     <= s1_final;
    s2_i         <= s1_i;
    s2_q         <= s1_q;
    s2_power     <= 32'($signed(s1_top_i) * $signed(s1_top_i))
                  + 32'($signed(s1_top_q) * $signed(s1_top_q));
    s2_amplitude <= s1_amplitude;
  end

  // Best lag of the entry
  // Retires of an entry come in rising lag order, so only a strictly larger power replaces
  // the held one and the lowest lag wins a tie.
  logic        entry_fresh;
  logic        entry_end;
  logic        entry_take;
  logic [31:0] entry_power;
  logic [9:0]  entry_lag;
  logic [3:0]  entry_index;
  logic [31:0] entry_i;
  logic [31:0] entry_q;
  logic        fine_item;

  assign fine_item  = s2_valid && s2_fine;
  assign entry_take = entry_fresh || (s2_power > entry_power);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_fresh <= 1'b1;
      entry_end   <= 1'b0;
    end else begin
      entry_end <= fine_item && s2_final;
      if (round_start) begin
        entry_fresh <= 1'b1;
      end else if (fine_item) begin
        entry_fresh <= s2_final;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_power <= 32'd0;
      entry_lag   <= 10'd0;
      entry_index <= 4'd0;
      entry_i     <= 32'd0;
      entry_q     <= 32'd0;
    end else if (fine_item && entry_take) begin
      entry_power <= s2_power;
      entry_lag   <= s2_lag;
      entry_index <= s2_entry;
      entry_i     <= s2_i;
      entry_q     <= s2_q;
    end
  end

  // Best peak of the round
  // Entries finish in index order, so a later entry must be strictly stronger to replace.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_valid <= 1'b0;
      best_index <= 4'd0;
      best_lag   <= 10'd0;
      best_power <= 32'd0;
      best_i     <= 32'd0;
      best_q     <= 32'd0;
    end else if (round_start) begin
      best_valid <= 1'b0;
      best_index <= 4'd0;
      best_lag   <= 10'd0;
      best_power <= 32'd0;
      best_i     <= 32'd0;
      best_q     <= 32'd0;
    end else if (entry_end && (!best_valid || (entry_power > best_power))) begin
      best_valid <= 1'b1;
      best_index <= entry_index;
      best_lag   <= entry_lag;
      best_power <= entry_power;
      best_i     <= entry_i;
      best_q     <= entry_q;
    end
  end

  // Stage 3: threshold and leading one
  // The fp14 shift is max(msb(P) - 9, 0), at most 22 since P never exceeds 2^31.
  logic        s3_valid;
  logic        s3_fine;
  logic [6:0]  s3_lag;
  logic [3:0]  s3_entry;
  logic        s3_final;
  logic        s3_take;
  logic        s3_hit;
  logic [31:0] s3_power;
  logic [4:0]  s3_shift;
  logic [15:0] s3_amplitude;
  logic [4:0]  shift_amount;

  always_comb begin
    shift_amount = 5'd0;
    for (int bit_index = 10; bit_index < 32; bit_index++) begin
      if (s2_power[bit_index]) begin
        shift_amount = 5'(bit_index - 9);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_fine  <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s3_fine  <= s2_fine;
    end
  end

  always_ff @(posedge clk) begin
    s3_lag       <= s2_lag[6:0];
    s3_entry     <= s2_entry;
    s3_final     <= s2_final;
    s3_take      <= entry_take;
    s3_hit       <= s2_power > coarse_threshold;
    s3_power     <= s2_power;
    s3_shift     <= shift_amount;
    s3_amplitude <= s2_amplitude;
  end

  // Stage 4: mantissa
  // For a shift s of 1 or more we keep P >> (s - 1), whose low bit is the rounding bit, and
  // the OR of the bits below it. A shift of 0 keeps P as it is.
  logic        s4_valid;
  logic        s4_fine;
  logic [6:0]  s4_lag;
  logic [3:0]  s4_entry;
  logic        s4_final;
  logic [9:0]  s4_centre;
  logic        s4_take;
  logic        s4_hit;
  logic [4:0]  s4_shift;
  logic [9:0]  s4_mantissa;
  logic        s4_round;
  logic        s4_sticky;
  logic [24:0] s4_list_power;
  logic [15:0] s4_amplitude;
  logic [10:0] shifted_power;
  logic [31:0] sticky_mask;
  logic        list_round_up;

  assign shifted_power = 11'(s3_power >> (s3_shift - 5'd1));
  assign sticky_mask   = (32'd1 << (s3_shift - 5'd1)) - 32'd1;
  assign list_round_up = s3_power[6] && ((|s3_power[5:0]) || s3_power[7]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
      s4_fine  <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
      s4_fine  <= s3_fine;
    end
  end

  always_ff @(posedge clk) begin
    s4_lag       <= s3_lag;
    s4_entry     <= s3_entry;
    s4_final     <= s3_final;
    s4_centre    <= r1_data_q;
    s4_take      <= s3_take;
    s4_hit       <= s3_hit;
    s4_shift     <= s3_shift;
    s4_amplitude <= s3_amplitude;
    if (s3_shift == 5'd0) begin
      s4_mantissa <= s3_power[9:0];
      s4_round    <= 1'b0;
      s4_sticky   <= 1'b0;
    end else begin
      s4_mantissa <= shifted_power[10:1];
      s4_round    <= shifted_power[0];
      s4_sticky   <= |(s3_power & sticky_mask);
    end
    // P is at most 2^31, so rhe(P, 7) fits in 25 bits and the list clamp to 2^25 - 1
    // never acts.
    s4_list_power <= s3_power[31:7] + {24'd0, list_round_up};
  end

  // fp14 code
  // code = s * 512 + rhe(P, s). A rounded mantissa of 1024 carries into the exponent
  // field by itself.
  logic        mantissa_up;
  logic [10:0] rounded_mantissa;
  logic [13:0] power_code;

  assign mantissa_up      = s4_round && (s4_sticky || s4_mantissa[0]);
  assign rounded_mantissa = {1'b0, s4_mantissa} + {10'd0, mantissa_up};
  assign power_code       = {s4_shift + {3'd0, rounded_mantissa[10:9]}, rounded_mantissa[8:0]};

  // Fine write-back
  // The code of the entry's best lag arrives two cycles after the best was chosen, so the
  // taken flag travels with the item and the last taken code is the one written back.
  logic        coarse_hit;
  logic        fine_done;
  logic        fine_last;
  logic [13:0] kept_code;
  logic [15:0] kept_amplitude;

  assign coarse_hit = s4_valid && !s4_fine && s4_hit;
  assign fine_done  = s4_valid && s4_fine;
  assign fine_last  = fine_done && s4_final;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kept_code      <= 14'd0;
      kept_amplitude <= 16'd0;
    end else if (fine_done && s4_take) begin
      kept_code      <= power_code;
      kept_amplitude <= s4_amplitude;
    end
  end

  // Output registers
  // The coarse list write and the insert go out together, as does a fine write-back. Both
  // kinds never meet, so one power and one amplitude register serve W0 and W1.
  logic        pass_coarse_q;
  logic [13:0] power_out;
  logic [15:0] amplitude_out;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_coarse_q <= 1'b0;
      hit_count     <= 8'd0;
      list_write    <= 1'b0;
      update_valid  <= 1'b0;
    end else begin
      pass_coarse_q <= pass_coarse;
      list_write    <= coarse_hit;
      update_valid  <= fine_last;
      if (pass_coarse && !pass_coarse_q) begin
        hit_count <= 8'd0;
      end else if (coarse_hit) begin
        hit_count <= hit_count + 8'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_address <= 8'd0;
      list_data    <= 32'd0;
    end else if (coarse_hit) begin
      list_address <= hit_count;
      list_data    <= {s4_lag, s4_list_power};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_index <= 4'd0;
      update_lag   <= 10'd0;
    end else if (fine_last) begin
      update_index <= s4_entry;
      update_lag   <= s4_centre;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_out     <= 14'd0;
      amplitude_out <= 16'd0;
    end else if (coarse_hit || (fine_last && s4_take)) begin
      power_out     <= power_code;
      amplitude_out <= s4_amplitude;
    end else if (fine_last) begin
      power_out     <= kept_code;
      amplitude_out <= kept_amplitude;
    end
  end

  assign insert_valid     = list_write;
  assign insert_lag       = {1'b0, list_data[31:25], 2'b00};
  assign insert_power     = power_out;
  assign insert_amplitude = amplitude_out;
  assign update_power     = power_out;
  assign update_amplitude = amplitude_out;

  assign busy = s1_valid || s2_valid || s3_valid || s4_valid || entry_end || list_write
             || update_valid;

  // Checks
  // The lanes must deliver an entry's retires together and in rising lag order.
  entry_in_order: assert property (@(posedge clk)
      fine_item && !entry_fresh && !round_start |-> (s2_entry == entry_index) && (s2_lag > entry_lag));

endmodule
