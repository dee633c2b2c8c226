// Unit testbench for pimd_capture
module capture_tb;

  localparam int CYCLES = 8000;
  localparam int FIRST_START = 45;
  localparam int ABORT_CYCLE = 600;
  localparam int REARM_CYCLE = 610;
  localparam int SECOND_START = 640;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic [15:0] cap_tx_i;
  logic [15:0] cap_tx_q;
  logic [15:0] cap_rx_i;
  logic [15:0] cap_rx_q;
  logic        cap_valid;
  logic        cap_trigger;
  logic        arm;
  logic        abort;
  logic        started;
  logic        done;
  logic        full_write;
  logic [8:0]  full_address;
  logic [63:0] full_basis_data;
  logic [63:0] full_receive_data;
  logic        decimated_write;
  logic [8:0]  decimated_address;
  logic [63:0] decimated_basis_data;
  logic [63:0] decimated_receive_data;

  always #4 clk = ~clk;

  pimd_capture dut (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .test_enable            (1'b0),
    .cap_tx_i               (cap_tx_i),
    .cap_tx_q               (cap_tx_q),
    .cap_rx_i               (cap_rx_i),
    .cap_rx_q               (cap_rx_q),
    .cap_valid              (cap_valid),
    .cap_trigger            (cap_trigger),
    .arm                    (arm),
    .abort                  (abort),
    .started                (started),
    .done                   (done),
    .full_write             (full_write),
    .full_address           (full_address),
    .full_basis_data        (full_basis_data),
    .full_receive_data      (full_receive_data),
    .decimated_write        (decimated_write),
    .decimated_address      (decimated_address),
    .decimated_basis_data   (decimated_basis_data),
    .decimated_receive_data (decimated_receive_data)
  );

  // Reference arithmetic
  function automatic longint round_half_even(longint value, int shift);
    longint quotient;
    longint remainder;
    longint half;
    quotient  = value >>> shift;
    remainder = value - (quotient <<< shift);
    half      = 64'sd1 <<< (shift - 1);
    if (remainder > half || (remainder == half && quotient[0])) quotient++;
    return quotient;
  endfunction

  function automatic longint saturate(longint value, int bits);
    longint high;
    high = (64'sd1 <<< (bits - 1)) - 1;
    if (value > high) return high;
    if (value < -high - 1) return -high - 1;
    return value;
  endfunction

  function automatic longint basis_of(longint x, longint y);
    return saturate(round_half_even(x * (x * x + y * y), 22), 12);
  endfunction

  function automatic logic [31:0] sample_word(longint i_value, longint q_value);
    return {16'(q_value), 16'(i_value)};
  endfunction

  // Stimulus, one entry a cycle
  typedef struct packed {
    logic [15:0] tx_i;
    logic [15:0] tx_q;
    logic [15:0] rx_i;
    logic [15:0] rx_q;
    logic        valid;
    logic        trigger;
    logic        arm;
    logic        abort;
  } drive_t;

  typedef struct packed {
    logic        write;
    logic [8:0]  address;
    logic [63:0] basis;
    logic [63:0] receive;
  } write_t;

  drive_t drive_at          [CYCLES];
  write_t full_expect_at    [CYCLES];
  write_t decimated_expect_at [CYCLES];
  logic   started_expect_at [CYCLES];
  logic   done_expect_at    [CYCLES];

  int errors = 0;
  int full_writes;
  int decimated_writes;
  int done_cycle;

  // Transmit values that hit rounding ties and saturation
  function automatic logic [31:0] special_tx(int pick);
    logic [11:0] x;
    logic [11:0] y;
    case (pick % 8)
      0: begin x = 12'd128;  y = 12'd0;    end
      1: begin x = -12'd128; y = 12'd0;    end
      2: begin x = 12'd384;  y = 12'd0;    end
      3: begin x = -12'd384; y = 12'd0;    end
      4: begin x = 12'h800;  y = 12'h800;  end
      5: begin x = 12'h7ff;  y = 12'h7ff;  end
      6: begin x = 12'h800;  y = 12'h7ff;  end
      default: begin x = 12'd0; y = -12'd384; end
    endcase
    return {x, 4'($urandom), y, 4'($urandom)};
  endfunction

  // Plays a capture from start_cycle and records every write it must make
  // up to and including last_write_cycle.
  task automatic play_capture(int start_cycle, int last_write_cycle, output int stop_cycle);
    int cycle;
    int sample_cycle [4096];
    longint basis_i [4096];
    longint basis_q [4096];
    longint rx_i [4096];
    longint rx_q [4096];
    logic [31:0] basis_word [4096];
    logic [31:0] receive_word [4096];
    logic [31:0] decimated_basis_word [1024];
    logic [31:0] decimated_receive_word [1024];
    longint sum [4];
    int at;
    cycle = start_cycle;
    for (int n = 0; n < 4096; n++) begin
      if (n > 0) begin
        while ($urandom_range(3) == 0) begin
          drive_at[cycle].valid = 1'b0;
          cycle++;
        end
      end
      if (n % 61 == 5) begin
        {drive_at[cycle].tx_i, drive_at[cycle].tx_q} = special_tx(n / 61);
      end
      drive_at[cycle].valid   = 1'b1;
      drive_at[cycle].trigger = (n == 0) ? 1'b1 : 1'($urandom);
      sample_cycle[n] = cycle;
      basis_i[n] = basis_of(longint'(signed'(drive_at[cycle].tx_i[15:4])),
                            longint'(signed'(drive_at[cycle].tx_q[15:4])));
      basis_q[n] = basis_of(longint'(signed'(drive_at[cycle].tx_q[15:4])),
                            longint'(signed'(drive_at[cycle].tx_i[15:4])));
      rx_i[n] = longint'(signed'(drive_at[cycle].rx_i));
      rx_q[n] = longint'(signed'(drive_at[cycle].rx_q));
      basis_word[n]   = sample_word(basis_i[n], basis_q[n]);
      receive_word[n] = sample_word(rx_i[n], rx_q[n]);
      cycle++;
    end
    stop_cycle = cycle;

    started_expect_at[sample_cycle[0] + 2] = 1'b1;

    for (int w = 0; w < 512; w++) begin
      at = sample_cycle[2 * w + 1] + 6;
      if (at <= last_write_cycle) begin
        full_expect_at[at].write   = 1'b1;
        full_expect_at[at].address = 9'(w);
        full_expect_at[at].basis   = {basis_word[2 * w + 1], basis_word[2 * w]};
        full_expect_at[at].receive = {receive_word[2 * w + 1], receive_word[2 * w]};
      end
    end

    for (int d = 0; d < 1024; d++) begin
      sum = '{0, 0, 0, 0};
      for (int k = 0; k < 4; k++) begin
        sum[0] += basis_i[4 * d + k];
        sum[1] += basis_q[4 * d + k];
        sum[2] += rx_i[4 * d + k];
        sum[3] += rx_q[4 * d + k];
      end
      decimated_basis_word[d]   = sample_word(saturate(round_half_even(sum[0], 2), 12),
                                              saturate(round_half_even(sum[1], 2), 12));
      decimated_receive_word[d] = sample_word(saturate(round_half_even(sum[2], 2), 16),
                                              saturate(round_half_even(sum[3], 2), 16));
    end
    for (int w = 0; w < 512; w++) begin
      at = sample_cycle[8 * w + 7] + 7;
      if (at <= last_write_cycle) begin
        decimated_expect_at[at].write   = 1'b1;
        decimated_expect_at[at].address = 9'(w);
        decimated_expect_at[at].basis   = {decimated_basis_word[2 * w + 1], decimated_basis_word[2 * w]};
        decimated_expect_at[at].receive = {decimated_receive_word[2 * w + 1], decimated_receive_word[2 * w]};
      end
    end

    if (sample_cycle[4095] + 8 <= last_write_cycle) begin
      done_expect_at[sample_cycle[4095] + 8] = 1'b1;
      done_cycle = sample_cycle[4095] + 8;
    end
  endtask

  // Reference spot values
  initial begin
    if (basis_of(384, 0) != 14 || basis_of(-384, 0) != -14 || basis_of(128, 0) != 0 ||
        basis_of(640, -3) != 63 || basis_of(1000, 0) != 238 || basis_of(2047, 0) != 2045 ||
        basis_of(2047, 2047) != 2047 || basis_of(-2048, -2048) != -2048 ||
        basis_of(-1000, 517) != -302 || basis_of(517, -1000) != 156 || basis_of(-1500, 3) != -805 ||
        round_half_even(-6, 2) != -2 || round_half_even(6, 2) != 2 ||
        round_half_even(-2, 2) != 0 || round_half_even(10, 2) != 2) begin
      $error("reference arithmetic disagrees with the spot values");
      errors++;
    end
  end

  // Scenario
  initial begin
    int stop_cycle;
    for (int c = 0; c < CYCLES; c++) begin
      drive_at[c] = drive_t'({$urandom, $urandom, $urandom});
      drive_at[c].arm   = 1'b0;
      drive_at[c].abort = 1'b0;
      full_expect_at[c] = '0;
      decimated_expect_at[c] = '0;
      started_expect_at[c] = 1'b0;
      done_expect_at[c] = 1'b0;
    end
    done_cycle = 0;

    // Armed with valid samples but no trigger, then a trigger without a valid sample
    for (int c = 30; c < ABORT_CYCLE; c++) drive_at[c].arm = 1'b1;
    for (int c = 30; c < FIRST_START; c++) drive_at[c].trigger = 1'b0;
    drive_at[40].trigger = 1'b1;
    drive_at[40].valid   = 1'b0;

    // First capture, aborted
    play_capture(FIRST_START, ABORT_CYCLE, stop_cycle);
    drive_at[ABORT_CYCLE].abort = 1'b1;

    // Second capture, complete
    for (int c = REARM_CYCLE; c < SECOND_START; c++) drive_at[c].trigger = 1'b0;
    play_capture(SECOND_START, CYCLES, stop_cycle);
    for (int c = REARM_CYCLE; c < done_cycle + 4; c++) drive_at[c].arm = 1'b1;

    // Triggers after the last sample, while still armed, start nothing.
    for (int c = stop_cycle; c < done_cycle + 4; c++) begin
      drive_at[c].valid   = 1'b1;
      drive_at[c].trigger = 1'b1;
    end
  end

  // Drive and check
  int cycle = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if ($isunknown({started, done, full_write, full_address, decimated_write, decimated_address})) begin
        $error("cycle %0d: control output unknown", cycle);
        errors++;
      end
      if (started !== started_expect_at[cycle] || done !== done_expect_at[cycle]) begin
        $error("cycle %0d: started %b done %b, expected %b %b", cycle, started, done,
               started_expect_at[cycle], done_expect_at[cycle]);
        errors++;
      end
      if (full_write !== full_expect_at[cycle].write) begin
        $error("cycle %0d: full_write %b, expected %b", cycle, full_write, full_expect_at[cycle].write);
        errors++;
      end else if (full_write) begin
        full_writes++;
        if ({full_address, full_basis_data, full_receive_data} !==
            {full_expect_at[cycle].address, full_expect_at[cycle].basis, full_expect_at[cycle].receive}) begin
          $error("cycle %0d: full word %0d basis %h receive %h, expected word %0d basis %h receive %h",
                 cycle, full_address, full_basis_data, full_receive_data, full_expect_at[cycle].address,
                 full_expect_at[cycle].basis, full_expect_at[cycle].receive);
          errors++;
        end
      end
      if (decimated_write !== decimated_expect_at[cycle].write) begin
        $error("cycle %0d: decimated_write %b, expected %b", cycle, decimated_write,
               decimated_expect_at[cycle].write);
        errors++;
      end else if (decimated_write) begin
        decimated_writes++;
        if ({decimated_address, decimated_basis_data, decimated_receive_data} !==
            {decimated_expect_at[cycle].address, decimated_expect_at[cycle].basis,
             decimated_expect_at[cycle].receive}) begin
          $error("cycle %0d: decimated word %0d basis %h receive %h, expected word %0d basis %h receive %h",
                 cycle, decimated_address, decimated_basis_data, decimated_receive_data,
                 decimated_expect_at[cycle].address, decimated_expect_at[cycle].basis,
                 decimated_expect_at[cycle].receive);
          errors++;
        end
      end
    end

    cycle <= cycle + 1;
    {cap_tx_i, cap_tx_q, cap_rx_i, cap_rx_q, cap_valid, cap_trigger, arm, abort} <= drive_at[cycle + 1];
  end

  initial begin
    full_writes = 0;
    decimated_writes = 0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    wait (cycle == CYCLES - 2);
    if (done_cycle == 0) begin
      $error("second capture never completed in the stimulus");
      errors++;
    end
    $display("capture_tb: %0d full-rate and %0d decimated writes checked, done in cycle %0d",
             full_writes, decimated_writes, done_cycle);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
      $fatal(1, "%0d errors", errors);
    end
    $finish;
  end

endmodule
