// Unit testbench for pimd_peak_unit, with its own reference of the number formats
module peak_unit_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int COARSE_PASSES = 6;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.069 clk = ~clk;

  logic        pass_coarse = 1'b0;
  logic        pass_fine = 1'b0;
  logic        round_start = 1'b0;
  logic [31:0] coarse_threshold = '0;
  logic        retire_valid = 1'b0;
  logic [9:0]  retire_lag = '0;
  logic [31:0] retire_i = '0;
  logic [31:0] retire_q = '0;
  logic [3:0]  retire_entry = '0;
  logic        retire_final = 1'b0;
  logic [39:0] r1_data;

  logic        list_write;
  logic [7:0]  list_address;
  logic [31:0] list_data;
  logic [7:0]  hit_count;
  logic        insert_valid;
  logic [9:0]  insert_lag;
  logic [13:0] insert_power;
  logic [15:0] insert_amplitude;
  logic        update_valid;
  logic [3:0]  update_index;
  logic [9:0]  update_lag;
  logic [13:0] update_power;
  logic [15:0] update_amplitude;
  logic        r1_index_load;
  logic [3:0]  r1_index;
  logic        best_valid;
  logic [3:0]  best_index;
  logic [9:0]  best_lag;
  logic [31:0] best_power;
  logic [31:0] best_i;
  logic [31:0] best_q;
  logic        busy;

  pimd_peak_unit dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .pass_coarse      (pass_coarse),
    .pass_fine        (pass_fine),
    .round_start      (round_start),
    .coarse_threshold (coarse_threshold),
    .retire_valid     (retire_valid),
    .retire_lag       (retire_lag),
    .retire_i         (retire_i),
    .retire_q         (retire_q),
    .retire_entry     (retire_entry),
    .retire_final     (retire_final),
    .r1_data          (r1_data),
    .list_write       (list_write),
    .list_address     (list_address),
    .list_data        (list_data),
    .hit_count        (hit_count),
    .insert_valid     (insert_valid),
    .insert_lag       (insert_lag),
    .insert_power     (insert_power),
    .insert_amplitude (insert_amplitude),
    .update_valid     (update_valid),
    .update_index     (update_index),
    .update_lag       (update_lag),
    .update_power     (update_power),
    .update_amplitude (update_amplitude),
    .r1_index_load    (r1_index_load),
    .r1_index         (r1_index),
    .best_valid       (best_valid),
    .best_index       (best_index),
    .best_lag         (best_lag),
    .best_power       (best_power),
    .best_i           (best_i),
    .best_q           (best_q),
    .busy             (busy)
  );

  // Fault injection
  // +fault=NAME corrupts one input of the DUT (never the reference), to show that the
  // checks of that group catch it: coarse_value, coarse_lag, threshold, fine_value,
  // fine_entry, centre.
  string fault = "";

  // +dump=FILE writes every DUT result with its inputs, for model_compare.py
  int dump = 0;

  // Reference formats
  function automatic longint rhe(longint value, int shift);
    longint quotient;
    longint rest;
    longint half;
    quotient = value >>> shift;
    rest = value - (quotient <<< shift);
    half = longint'(1) <<< (shift - 1);
    if ((rest > half) || ((rest == half) && (quotient[0] == 1'b1))) begin
      quotient = quotient + 1;
    end
    return quotient;
  endfunction

  function automatic longint sat(longint value, int bits);
    longint top;
    top = (longint'(1) <<< (bits - 1)) - 1;
    if (value > top) return top;
    if (value < -top - 1) return -top - 1;
    return value;
  endfunction

  function automatic int fp14(longint power);
    int msb;
    int shift;
    longint mantissa;
    if (power < 512) return int'(power);
    msb = 0;
    while ((longint'(1) <<< (msb + 1)) <= power) msb++;
    shift = msb - 9;
    mantissa = (shift == 0) ? power : rhe(power, shift);
    if (mantissa == 1024) begin
      shift = shift + 1;
      mantissa = 512;
    end
    return (shift + 1) * 512 + int'(mantissa - 512);
  endfunction

  function automatic longint acc_power(logic [31:0] acc_i, logic [31:0] acc_q);
    longint top_i;
    longint top_q;
    top_i = sat(rhe(longint'($signed(acc_i)), 16), 16);
    top_q = sat(rhe(longint'($signed(acc_q)), 16), 16);
    return top_i * top_i + top_q * top_q;
  endfunction

  function automatic logic [15:0] acc_amplitude(logic [31:0] acc_i, logic [31:0] acc_q);
    longint amp_i;
    longint amp_q;
    amp_i = sat(rhe(longint'($signed(acc_i)), 24), 8);
    amp_q = sat(rhe(longint'($signed(acc_q)), 24), 8);
    return {8'(amp_q), 8'(amp_i)};
  endfunction

  // fp14 classes for coverage: 0 exact, 1 below 1024, 2 round down on a tie,
  // 3 round up past half, 4 round down below half, 5 carry into the exponent
  function automatic int fp14_class(longint power);
    int msb;
    int shift;
    longint rest;
    longint half;
    if (power < 1024) return 1;
    msb = 0;
    while ((longint'(1) <<< (msb + 1)) <= power) msb++;
    shift = msb - 9;
    if (rhe(power, shift) == 1024) return 5;
    half = longint'(1) <<< (shift - 1);
    rest = power & ((longint'(1) <<< shift) - 1);
    if (rest == 0) return 0;
    if (rest == half) return 2;
    if (rest > half) return 3;
    return 4;
  endfunction

  // Stimulus values
  function automatic longint isqrt(longint value);
    longint root;
    root = 0;
    for (int bit_index = 31; bit_index >= 0; bit_index--) begin
      longint trial;
      trial = root | (longint'(1) <<< bit_index);
      if (trial * trial <= value) root = trial;
    end
    return root;
  endfunction

  // An accumulator whose top 16 bits round to top, with a low part that is zero, exactly
  // half, just below or above half, or random.
  function automatic logic [31:0] acc_from_top(int top);
    logic [15:0] low;
    case ($urandom_range(4))
      0: low = 16'h0000;
      1: low = 16'h8000;
      2: low = 16'h7fff;
      3: low = 16'h8001;
      default: low = 16'($urandom);
    endcase
    return {16'(top), low};
  endfunction

  // A pair of accumulators, chosen for a power class or at random
  task automatic pick_pair(output logic [31:0] acc_i, output logic [31:0] acc_q);
    int kind;
    kind = $urandom_range(9);
    case (kind)
      0: begin
        acc_i = $urandom;
        acc_q = $urandom;
      end
      1: begin
        int width;
        width = $urandom_range(31, 1);
        acc_i = 32'($signed(32'($urandom)) >>> (32 - width));
        acc_q = 32'($signed(32'($urandom)) >>> (32 - width));
      end
      2, 3: begin
        // Power just below a power of two, where the mantissa can carry
        longint target;
        longint top_i;
        longint top_q;
        target = (longint'(1) <<< $urandom_range(30, 11)) - longint'($urandom_range(64, 1));
        top_i = longint'($urandom) % (isqrt(target) + 1);
        top_q = isqrt(target - top_i * top_i);
        acc_i = {16'(($urandom_range(1) != 0) ? -top_i : top_i), 16'h0000};
        acc_q = {16'(($urandom_range(1) != 0) ? -top_q : top_q), 16'h0000};
      end
      4, 5: begin
        // Tops with trailing zeros, so that ties appear
        int zeros;
        zeros = $urandom_range(9);
        acc_i = {16'(($urandom_range(63) - 32) <<< zeros), 16'h0000};
        acc_q = {16'(($urandom_range(63) - 32) <<< zeros), 16'h0000};
      end
      6: begin
        acc_i = acc_from_top($urandom_range(40) - 20);
        acc_q = acc_from_top($urandom_range(40) - 20);
      end
      7: begin
        // Saturating tops and amplitude ties
        acc_i = ($urandom_range(1) != 0) ? 32'h7fff_8000 : 32'h8000_0000;
        acc_q = ($urandom_range(1) != 0) ? 32'h0080_0000 : 32'h0180_0000;
      end
      default: begin
        acc_i = acc_from_top(int'(16'($urandom)));
        acc_q = acc_from_top(int'(16'($urandom)));
      end
    endcase
  endtask

  // Results
  int errors = 0;
  int checks = 0;
  int group_errors [string];
  int class_count [6];

  task automatic check(string group, logic condition, string message);
    checks++;
    if (!condition) begin
      errors++;
      if (group_errors.exists(group)) group_errors[group]++;
      else group_errors[group] = 1;
      if (errors <= 20) $display("peak_unit_tb: FAIL %s: %s", group, message);
    end
  endtask

  // Candidate file stand-in for R1
  logic [9:0] centre_table [16];
  logic [3:0] r1_index_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r1_index_q <= '0;
    end else if (r1_index_load) begin
      r1_index_q <= r1_index;
    end
  end

  assign r1_data = {centre_table[r1_index_q], 14'h1555, 16'ha5a5};

  // Expected outputs
  typedef struct {
    logic [31:0] acc_i;
    logic [31:0] acc_q;
    logic [7:0]  address;
    logic [31:0] data;
    logic [9:0]  lag;
    logic [13:0] power;
    logic [15:0] amplitude;
  } hit_t;

  typedef struct {
    logic [3:0]  index;
    logic [9:0]  lag;
    logic [13:0] power;
    logic [15:0] amplitude;
  } update_t;

  hit_t    hits [$];
  update_t updates [$];
  int      cycle = 0;
  int      last_final_cycle = 0;
  int      update_latency = -1;
  int      best_latency = -1;
  logic    best_seen = 1'b0;

  always @(posedge clk) cycle <= cycle + 1;

  // Latencies count from the cycle in which the final retire is presented.
  always @(posedge clk) begin
    if (rst_n && retire_valid && retire_final && pass_fine) begin
      last_final_cycle = cycle;
    end
    if (rst_n && best_valid && !best_seen && (best_latency < 0) && (cycle > last_final_cycle)
        && (last_final_cycle > 0)) begin
      best_latency = cycle - last_final_cycle;
    end
    best_seen <= best_valid;
  end

  always @(posedge clk) begin
    if (rst_n && list_write) begin
      if (hits.size() == 0) begin
        check("list", 1'b0, "list write without a hit");
      end else begin
        hit_t expected;
        expected = hits.pop_front();
        if (dump != 0) begin
          $fdisplay(dump, "coarse %08h %08h %08h %04h %04h", expected.acc_i, expected.acc_q, list_data,
                    insert_power, insert_amplitude);
        end
        check("list", list_address == expected.address,
              $sformatf("address %0d, expected %0d", list_address, expected.address));
        check("list", list_data == expected.data,
              $sformatf("word %08h, expected %08h", list_data, expected.data));
        check("insert", insert_valid, "list write without insert");
        check("insert", insert_lag == expected.lag,
              $sformatf("insert lag %0d, expected %0d", insert_lag, expected.lag));
        check("fp14", insert_power == expected.power,
              $sformatf("insert power %04h, expected %04h", insert_power, expected.power));
        check("insert", insert_amplitude == expected.amplitude,
              $sformatf("insert amplitude %04h, expected %04h", insert_amplitude, expected.amplitude));
      end
    end
    if (rst_n && insert_valid && !list_write) begin
      check("insert", 1'b0, "insert without list write");
    end
    if (rst_n && update_valid) begin
      if (update_latency < 0) update_latency = cycle - last_final_cycle;
      if (updates.size() == 0) begin
        check("update", 1'b0, "W1 update without a finished entry");
      end else begin
        update_t expected;
        expected = updates.pop_front();
        if (dump != 0) begin
          $fdisplay(dump, "update %0d %0d %04h %04h", update_index, update_lag, update_power,
                    update_amplitude);
        end
        check("update", update_index == expected.index,
              $sformatf("W1 index %0d, expected %0d", update_index, expected.index));
        check("update", update_lag == expected.lag,
              $sformatf("W1 lag %0d, expected %0d", update_lag, expected.lag));
        check("update", update_power == expected.power,
              $sformatf("W1 power %04h, expected %04h", update_power, expected.power));
        check("update", update_amplitude == expected.amplitude,
              $sformatf("W1 amplitude %04h, expected %04h", update_amplitude, expected.amplitude));
      end
      check("busy", busy, "busy low while W1 is presented");
    end
    if (rst_n && list_write) begin
      check("busy", busy, "busy low while the list write is presented");
    end
  end

  // One retire, then a random gap
  task automatic retire(logic [9:0] lag, logic [31:0] acc_i, logic [31:0] acc_q,
                        logic [3:0] entry, logic final_item, int gap);
    retire_valid <= 1'b1;
    retire_lag   <= lag;
    retire_i     <= acc_i;
    retire_q     <= acc_q;
    retire_entry <= entry;
    retire_final <= final_item;
    @(posedge clk);
    retire_valid <= 1'b0;
    retire_lag   <= 10'($urandom);
    retire_i     <= $urandom;
    retire_q     <= $urandom;
    retire_entry <= 4'($urandom);
    retire_final <= 1'($urandom);
    repeat (gap) @(posedge clk);
  endtask

  task automatic wait_idle();
    @(posedge clk);
    while (busy) @(posedge clk);
    repeat (2) @(posedge clk);
  endtask

  // Coarse pass: lags 0..127 in groups of four, with a gap between some groups
  task automatic coarse_pass(logic [31:0] threshold, int pass_number);
    int count;
    int faulted;
    count = 0;
    faulted = 0;
    coarse_threshold <= threshold;
    if ((fault == "threshold") && (pass_number == 0)) coarse_threshold <= threshold >> 1;
    @(posedge clk);
    pass_coarse <= 1'b1;
    @(posedge clk);
    for (int lag = 0; lag < 128; lag++) begin
      logic [31:0] acc_i;
      logic [31:0] acc_q;
      logic [31:0] dut_i;
      logic [9:0]  dut_lag;
      longint      power;
      pick_pair(acc_i, acc_q);
      power = acc_power(acc_i, acc_q);
      class_count[fp14_class(power)]++;
      if (power > longint'(threshold)) begin
        hit_t expected;
        expected.acc_i     = acc_i;
        expected.acc_q     = acc_q;
        expected.address   = 8'(count);
        expected.data      = {7'(lag), 25'(rhe(power, 7))};
        expected.lag       = 10'(4 * lag);
        expected.power     = 14'(fp14(power));
        expected.amplitude = acc_amplitude(acc_i, acc_q);
        hits.push_back(expected);
        count++;
      end
      dut_i = acc_i;
      dut_lag = 10'(lag);
      if ((pass_number == 0) && (power > longint'(threshold)) && (faulted == 0)) begin
        if (fault == "coarse_value") begin
          dut_i = acc_i ^ 32'h1000_0000;
          faulted = 1;
        end else if (fault == "coarse_lag") begin
          dut_lag = 10'(lag + 1);
          faulted = 1;
        end
      end
      retire(dut_lag, dut_i, acc_q, 4'd0, lag == 127, ((lag % 4) == 3) ? $urandom_range(2) : 0);
    end
    wait_idle();
    check("count", hit_count == 8'(count), $sformatf("hit count %0d, expected %0d", hit_count, count));
    check("list", hits.size() == 0, $sformatf("%0d hits not written", hits.size()));
    hits.delete();
    pass_coarse <= 1'b0;
    @(posedge clk);
  endtask

  // Fine round over the given entries
  typedef struct {
    logic [3:0]  index;
    logic [9:0]  centre;
    int          style;
  } entry_t;

  task automatic fine_round(entry_t entries [$], int round_number);
    logic        expect_valid;
    logic [3:0]  expect_index;
    logic [9:0]  expect_lag;
    longint      expect_power;
    logic [31:0] expect_i;
    logic [31:0] expect_q;
    int          faulted;

    expect_valid = 1'b0;
    expect_index = '0;
    expect_lag = '0;
    expect_power = 0;
    expect_i = '0;
    expect_q = '0;
    faulted = 0;

    pass_fine <= 1'b1;
    round_start <= 1'b1;
    @(posedge clk);
    round_start <= 1'b0;
    @(posedge clk);
    check("best", !best_valid, "best valid after round start");

    foreach (entries[e]) begin
      int          first_lag;
      int          last_lag;
      longint      entry_power;
      logic [9:0]  entry_lag;
      logic [31:0] entry_i;
      logic [31:0] entry_q;
      logic [31:0] tie_i;
      logic [31:0] tie_q;
      update_t     expected;

      centre_table[entries[e].index] = entries[e].centre;
      if ((fault == "centre") && (round_number == 0)) begin
        centre_table[entries[e].index] = entries[e].centre + 10'd4;
      end
      first_lag = (entries[e].centre >= 4) ? int'(entries[e].centre) - 4 : 0;
      last_lag = (int'(entries[e].centre) + 4 <= 515) ? int'(entries[e].centre) + 4 : 515;
      entry_power = -1;
      entry_lag = '0;
      entry_i = '0;
      entry_q = '0;
      pick_pair(tie_i, tie_q);
      if (entries[e].style == 4) begin
        tie_i = {16'($urandom_range(32767, 30000)), 16'($urandom)};
        tie_q = {16'($urandom_range(29999, 20000)), 16'($urandom)};
      end

      for (int lag = first_lag; lag <= last_lag; lag++) begin
        logic [31:0] acc_i;
        logic [31:0] acc_q;
        logic [31:0] dut_q;
        logic [3:0]  dut_entry;
        longint      power;
        case (entries[e].style)
          // all zero
          1: begin
            acc_i = 32'($urandom_range(32767));
            acc_q = 32'($urandom_range(32767));
          end
          // a plateau of equal powers from the third lag on, I and Q swapped every other lag
          2: begin
            if (lag >= first_lag + 2) begin
              acc_i = lag[0] ? tie_q : tie_i;
              acc_q = lag[0] ? tie_i : tie_q;
            end else begin
              acc_i = 32'($urandom_range(65535));
              acc_q = 32'($urandom_range(65535));
            end
          end
          // a strong plateau that should hold the best peak of the round
          4: begin
            if (lag >= first_lag + 1) begin
              acc_i = lag[0] ? tie_q : tie_i;
              acc_q = lag[0] ? tie_i : tie_q;
            end else begin
              acc_i = 32'h0100_0000;
              acc_q = 32'h0000_0000;
            end
          end
          // equal to the strongest entry so far, which must win the tie
          3: begin
            acc_i = expect_i;
            acc_q = expect_q;
          end
          default: pick_pair(acc_i, acc_q);
        endcase
        power = acc_power(acc_i, acc_q);
        if (power > entry_power) begin
          entry_power = power;
          entry_lag = 10'(lag);
          entry_i = acc_i;
          entry_q = acc_q;
        end
        dut_q = acc_q;
        dut_entry = entries[e].index;
        if ((round_number == 0) && (faulted == 0) && (lag == last_lag)) begin
          if (fault == "fine_value") begin
            dut_q = 32'h7fff_0000;
            faulted = 1;
          end else if (fault == "fine_entry") begin
            dut_entry = entries[e].index ^ 4'd1;
            faulted = 1;
          end
        end
        if (dump != 0) begin
          $fdisplay(dump, "retire %0d %0d %0d %08h %08h", entries[e].index, entries[e].centre, lag,
                    acc_i, acc_q);
        end
        retire(10'(lag), acc_i, dut_q, dut_entry, lag == last_lag, $urandom_range(3) == 0 ? 1 : 0);
      end

      expected.index = entries[e].index;
      expected.lag = entries[e].centre;
      expected.power = 14'(fp14(entry_power));
      expected.amplitude = acc_amplitude(entry_i, entry_q);
      updates.push_back(expected);
      if (!expect_valid || (entry_power > expect_power)) begin
        expect_valid = 1'b1;
        expect_index = entries[e].index;
        expect_lag = entry_lag;
        expect_power = entry_power;
        expect_i = entry_i;
        expect_q = entry_q;
      end
    end

    wait_idle();
    if (dump != 0) begin
      $fdisplay(dump, "best %0d %0d %0d %08h %08h %08h", best_valid, best_index, best_lag, best_power,
                best_i, best_q);
    end
    check("update", updates.size() == 0, $sformatf("%0d W1 updates missing", updates.size()));
    updates.delete();
    check("best", best_valid == expect_valid, "best valid");
    check("best", best_index == expect_index,
          $sformatf("best index %0d, expected %0d", best_index, expect_index));
    check("best", best_lag == expect_lag, $sformatf("best lag %0d, expected %0d", best_lag, expect_lag));
    check("best", best_power == 32'(expect_power),
          $sformatf("best power %0d, expected %0d", best_power, expect_power));
    check("best", best_i == expect_i, $sformatf("best i %08h, expected %08h", best_i, expect_i));
    check("best", best_q == expect_q, $sformatf("best q %08h, expected %08h", best_q, expect_q));
    pass_fine <= 1'b0;
    @(posedge clk);
  endtask

  // One entry of one lag, to see the latencies of W1 and the best-peak register
  task automatic single_entry_round();
    logic [31:0] acc;
    update_t     expected;
    pass_fine <= 1'b1;
    round_start <= 1'b1;
    @(posedge clk);
    round_start <= 1'b0;
    @(posedge clk);
    centre_table[7] = 10'd40;
    acc = 32'h0123_0000;
    expected.index = 4'd7;
    expected.lag = 10'd40;
    expected.power = 14'(fp14(acc_power(acc, acc)));
    expected.amplitude = acc_amplitude(acc, acc);
    updates.push_back(expected);
    update_latency = -1;
    best_latency = -1;
    if (dump != 0) $fdisplay(dump, "retire 7 40 40 %08h %08h", acc, acc);
    retire(10'd40, acc, acc, 4'd7, 1'b1, 0);
    wait_idle();
    if (dump != 0) begin
      $fdisplay(dump, "best %0d %0d %0d %08h %08h %08h", best_valid, best_index, best_lag, best_power,
                best_i, best_q);
    end
    check("best", best_valid && (best_index == 4'd7) && (best_lag == 10'd40), "single entry");
    check("update", updates.size() == 0, "single entry W1 missing");
    pass_fine <= 1'b0;
    @(posedge clk);
  endtask

  initial begin
    entry_t entries [$];
    string  dump_name;

    void'($value$plusargs("fault=%s", fault));
    if ($value$plusargs("dump=%s", dump_name)) dump = $fopen(dump_name, "w");
    for (int k = 0; k < 16; k++) centre_table[k] = '0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);
    check("reset", !busy && !best_valid && !list_write && !insert_valid && !update_valid
                   && (hit_count == 8'd0), "outputs after reset");
    check("reset", !$isunknown({list_write, list_address, list_data, hit_count, insert_valid, insert_lag,
                                insert_power, insert_amplitude, update_valid, update_index, update_power,
                                update_amplitude, update_lag, r1_index_load, r1_index, best_valid, best_index,
                                best_lag, best_power, best_i, best_q, busy}),
          "unknown output after reset");

    // Coarse passes: a middle threshold, every nonzero power (128 hits), nothing
    coarse_pass(32'd1 <<< 20, 0);
    for (int pass = 1; pass < COARSE_PASSES; pass++) begin
      coarse_pass(32'($urandom) >> $urandom_range(31), pass);
    end
    coarse_pass(32'd0, COARSE_PASSES);
    coarse_pass(32'hffff_ffff, COARSE_PASSES + 1);

    // Fine rounds
    for (int round = 0; round < 8; round++) begin
      entries.delete();
      for (int k = 0; k < 6; k++) begin
        entry_t entry;
        entry.index = 4'(k * 2 + (round % 2));
        entry.centre = 10'(4 * $urandom_range(127));
        entry.style = (k == 0) ? 0 : $urandom_range(4);
        if ((round == 1) && (k == 2)) entry.centre = 10'd0;
        if ((round == 2) && (k == 3)) entry.centre = 10'd508;
        entries.push_back(entry);
      end
      fine_round(entries, round);
    end

    // A round cut short by an abort, without the final retire of its entry, must not leave
    // that entry's best behind for the next round.
    pass_fine <= 1'b1;
    round_start <= 1'b1;
    @(posedge clk);
    round_start <= 1'b0;
    centre_table[3] = 10'd200;
    for (int lag = 196; lag < 199; lag++) begin
      retire(10'(lag), 32'h7000_0000, 32'h7000_0000, 4'd3, 1'b0, 0);
    end
    wait_idle();
    pass_fine <= 1'b0;
    repeat (3) @(posedge clk);
    entries.delete();
    for (int k = 0; k < 3; k++) begin
      entry_t entry;
      entry.index = 4'(k);
      entry.centre = 10'(4 * $urandom_range(127));
      entry.style = 0;
      entries.push_back(entry);
    end
    fine_round(entries, 8);

    // A round without entries leaves the register empty
    pass_fine <= 1'b1;
    round_start <= 1'b1;
    @(posedge clk);
    round_start <= 1'b0;
    repeat (10) @(posedge clk);
    check("best", !best_valid, "best valid in a round without entries");
    pass_fine <= 1'b0;

    single_entry_round();

    $display("peak_unit_tb: fp14 classes exact %0d, below 1024 %0d, tie %0d, up %0d, down %0d, carry %0d",
             class_count[0], class_count[1], class_count[2], class_count[3], class_count[4],
             class_count[5]);
    $display("peak_unit_tb: final retire to W1 %0d cycles, to best_valid %0d cycles",
             update_latency, best_latency);
    for (int k = 0; k < 6; k++) begin
      check("coverage", class_count[k] > 0, $sformatf("fp14 class %0d never seen", k));
    end
    foreach (group_errors[group]) begin
      $display("peak_unit_tb: group %s, %0d errors", group, group_errors[group]);
    end
    if (dump != 0) $fclose(dump);
    if (errors != 0) begin
      $display("peak_unit_tb: FAIL, %0d of %0d checks failed", errors, checks);
      $display("0 passed, 1 failed");
      $fatal(1, "peak_unit_tb failed");
    end
    $display("peak_unit_tb: PASS, %0d checks", checks);
    $display("1 passed, 0 failed");
    $finish;
  end

endmodule
