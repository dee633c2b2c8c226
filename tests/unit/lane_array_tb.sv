// Unit testbench for pimd_lane_array
module lane_array_tb;

  parameter int LANES = 2;
  localparam int CYCLES = 3000;
  localparam int LATENCY = 6;
  localparam int MIN_WINDOW = (LANES > 4) ? LANES : 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic clear_overflow = 1'b0;

  logic        basis_valid;
  logic [11:0] basis_i;
  logic [11:0] basis_q;
  logic        basis_first;
  logic        basis_last;
  logic [2:0]  group_lanes;
  logic        group_parity;
  logic [9:0]  group_lag;
  logic [3:0]  group_entry;
  logic        group_final;
  logic [11:0] stream0_i;
  logic [11:0] stream0_q;
  logic [11:0] stream1_i;
  logic [11:0] stream1_q;

  logic        retire_valid;
  logic [9:0]  retire_lag;
  logic [31:0] retire_i;
  logic [31:0] retire_q;
  logic [3:0]  retire_entry;
  logic        retire_final;
  logic        busy;
  logic        overflow;

  always #4 clk = ~clk;

  pimd_lane_array #(
    .LANES (LANES)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (1'b0),
    .clear_overflow (clear_overflow),
    .basis_valid    (basis_valid),
    .basis_i        (basis_i),
    .basis_q        (basis_q),
    .basis_first    (basis_first),
    .basis_last     (basis_last),
    .group_lanes    (group_lanes),
    .group_parity   (group_parity),
    .group_lag      (group_lag),
    .group_entry    (group_entry),
    .group_final    (group_final),
    .stream0_i      (stream0_i),
    .stream0_q      (stream0_q),
    .stream1_i      (stream1_i),
    .stream1_q      (stream1_q),
    .retire_valid   (retire_valid),
    .retire_lag     (retire_lag),
    .retire_i       (retire_i),
    .retire_q       (retire_q),
    .retire_entry   (retire_entry),
    .retire_final   (retire_final),
    .busy           (busy),
    .overflow       (overflow)
  );

  // Stimulus and expected results, one entry a cycle
  typedef struct packed {
    logic        valid;
    logic        first;
    logic        last;
    logic [11:0] basis_i;
    logic [11:0] basis_q;
    logic [2:0]  lanes;
    logic        parity;
    logic [9:0]  lag;
    logic [3:0]  entry;
    logic        final_group;
  } basis_word_t;

  typedef struct packed {
    logic        valid;
    logic [9:0]  lag;
    logic [31:0] acc_i;
    logic [31:0] acc_q;
    logic [3:0]  entry;
    logic        final_lane;
  } retire_word_t;

  basis_word_t  basis_at   [CYCLES];
  logic [23:0]  stream_at  [2][CYCLES];
  retire_word_t expect_at  [CYCLES];
  logic         saturate_at[CYCLES];

  int cursor;
  int parity;
  int errors = 0;
  int retires_seen;
  int retires_expected;

  function automatic longint clamp32(longint value);
    if (value > 64'sd2147483647) return 64'sd2147483647;
    if (value < -64'sd2147483648) return -64'sd2147483648;
    return value;
  endfunction

  function automatic int sext12(logic [11:0] value);
    return int'(signed'(value));
  endfunction

  // Random 12-bit value, or a fixed one when force_value is set
  function automatic logic [11:0] pick(bit force_value, logic [11:0] value);
    return force_value ? value : 12'($urandom);
  endfunction

  // Plays one window starting at cursor and records the results it must retire.
  task automatic add_group(int length, int lanes, int lag, int entry, bit final_group, bit fixed,
                           logic [11:0] bi_value, logic [11:0] bq_value,
                           logic [11:0] ri_value, logic [11:0] rq_value);
    logic [11:0] bi [];
    logic [11:0] bq [];
    logic [11:0] ri [];
    logic [11:0] rq [];
    longint acc_i;
    longint acc_q;
    longint term_i;
    longint term_q;
    bit clamped;
    int last_cycle;
    bi = new[length];
    bq = new[length];
    ri = new[length + LANES];
    rq = new[length + LANES];
    for (int j = 0; j < length; j++) begin
      bi[j] = pick(fixed, bi_value);
      bq[j] = pick(fixed, bq_value);
    end
    for (int j = 0; j < length + LANES; j++) begin
      ri[j] = pick(fixed, ri_value);
      rq[j] = pick(fixed, rq_value);
    end

    for (int j = 0; j < length; j++) begin
      basis_at[cursor + j].valid       = 1'b1;
      basis_at[cursor + j].first       = (j == 0);
      basis_at[cursor + j].last        = (j == length - 1);
      basis_at[cursor + j].basis_i     = bi[j];
      basis_at[cursor + j].basis_q     = bq[j];
      // Tags are only promised with the first sample.
      basis_at[cursor + j].lanes       = (j == 0) ? 3'(lanes) : 3'($urandom);
      basis_at[cursor + j].parity      = (j == 0) ? 1'(parity) : 1'($urandom);
      basis_at[cursor + j].lag         = (j == 0) ? 10'(lag) : 10'($urandom);
      basis_at[cursor + j].entry       = (j == 0) ? 4'(entry) : 4'($urandom);
      basis_at[cursor + j].final_group = (j == 0) ? final_group : 1'($urandom);
    end
    for (int j = 0; j < length + LANES - 1; j++) begin
      stream_at[parity][cursor + j] = {ri[j], rq[j]};
    end

    last_cycle = cursor + length - 1;
    for (int k = 0; k < lanes; k++) begin
      acc_i = 0;
      acc_q = 0;
      clamped = 1'b0;
      for (int j = 0; j < length; j++) begin
        term_i = longint'(sext12(ri[j + k]) * sext12(bi[j]) + sext12(rq[j + k]) * sext12(bq[j]));
        term_q = longint'(sext12(rq[j + k]) * sext12(bi[j]) - sext12(ri[j + k]) * sext12(bq[j]));
        if (clamp32(acc_i + term_i) != acc_i + term_i) clamped = 1'b1;
        if (clamp32(acc_q + term_q) != acc_q + term_q) clamped = 1'b1;
        acc_i = clamp32(acc_i + term_i);
        acc_q = clamp32(acc_q + term_q);
      end
      expect_at[last_cycle + k + LATENCY].valid      = 1'b1;
      expect_at[last_cycle + k + LATENCY].lag        = 10'(lag + k);
      expect_at[last_cycle + k + LATENCY].acc_i      = 32'(acc_i);
      expect_at[last_cycle + k + LATENCY].acc_q      = 32'(acc_q);
      expect_at[last_cycle + k + LATENCY].entry      = 4'(entry);
      expect_at[last_cycle + k + LATENCY].final_lane = final_group && (k == lanes - 1);
      if (clamped) saturate_at[last_cycle + k + LATENCY] = 1'b1;
      retires_expected++;
    end

    cursor += length;
    parity ^= 1;
  endtask

  task automatic add_random(int length, int lanes, int lag, int entry, bit final_group);
    add_group(length, lanes, lag, entry, final_group, 1'b0, '0, '0, '0, '0);
  endtask

  function automatic int lanes_of(int wanted);
    return (wanted < LANES) ? wanted : LANES;
  endfunction

  // Scenario
  initial begin
    for (int c = 0; c < CYCLES; c++) begin
      basis_at[c] = basis_word_t'($urandom);
      basis_at[c].valid = 1'b0;
      basis_at[c].first = 1'b0;
      basis_at[c].last  = 1'b0;
      stream_at[0][c] = 24'($urandom);
      stream_at[1][c] = 24'($urandom);
      expect_at[c] = '0;
      saturate_at[c] = 1'b0;
    end
    cursor = 20;
    parity = 0;
    retires_expected = 0;

    // Coarse-style groups, back to back
    add_random(24, LANES, 0, 0, 1'b0);
    add_random(24, LANES, LANES, 0, 1'b0);
    add_random(24, lanes_of(3), 2 * LANES, 0, 1'b1);

    // Fine-style groups of one entry after a gap
    cursor += 9;
    add_random(16, LANES, 100, 5, 1'b0);
    add_random(16, LANES, 100 + LANES, 5, 1'b0);
    add_random(16, 1, 100 + 2 * LANES, 5, 1'b1);

    // Shortest windows, back to back
    cursor += 3;
    add_random(MIN_WINDOW + 1, lanes_of(2), 515, 15, 1'b1);
    add_random(MIN_WINDOW, LANES, 1019, 9, 1'b1);
    add_random(MIN_WINDOW, lanes_of(2), 7, 2, 1'b0);

    // Isolated windows of one and two samples
    cursor += 12;
    add_random(1, LANES, 200, 4, 1'b1);
    cursor += 12;
    add_random(2, lanes_of(2), 300, 6, 1'b1);

    // Full-scale values that saturate both ways
    cursor += 40;
    add_group(300, 1, 33, 1, 1'b0, 1'b1, 12'h800, 12'h800, 12'h800, 12'h800);
    add_group(300, lanes_of(2), 34, 1, 1'b1, 1'b1, 12'h7ff, 12'h800, 12'h800, 12'h7ff);
    add_random(30, LANES, 40, 3, 1'b1);
  end

  // Drive and check
  int cycle = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if ($isunknown({retire_valid, busy, overflow})) begin
        $error("cycle %0d: control output unknown", cycle);
        errors++;
      end
      if (retire_valid !== expect_at[cycle].valid) begin
        $error("cycle %0d: retire_valid %b, expected %b", cycle, retire_valid, expect_at[cycle].valid);
        errors++;
      end else if (retire_valid) begin
        retires_seen++;
        if ({retire_lag, retire_i, retire_q, retire_entry, retire_final} !==
            {expect_at[cycle].lag, expect_at[cycle].acc_i, expect_at[cycle].acc_q,
             expect_at[cycle].entry, expect_at[cycle].final_lane}) begin
          $error("cycle %0d: retire lag %0d i %0d q %0d entry %0d final %b, expected lag %0d i %0d q %0d entry %0d final %b",
                 cycle, retire_lag, $signed(retire_i), $signed(retire_q), retire_entry, retire_final,
                 expect_at[cycle].lag, $signed(expect_at[cycle].acc_i), $signed(expect_at[cycle].acc_q),
                 expect_at[cycle].entry, expect_at[cycle].final_lane);
          errors++;
        end
      end
      if (saturate_at[cycle] && overflow !== 1'b1) begin
        $error("cycle %0d: overflow not set after a saturated window", cycle);
        errors++;
      end
    end

    cycle <= cycle + 1;
    basis_valid  <= basis_at[cycle + 1].valid;
    basis_first  <= basis_at[cycle + 1].first;
    basis_last   <= basis_at[cycle + 1].last;
    basis_i      <= basis_at[cycle + 1].basis_i;
    basis_q      <= basis_at[cycle + 1].basis_q;
    group_lanes  <= basis_at[cycle + 1].lanes;
    group_parity <= basis_at[cycle + 1].parity;
    group_lag    <= basis_at[cycle + 1].lag;
    group_entry  <= basis_at[cycle + 1].entry;
    group_final  <= basis_at[cycle + 1].final_group;
    {stream0_i, stream0_q} <= stream_at[0][cycle + 1];
    {stream1_i, stream1_q} <= stream_at[1][cycle + 1];
  end

  initial begin
    retires_seen = 0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;

    // Overflow must be clear before the saturating windows and sticky after them.
    wait (cycle == 200);
    if (overflow !== 1'b0) begin
      $error("overflow set before any saturation");
      errors++;
    end
    wait (cycle == CYCLES - 20);
    if (busy !== 1'b0) begin
      $error("busy still high at the end");
      errors++;
    end
    if (overflow !== 1'b1) begin
      $error("overflow not sticky");
      errors++;
    end
    @(negedge clk);
    clear_overflow = 1'b1;
    @(negedge clk);
    clear_overflow = 1'b0;
    @(negedge clk);
    if (overflow !== 1'b0) begin
      $error("clear_overflow did not clear");
      errors++;
    end
    if (retires_seen != retires_expected) begin
      $error("%0d retires seen, %0d expected", retires_seen, retires_expected);
      errors++;
    end

    $display("lane_array_tb LANES=%0d: %0d retires checked", LANES, retires_seen);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
      $fatal(1, "%0d errors", errors);
    end
    $finish;
  end

endmodule
