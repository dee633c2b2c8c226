// Sixteen 40-bit candidates ({lag, power, amplitude Q, amplitude I}) held in flops.
// A sorted insert (W0) compares the new power with all sixteen stored powers at once, and every
// entry then keeps its value, takes the new entry or takes the entry above, so entry 15 falls out.
// An update (W1) rewrites one whole entry (power 0 retires it). Its users write back the lag they
// read, so the lag field keeps the coarse centre.
// Each read port registers its index and muxes the addressed entry out for the reader to register.
module pimd_candidate_file (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  input  logic        insert_valid,
  input  logic [9:0]  insert_lag,
  input  logic [13:0] insert_power,
  input  logic [15:0] insert_amplitude,

  input  logic        update_valid,
  input  logic [3:0]  update_index,
  input  logic [9:0]  update_lag,
  input  logic [13:0] update_power,
  input  logic [15:0] update_amplitude,

  input  logic        r0_index_load,
  input  logic [3:0]  r0_index,
  output logic [39:0] r0_data,
  input  logic        r1_index_load,
  input  logic [3:0]  r1_index,
  output logic [39:0] r1_data,
  input  logic        r2_index_load,
  input  logic [3:0]  r2_index,
  output logic [39:0] r2_data,
  input  logic        r3_index_load,
  input  logic [3:0]  r3_index,
  output logic [39:0] r3_data,

  output logic [15:0] live
);

  localparam int ENTRIES = 16;

  logic [39:0] entry_q [ENTRIES];
  logic [39:0] entry_d [ENTRIES];
  logic [39:0] insert_entry;
  logic [39:0] update_entry;
  logic [ENTRIES-1:0] stays;
  logic        insert_act;
  logic        update_act;

  assign insert_entry = {insert_lag, insert_power, insert_amplitude};
  assign update_entry = {update_lag, update_power, update_amplitude};
  assign insert_act = insert_valid && !clear;
  assign update_act = update_valid && !clear;

  // Insert compares
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      stays[i] = entry_q[i][29:16] >= insert_power;
    end
  end

  // Next entry values
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic [39:0] shifted;

    if (i == 0) begin : g_first
      assign shifted = insert_entry;
    end else begin : g_rest
      assign shifted = stays[i-1] ? insert_entry : entry_q[i-1];
    end

    always_comb begin
      entry_d[i] = entry_q[i];
      // A clear zeroes whole entries, not only the powers, so an empty entry reads as zero.
      if (clear) begin
        entry_d[i] = '0;
      end else if (insert_valid && !stays[i]) begin
        entry_d[i] = shifted;
      end else if (update_valid && update_index == 4'(i)) begin
        entry_d[i] = update_entry;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_q[i] <= '0;
      end else begin
        entry_q[i] <= entry_d[i];
      end
    end

    assign live[i] = entry_q[i][29:16] != 14'd0;
  end

  // Read index registers
  logic [3:0] r0_index_q;
  logic [3:0] r1_index_q;
  logic [3:0] r2_index_q;
  logic [3:0] r3_index_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r0_index_q <= 4'd0;
    end else if (r0_index_load) begin
      r0_index_q <= r0_index;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r1_index_q <= 4'd0;
    end else if (r1_index_load) begin
      r1_index_q <= r1_index;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r2_index_q <= 4'd0;
    end else if (r2_index_load) begin
      r2_index_q <= r2_index;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r3_index_q <= 4'd0;
    end else if (r3_index_load) begin
      r3_index_q <= r3_index;
    end
  end

  // Read muxes
  assign r0_data = entry_q[r0_index_q];
  assign r1_data = entry_q[r1_index_q];
  assign r2_data = entry_q[r2_index_q];
  assign r3_data = entry_q[r3_index_q];

  // The slot select reads the compares as a thermometer, which holds only while the powers are
  // in order. Inserts come only in the coarse pass after a clear, and updates only after it.
  logic sorted;

  always_comb begin
    sorted = 1'b1;
    for (int i = 1; i < ENTRIES; i++) begin
      if (entry_q[i][29:16] > entry_q[i-1][29:16]) begin
        sorted = 1'b0;
      end
    end
  end

  insert_sorted: assert property (@(posedge clk) insert_act |-> sorted);
  one_write_port: assert property (@(posedge clk) insert_act |-> !update_act);

endmodule
