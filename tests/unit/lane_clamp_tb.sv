// Unit testbench for the saturating accumulate of one pimd_lane
module lane_clamp_tb;
  timeunit 1ns;
  timeprecision 1ps;

  parameter int INDEX = 0;

  // Cycles allowed from the last sample of a window to its done and idle lane
  localparam int LATENCY_LIMIT = 64;

  localparam longint TOP = 64'sd2147483647;
  localparam longint BOTTOM = -64'sd2147483648;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = ~clk;

  logic               chain_active_next = 1'b0;
  logic               chain_valid = 1'b0;
  logic               chain_first = 1'b0;
  logic               chain_last = 1'b0;
  logic signed [11:0] chain_i = '0;
  logic signed [11:0] chain_q = '0;
  logic               chain_parity = 1'b0;
  logic [2:0]         chain_lanes = '0;
  logic [9:0]         chain_lag = '0;
  logic [3:0]         chain_entry = '0;
  logic               chain_final = 1'b0;
  logic signed [11:0] stream0_i = '0;
  logic signed [11:0] stream0_q = '0;
  logic signed [11:0] stream1_i = '0;
  logic signed [11:0] stream1_q = '0;

  logic        done;
  logic [31:0] result_i;
  logic [31:0] result_q;
  logic [9:0]  result_lag;
  logic [3:0]  result_entry;
  logic        result_final;
  logic        saturated;
  logic        busy;

  pimd_lane #(
    .INDEX (INDEX)
  ) dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_enable       (1'b0),
    .chain_active_next (chain_active_next),
    .chain_valid       (chain_valid),
    .chain_first       (chain_first),
    .chain_last        (chain_last),
    .chain_i           (chain_i),
    .chain_q           (chain_q),
    .chain_parity      (chain_parity),
    .chain_lanes       (chain_lanes),
    .chain_lag         (chain_lag),
    .chain_entry       (chain_entry),
    .chain_final       (chain_final),
    .stream0_i         (stream0_i),
    .stream0_q         (stream0_q),
    .stream1_i         (stream1_i),
    .stream1_q         (stream1_q),
    .done              (done),
    .result_i          (result_i),
    .result_q          (result_q),
    .result_lag        (result_lag),
    .result_entry      (result_entry),
    .result_final      (result_final),
    .saturated         (saturated),
    .busy              (busy)
  );

  // A window is a list of runs, each repeating one receive sample r and basis sample b
  typedef struct {
    int count;
    int ri;
    int rq;
    int bi;
    int bq;
  } run_t;

  run_t plan [$];

  int errors = 0;
  int windows = 0;
  int done_pulses = 0;
  int parity = 0;
  bit window_sent = 1'b0;

  task automatic check(bit condition, string message);
    if (!condition) begin
      errors++;
      $display("lane_clamp_tb: FAIL %s", message);
    end
  endtask

  function automatic void add_run(int count, int ri, int rq, int bi, int bq);
    run_t run;
    run.count = count;
    run.ri = ri;
    run.rq = rq;
    run.bi = bi;
    run.bq = bq;
    plan.push_back(run);
  endfunction

  function automatic longint clamp32(longint value);
    if (value > TOP) return TOP;
    if (value < BOTTOM) return BOTTOM;
    return value;
  endfunction

  // Reference, saturating at every addition
  task automatic reference(output longint acc_i, output longint acc_q, output bit clamped);
    longint term_i;
    longint term_q;
    acc_i = 0;
    acc_q = 0;
    clamped = 1'b0;
    foreach (plan[index]) begin
      term_i = longint'(plan[index].ri) * plan[index].bi + longint'(plan[index].rq) * plan[index].bq;
      term_q = longint'(plan[index].rq) * plan[index].bi - longint'(plan[index].ri) * plan[index].bq;
      for (int step = 0; step < plan[index].count; step++) begin
        if (clamp32(acc_i + term_i) != acc_i + term_i || clamp32(acc_q + term_q) != acc_q + term_q)
          clamped = 1'b1;
        acc_i = clamp32(acc_i + term_i);
        acc_q = clamp32(acc_q + term_q);
      end
    end
  endtask

  function automatic int plan_length();
    int length = 0;
    foreach (plan[index])
      length += plan[index].count;
    return length;
  endfunction

  // Inputs change on the falling edge. The other stream and every idle cycle carry junk.
  task automatic drive_idle();
    chain_valid = 1'b0;
    chain_first = 1'b0;
    chain_last = 1'b0;
    chain_i = 12'($urandom);
    chain_q = 12'($urandom);
    {stream0_i, stream0_q, stream1_i, stream1_q} = 48'({$urandom, $urandom});
  endtask

  task automatic drive_window(int lag, int entry);
    int length;
    int sample;
    length = plan_length();
    sample = 0;

    // The gate enable is registered, so it is asked for one cycle ahead of every sample.
    @(negedge clk);
    drive_idle();
    chain_active_next = 1'b1;

    foreach (plan[index]) begin
      for (int step = 0; step < plan[index].count; step++) begin
        @(negedge clk);
        drive_idle();
        chain_valid = 1'b1;
        chain_first = sample == 0;
        chain_last = sample == length - 1;
        chain_active_next = sample < length - 1;
        chain_i = 12'(plan[index].bi);
        chain_q = 12'(plan[index].bq);
        chain_parity = 1'(parity);
        chain_lanes = 3'(INDEX + 1);
        chain_lag = 10'(lag);
        chain_entry = 4'(entry);
        chain_final = 1'b1;
        if (parity == 0) begin
          stream0_i = 12'(plan[index].ri);
          stream0_q = 12'(plan[index].rq);
        end else begin
          stream1_i = 12'(plan[index].ri);
          stream1_q = 12'(plan[index].rq);
        end
        sample++;
      end
    end

    @(negedge clk);
    drive_idle();
    chain_active_next = 1'b0;
    chain_lanes = 3'($urandom);
    chain_lag = 10'($urandom);
    chain_entry = 4'($urandom);
    chain_final = 1'($urandom);
    window_sent = 1'b1;
  endtask

  // Runs the planned window and compares the lane with the reference and with the expected values
  task automatic play(string name, longint expect_i, longint expect_q, bit expect_saturated);
    longint acc_i;
    longint acc_q;
    bit clamped;
    bit saturation_seen;
    bit finished;
    int done_seen;
    int waited;
    int lag;
    int entry;
    logic [31:0] got_i;
    logic [31:0] got_q;
    logic [9:0] got_lag;
    logic [3:0] got_entry;
    logic got_final;

    reference(acc_i, acc_q, clamped);
    check(acc_i == expect_i && acc_q == expect_q && clamped == expect_saturated,
          $sformatf("%s: reference gives %0d, %0d, clamped %0b, window table expects %0d, %0d, %0b",
                    name, acc_i, acc_q, clamped, expect_i, expect_q, expect_saturated));

    lag = $urandom_range(0, 1023 - INDEX);
    entry = $urandom_range(0, 15);
    saturation_seen = 1'b0;
    done_seen = 0;
    finished = 1'b0;
    waited = 0;
    got_i = 'x;
    got_q = 'x;
    window_sent = 1'b0;

    fork
      drive_window(lag, entry);
      begin
        // Watch until the window is done and the lane is idle, whatever the depth of its pipeline
        while (!finished) begin
          @(posedge clk);
          #1;
          if ($isunknown({done, saturated, busy}))
            check(1'b0, $sformatf("%s: done, saturated or busy unknown", name));
          if (saturated === 1'b1)
            saturation_seen = 1'b1;
          if (done === 1'b1) begin
            done_seen++;
            got_i = result_i;
            got_q = result_q;
            got_lag = result_lag;
            got_entry = result_entry;
            got_final = result_final;
          end
          if (window_sent)
            waited++;
          if (done_seen > 0 && busy === 1'b0)
            finished = 1'b1;
          else if (waited > LATENCY_LIMIT)
            finished = 1'b1;
        end
      end
    join

    windows++;
    check(done_seen == 1, $sformatf("%s: %0d done pulses within %0d cycles of the last sample, expected 1",
                                    name, done_seen, LATENCY_LIMIT));
    check(busy === 1'b0, $sformatf("%s: busy still high %0d cycles after the last sample", name, waited));
    if (done_seen > 0) begin
      check($signed(got_i) == acc_i && $signed(got_q) == acc_q,
            $sformatf("%s: result %0d, %0d, expected %0d, %0d", name, $signed(got_i), $signed(got_q), acc_i, acc_q));
      check(saturation_seen == expect_saturated,
            $sformatf("%s: saturated %0s, expected %0s", name, saturation_seen ? "seen" : "not seen",
                      expect_saturated ? "a pulse" : "none"));
      check(got_lag == 10'(lag + INDEX) && got_entry == 4'(entry) && got_final == 1'b1,
            $sformatf("%s: tags lag %0d entry %0d final %0b, expected %0d, %0d, 1", name, got_lag, got_entry,
                      got_final, lag + INDEX, entry));
    end
    $display("lane_clamp_tb: %s: result %0d, %0d, saturated %0b", name, $signed(got_i), $signed(got_q),
             saturation_seen);

    plan.delete();
    parity ^= 1;
    repeat (3) @(negedge clk);
  endtask

  always @(posedge clk)
    if (rst_n && done === 1'b1)
      done_pulses <= done_pulses + 1;

  // Windows
  // The bulk runs step by 2^22 (receive -2048 times basis -2048) or by 2048 x 2047, and a
  // few short runs set the offset, so that each accumulator stands 10 inside a limit before
  // the last two samples. Receive (r, 0) against basis (b, b) drives I and Q in opposite
  // directions, (r, 0) against (b, 0) only I, and (0, r) against (b, 0) only Q.
  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // From 2^31 - 10, I adds +20 then -20 and Q mirrors it from -(2^31 - 10)
    add_run(1, 10, 0, -1, -1);
    add_run(512, -2048, 0, -2048, -2048);
    add_run(1, 20, 0, 1, 1);
    add_run(1, -20, 0, 1, 1);
    play("I high and Q low clamp", TOP - 20, BOTTOM + 20, 1'b1);

    // The same the other way round
    add_run(1, -1024, 0, 1024, 1024);
    add_run(1, 10, 0, 1, 1);
    add_run(512, -2048, 0, 2047, 2047);
    add_run(1, -20, 0, 1, 1);
    add_run(1, 20, 0, 1, 1);
    play("I low and Q high clamp", BOTTOM + 20, TOP - 20, 1'b1);

    // I alone, clamped and then only touching the limit
    add_run(1, 10, 0, -1, 0);
    add_run(512, -2048, 0, -2048, 0);
    add_run(1, 20, 0, 1, 0);
    add_run(1, -20, 0, 1, 0);
    play("I alone clamps", TOP - 20, 0, 1'b1);

    add_run(1, 10, 0, -1, 0);
    add_run(512, -2048, 0, -2048, 0);
    add_run(1, 9, 0, 1, 0);
    add_run(1, -20, 0, 1, 0);
    play("I alone reaches 2^31 - 1", TOP - 20, 0, 1'b0);

    // Q alone, the same at the low limit
    add_run(1, 0, -1024, 1024, 0);
    add_run(1, 0, 10, 1, 0);
    add_run(512, 0, -2048, 2047, 0);
    add_run(1, 0, -20, 1, 0);
    add_run(1, 0, 20, 1, 0);
    play("Q alone clamps", 0, BOTTOM + 20, 1'b1);

    add_run(1, 0, -1024, 1024, 0);
    add_run(1, 0, 10, 1, 0);
    add_run(512, 0, -2048, 2047, 0);
    add_run(1, 0, -10, 1, 0);
    add_run(1, 0, 20, 1, 0);
    play("Q alone reaches -2^31", 0, BOTTOM + 20, 1'b0);

    // A short window after the clamps starts from zero
    add_run(3, 100, -200, 7, 5);
    play("short window", 3 * (100 * 7 - 200 * 5), 3 * (-200 * 7 - 100 * 5), 1'b0);

    check(done_pulses == windows, $sformatf("%0d done pulses for %0d windows", done_pulses, windows));
    $display("lane_clamp_tb INDEX=%0d: %0d windows checked", INDEX, windows);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
      $fatal(1, "%0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200us;
    $display("lane_clamp_tb: FAIL watchdog");
    $display("0 passed, 1 failed");
    $fatal(1, "watchdog");
  end

endmodule
