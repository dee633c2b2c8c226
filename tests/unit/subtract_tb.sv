// Unit testbench for pimd_subtract and pimd_divider, with its own reference of the formats
module subtract_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int WORDS = 512;
  localparam int RANDOM_DIVISIONS = 3000;
  localparam int RANDOM_CASES = 6;
  localparam int TIMEOUT = 5000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.069 clk = ~clk;

  // Fault injection
  // +fault=NAME corrupts one input of a DUT (never the reference), to show that the checks
  // of that group catch it: divider, energy, residual, velocity, index, floor, best_valid,
  // centre.
  string fault = "";

  // +dump=FILE writes every DUT result with its inputs, for model_compare.py
  int dump = 0;

  int errors = 0;
  int checks = 0;
  int group_errors [string];

  task automatic check(string group, logic condition, string message);
    checks++;
    if (!condition) begin
      errors++;
      if (group_errors.exists(group)) group_errors[group]++;
      else group_errors[group] = 1;
      if (errors <= 20) $display("subtract_tb: FAIL %s: %s", group, message);
    end
  endtask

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

  function automatic logic [15:0] amplitude(logic [31:0] facc, logic [31:0] energy);
    longint magnitude;
    longint quotient;
    longint rest;
    magnitude = longint'($signed(facc));
    if (magnitude < 0) magnitude = -magnitude;
    magnitude = magnitude <<< 15;
    quotient = magnitude / longint'(energy);
    rest = magnitude % longint'(energy);
    if ((2 * rest > longint'(energy)) || ((2 * rest == longint'(energy)) && (quotient[0] == 1'b1))) begin
      quotient = quotient + 1;
    end
    if (quotient > 32767) quotient = 32767;
    if ($signed(facc) < 0) quotient = -quotient;
    return 16'(quotient);
  endfunction

  // Divider alone
  logic        divider_start = 1'b0;
  logic [31:0] divider_numerator = '0;
  logic [31:0] divider_divisor = '0;
  logic        divider_done;
  logic [15:0] divider_quotient;
  int          division_cycles [2];
  int          divider_start_cycle = 0;
  int          divider_latency = 0;
  int          divider_done_count = 0;

  pimd_divider u_divider (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (divider_start),
    .numerator (divider_numerator),
    .divisor   (divider_divisor),
    .done      (divider_done),
    .quotient  (divider_quotient)
  );

  task automatic divide(logic [31:0] numerator, logic [31:0] divisor, string name);
    logic [15:0] expected;
    int          count;
    logic        saturated;
    expected = amplitude(numerator, divisor);
    saturated = (longint'($signed(numerator)) >= longint'(divisor))
                || (-longint'($signed(numerator)) >= longint'(divisor));
    divider_numerator <= numerator;
    if ((fault == "divider") && (name == "tie even")) divider_numerator <= numerator + 32'd1;
    divider_divisor <= divisor;
    divider_done_count = 0;
    divider_start <= 1'b1;
    @(posedge clk);
    divider_start <= 1'b0;
    divider_numerator <= $urandom;
    count = 0;
    while ((divider_done_count == 0) && (count < 100)) begin
      @(posedge clk);
      count++;
    end
    @(posedge clk);
    check("divider", divider_done_count == 1, $sformatf("%s: %0d done pulses", name, divider_done_count));
    check("divider", divider_quotient == expected,
          $sformatf("%s: %0d / %0d gave %0d, expected %0d", name, $signed(numerator), divisor,
                    $signed(divider_quotient), $signed(expected)));
    division_cycles[saturated] = divider_latency;
    if (dump != 0) $fdisplay(dump, "divide %08h %08h %04h", numerator, divisor, divider_quotient);
  endtask

  task automatic divider_tests();
    // Ties: 2^15 * n / 2^16 = n / 2
    divide(32'd1, 32'h0001_0000, "tie even zero");
    divide(32'd3, 32'h0001_0000, "tie odd");
    divide(32'd5, 32'h0001_0000, "tie even");
    divide(-32'sd3, 32'h0001_0000, "tie odd negative");
    divide(-32'sd5, 32'h0001_0000, "tie even negative");
    divide(32'd7, 32'd3 <<< 16, "below half");
    divide(32'd11, 32'd6 <<< 15, "above half");
    // Saturation, early and after rounding
    divide(32'd100, 32'd100, "numerator equal to divisor");
    divide(32'h7fff_ffff, 32'd480, "largest numerator");
    divide(32'h8000_0000, 32'd480, "smallest numerator");
    divide(32'h000f_ffff, 32'h0010_0000, "rounds up to 32768");
    divide(-32'sd1048575, 32'h0010_0000, "rounds down to -32768");
    divide(32'h8000_0000, 32'hffff_ffff, "smallest numerator, largest divisor");
    divide(32'h7fff_ffff, 32'hffff_ffff, "largest numerator, largest divisor");
    // E = 1
    divide(32'd0, 32'd1, "zero over one");
    divide(32'd1, 32'd1, "one over one");
    divide(-32'sd1, 32'd1, "minus one over one");
    divide(32'd0, 32'd12345, "zero");
    for (int k = 0; k < RANDOM_DIVISIONS; k++) begin
      logic [31:0] divisor;
      logic [31:0] numerator;
      divisor = $urandom >> $urandom_range(31);
      if (divisor == 0) divisor = 1;
      case ($urandom_range(3))
        0: numerator = $urandom;
        1: numerator = 32'($signed(32'($urandom)) >>> $urandom_range(31));
        2: numerator = 32'(longint'(divisor) * longint'($urandom_range(65535)) / 65536);
        default: numerator = -32'(longint'(divisor) * longint'($urandom_range(65535)) / 65536);
      endcase
      divide(numerator, divisor, "random");
    end
  endtask

  // Subtraction unit
  logic        start = 1'b0;
  logic        best_valid = 1'b0;
  logic [3:0]  best_index = '0;
  logic [9:0]  best_lag = '0;
  logic [31:0] best_power = '0;
  logic [31:0] best_i = '0;
  logic [31:0] best_q = '0;
  logic [31:0] energy_floor = 32'd1;
  logic [15:0] velocity = '0;
  logic        basis_enable;
  logic [8:0]  basis_address;
  logic [63:0] basis_read_data;
  logic        residual_enable;
  logic        residual_write;
  logic [8:0]  residual_address;
  logic [63:0] residual_write_data;
  logic [63:0] residual_read_data;
  logic        r2_index_load;
  logic [3:0]  r2_index;
  logic [39:0] r2_data;
  logic        update_valid;
  logic [3:0]  update_index;
  logic [9:0]  update_lag;
  logic [13:0] update_power;
  logic [15:0] update_amplitude;
  logic        report_valid;
  logic [9:0]  report_lag;
  logic [15:0] report_amplitude_i;
  logic [15:0] report_amplitude_q;
  logic [25:0] report_distance;
  logic [31:0] report_power;
  logic        report_subtracted;
  logic        low_energy;
  logic        done;

  pimd_subtract dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_enable         (1'b0),
    .start               (start),
    .best_valid          (best_valid),
    .best_index          (best_index),
    .best_lag            (best_lag),
    .best_power          (best_power),
    .best_i              (best_i),
    .best_q              (best_q),
    .energy_floor        (energy_floor),
    .velocity            (velocity),
    .basis_enable        (basis_enable),
    .basis_address       (basis_address),
    .basis_read_data     (basis_read_data),
    .residual_enable     (residual_enable),
    .residual_write      (residual_write),
    .residual_address    (residual_address),
    .residual_write_data (residual_write_data),
    .residual_read_data  (residual_read_data),
    .r2_index_load       (r2_index_load),
    .r2_index            (r2_index),
    .r2_data             (r2_data),
    .update_valid        (update_valid),
    .update_index        (update_index),
    .update_lag          (update_lag),
    .update_power        (update_power),
    .update_amplitude    (update_amplitude),
    .report_valid        (report_valid),
    .report_lag          (report_lag),
    .report_amplitude_i  (report_amplitude_i),
    .report_amplitude_q  (report_amplitude_q),
    .report_distance     (report_distance),
    .report_power        (report_power),
    .report_subtracted   (report_subtracted),
    .low_energy          (low_energy),
    .done                (done)
  );

  // Memories with the wrappers' latency of two cycles
  // The macro output changes on every cycle without a read, so that data must be taken in
  // the cycle it is shown.
  logic [63:0] basis_memory [WORDS];
  logic [63:0] residual_memory [WORDS];
  logic [63:0] basis_output;
  logic [63:0] residual_output;
  int          residual_writes [WORDS];
  int          residual_reads [WORDS];

  // Basis reads must stay within the energy window or the words that the update needs.
  int window_first_word = 0;
  int window_last_word = WORDS - 1;
  int update_last_word = WORDS - 1;

  always @(posedge clk) begin
    basis_output <= {$urandom, $urandom};
    if (basis_enable) begin
      basis_output <= basis_memory[basis_address];
      check("memory", ((int'(basis_address) >= window_first_word) && (int'(basis_address) <= window_last_word))
                      || (int'(basis_address) <= update_last_word),
            $sformatf("basis read of word %0d", basis_address));
    end
    basis_read_data <= basis_output;
  end

  always @(posedge clk) begin
    residual_output <= {$urandom, $urandom};
    if (residual_enable && residual_write) begin
      check("memory", residual_reads[residual_address] == 1,
            $sformatf("residual word %0d written before it was read", residual_address));
      residual_memory[residual_address] <= residual_write_data;
      residual_writes[residual_address]++;
    end else if (residual_enable) begin
      residual_output <= residual_memory[residual_address];
      residual_reads[residual_address]++;
    end
    residual_read_data <= residual_output;
  end

  // Candidate file stand-in for R2: only the best entry is live
  logic [3:0] r2_index_q;
  logic [3:0] file_index;
  logic [9:0] file_centre;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r2_index_q <= '0;
    end else if (r2_index_load) begin
      r2_index_q <= r2_index;
    end
  end

  assign r2_data = (r2_index_q == file_index) ? {file_centre, 14'h0a5f, 16'h1234} : 40'd0;

  // Report and retire monitor
  int          cycle = 0;
  int          start_cycle = 0;
  int          report_cycle = 0;
  int          update_cycle = 0;
  int          done_cycle = 0;
  int          report_count = 0;
  int          update_count = 0;
  int          done_count = 0;
  int          gated_edges = 0;

  // The datapath clock must run only from the cycle after start to the cycle before done.
  always @(posedge dut.datapath_clk) gated_edges++;
  logic [9:0]  seen_lag;
  logic [15:0] seen_amplitude_i;
  logic [15:0] seen_amplitude_q;
  logic [25:0] seen_distance;
  logic [31:0] seen_power;
  logic        seen_subtracted;
  logic        seen_low_energy;
  logic [3:0]  seen_index;
  logic [39:0] seen_retire;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && divider_start) divider_start_cycle <= cycle;
    if (rst_n && divider_done) begin
      divider_done_count++;
      divider_latency <= cycle - divider_start_cycle;
    end
    if (rst_n && done) done_count++;
    if (rst_n && start) start_cycle <= cycle;
    if (rst_n && report_valid) begin
      report_count++;
      report_cycle <= cycle;
      seen_lag = report_lag;
      seen_amplitude_i = report_amplitude_i;
      seen_amplitude_q = report_amplitude_q;
      seen_distance = report_distance;
      seen_power = report_power;
      seen_subtracted = report_subtracted;
      seen_low_energy = low_energy;
    end
    if (rst_n && update_valid) begin
      update_count++;
      update_cycle <= cycle;
      seen_index = update_index;
      seen_retire = {update_lag, update_power, update_amplitude};
    end
    if (rst_n && done) done_cycle <= cycle;
  end

  // One subtraction against the reference
  logic [63:0] expected_residual [WORDS];

  function automatic logic [15:0] field(logic [63:0] word, int sample, int part);
    return word[32 * sample + 16 * part +: 16];
  endfunction

  task automatic run_case(string name, logic [9:0] centre, logic [9:0] lag, logic [31:0] facc_i,
                          logic [31:0] facc_q, logic [31:0] floor_value, logic [15:0] speed);
    int          window;
    longint      energy;
    logic        low;
    logic [15:0] expected_i;
    logic [15:0] expected_q;
    logic [63:0] dut_word;
    int          count;

    window = 540 - int'(centre);
    window_first_word = window / 2;
    window_last_word = (window + 479) / 2;
    update_last_word = (1023 - int'(lag)) / 2;
    energy = 0;
    for (int k = 0; k < 480; k++) begin
      int     sample;
      longint value_i;
      longint value_q;
      sample = window + k;
      value_i = longint'($signed(field(basis_memory[sample / 2], sample % 2, 0)));
      value_q = longint'($signed(field(basis_memory[sample / 2], sample % 2, 1)));
      energy += value_i * value_i + value_q * value_q;
    end
    low = (energy < longint'(floor_value)) || (energy == 0);
    expected_i = low ? 16'd0 : amplitude(facc_i, 32'(energy));
    expected_q = low ? 16'd0 : amplitude(facc_q, 32'(energy));

    for (int word = 0; word < WORDS; word++) begin
      expected_residual[word] = residual_memory[word];
      residual_writes[word] = 0;
      residual_reads[word] = 0;
    end
    if (dump != 0) begin
      for (int word = 0; word < WORDS; word++) begin
        $fdisplay(dump, "memory %0d %016h %016h", word, basis_memory[word], residual_memory[word]);
      end
    end
    if (!low) begin
      for (int sample = int'(lag); sample < 2 * WORDS; sample++) begin
        int     source;
        longint basis_i;
        longint basis_q;
        longint value_i;
        longint value_q;
        longint term_i;
        longint term_q;
        source = sample - int'(lag);
        basis_i = longint'($signed(field(basis_memory[source / 2], source % 2, 0)));
        basis_q = longint'($signed(field(basis_memory[source / 2], source % 2, 1)));
        value_i = longint'($signed(field(residual_memory[sample / 2], sample % 2, 0)));
        value_q = longint'($signed(field(residual_memory[sample / 2], sample % 2, 1)));
        term_i = longint'($signed(expected_i)) * basis_i - longint'($signed(expected_q)) * basis_q;
        term_q = longint'($signed(expected_i)) * basis_q + longint'($signed(expected_q)) * basis_i;
        expected_residual[sample / 2][32 * (sample % 2) +: 16] = 16'(sat(value_i - rhe(term_i, 11), 16));
        expected_residual[sample / 2][32 * (sample % 2) + 16 +: 16] = 16'(sat(value_q - rhe(term_q, 11), 16));
      end
    end

    // Inputs to the DUT, with the faults
    if (fault == "energy") begin
      basis_memory[(window + 17) / 2] ^= 64'h0000_0400_0000_0400;
    end
    if (fault == "residual") begin
      residual_memory[WORDS - 3] ^= 64'h0000_0000_0100_0000;
    end
    file_index = 4'($urandom);
    file_centre = (fault == "centre") ? centre ^ 10'd4 : centre;
    best_valid <= (fault != "best_valid");
    best_index <= (fault == "index") ? file_index ^ 4'd1 : file_index;
    best_lag <= lag;
    best_power <= $urandom;
    best_i <= facc_i;
    best_q <= facc_q;
    energy_floor <= (fault == "floor") ? 32'(energy + 1) : floor_value;
    velocity <= (fault == "velocity") ? speed + 16'd1 : speed;
    report_count = 0;
    update_count = 0;
    done_count = 0;
    @(posedge clk);
    gated_edges = 0;
    start <= 1'b1;
    @(posedge clk);
    start <= 1'b0;
    count = 0;
    while ((done_count == 0) && (count < TIMEOUT)) begin
      @(posedge clk);
      count++;
    end
    repeat (4) @(posedge clk);
    check("done", done_count == 1, $sformatf("%s: %0d done pulses", name, done_count));
    check("clock", gated_edges == done_cycle - start_cycle - 1,
          $sformatf("%s: %0d datapath clock edges in %0d cycles", name, gated_edges,
                    done_cycle - start_cycle));

    check("report", report_count == 1, $sformatf("%s: %0d reports", name, report_count));
    check("report", seen_lag == lag, $sformatf("%s: lag %0d", name, seen_lag));
    check("report", seen_power == best_power, $sformatf("%s: power", name));
    check("report", seen_distance == 26'(int'(lag) * int'(speed)),
          $sformatf("%s: distance %0d, expected %0d", name, seen_distance, int'(lag) * int'(speed)));
    check("report", seen_subtracted == !low, $sformatf("%s: subtracted %0d", name, seen_subtracted));
    check("report", seen_low_energy == low, $sformatf("%s: low energy %0d", name, seen_low_energy));
    check("amplitude", seen_amplitude_i == expected_i,
          $sformatf("%s: A_i %0d, expected %0d (E %0d)", name, $signed(seen_amplitude_i),
                    $signed(expected_i), energy));
    check("amplitude", seen_amplitude_q == expected_q,
          $sformatf("%s: A_q %0d, expected %0d (E %0d)", name, $signed(seen_amplitude_q),
                    $signed(expected_q), energy));
    check("retire", update_count == 1, $sformatf("%s: %0d W1 retires", name, update_count));
    check("retire", seen_index == file_index, $sformatf("%s: retire index %0d", name, seen_index));
    check("retire", seen_retire == {centre, 30'd0},
          $sformatf("%s: retire wrote %010h, expected lag %0d with power and amplitude 0", name,
                    seen_retire, centre));
    check("retire", (report_cycle < update_cycle) && (update_cycle < done_cycle),
          $sformatf("%s: report, retire and done out of order", name));

    if (dump != 0) begin
      $fdisplay(dump, "case %0d %0d %08h %08h %08h %04h %0d %0d %04h %04h %0d", centre, lag, facc_i, facc_q,
                energy_floor, velocity, seen_subtracted, seen_low_energy, seen_amplitude_i,
                seen_amplitude_q, seen_distance);
      for (int word = 0; word < WORDS; word++) begin
        $fdisplay(dump, "result %0d %016h", word, residual_memory[word]);
      end
    end
    count = 0;
    for (int word = 0; word < WORDS; word++) begin
      int expected_writes;
      expected_writes = (!low && (word >= int'(lag) / 2)) ? 1 : 0;
      if (residual_writes[word] != expected_writes) count++;
      dut_word = residual_memory[word];
      check("residual", dut_word == expected_residual[word],
            $sformatf("%s: word %0d is %016h, expected %016h", name, word, dut_word,
                      expected_residual[word]));
    end
    check("memory", count == 0, $sformatf("%s: %0d words written other than once", name, count));
    $display("subtract_tb: %s, L %3d c %3d E %10d A (%6d, %6d) start to report %4d, to done %4d cycles",
             name, lag, centre, energy, $signed(expected_i), $signed(expected_q),
             report_cycle - start_cycle, done_cycle - start_cycle);
  endtask

  task automatic fill_memories(int basis_bits, int residual_bits);
    for (int word = 0; word < WORDS; word++) begin
      logic [63:0] value;
      for (int field_index = 0; field_index < 4; field_index++) begin
        value[16 * field_index +: 16] = 16'($signed(12'($urandom)) >>> (12 - basis_bits));
      end
      basis_memory[word] = value;
      for (int field_index = 0; field_index < 4; field_index++) begin
        value[16 * field_index +: 16] = 16'($signed(16'($urandom)) >>> (16 - residual_bits));
      end
      residual_memory[word] = value;
    end
  endtask

  // A correlation of about the given fraction of the energy, for an amplitude that is not
  // saturated
  function automatic longint window_energy(int window);
    longint energy;
    energy = 0;
    for (int k = 0; k < 480; k++) begin
      int     sample;
      longint value_i;
      longint value_q;
      sample = window + k;
      value_i = longint'($signed(field(basis_memory[sample / 2], sample % 2, 0)));
      value_q = longint'($signed(field(basis_memory[sample / 2], sample % 2, 1)));
      energy += value_i * value_i + value_q * value_q;
    end
    return energy;
  endfunction

  function automatic logic [31:0] scaled_facc(int window, int fraction);
    return 32'(window_energy(window) * longint'(fraction) / 1000);
  endfunction

  initial begin
    string dump_name;

    void'($value$plusargs("fault=%s", fault));
    if ($value$plusargs("dump=%s", dump_name)) dump = $fopen(dump_name, "w");
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);
    check("reset", !done && !report_valid && !update_valid && !basis_enable && !residual_enable
                   && !r2_index_load, "outputs after reset");
    check("reset", !$isunknown({basis_enable, basis_address, residual_enable, residual_write, residual_address,
                                residual_write_data, r2_index_load, r2_index, update_valid, update_index,
                                update_lag, update_power, update_amplitude, report_valid, report_amplitude_i,
                                report_amplitude_q, report_distance, report_subtracted, low_energy, done}),
          "unknown output after reset");

    divider_tests();

    fill_memories(12, 16);
    run_case("even lag", 10'd100, 10'd98, scaled_facc(440, 400), -scaled_facc(440, 250),
             32'd1, 16'd1234);
    run_case("odd lag", 10'd100, 10'd101, -scaled_facc(440, 730), scaled_facc(440, 10),
             32'd1, 16'd4321);
    run_case("lag 0", 10'd0, 10'd0, scaled_facc(540, 120), scaled_facc(540, 990), 32'd1, 16'hffff);
    run_case("lag 1", 10'd0, 10'd1, -scaled_facc(540, 500), -scaled_facc(540, 333), 32'd1, 16'd7);
    run_case("lag 512", 10'd508, 10'd512, scaled_facc(32, 600), -scaled_facc(32, 600), 32'd1,
             16'd65000);
    run_case("odd window", 10'd99, 10'd97, scaled_facc(441, 50), scaled_facc(441, 60), 32'd1,
             16'd3);
    run_case("below floor", 10'd200, 10'd199, scaled_facc(340, 400), scaled_facc(340, 400),
             32'hffff_ffff, 16'd100);

    run_case("floor equal to energy", 10'd200, 10'd200, scaled_facc(340, 400), scaled_facc(340, 400),
             32'(window_energy(340)), 16'd100);
    run_case("floor one above", 10'd200, 10'd200, scaled_facc(340, 400), scaled_facc(340, 400),
             32'(window_energy(340) + 1), 16'd100);

    fill_memories(12, 16);
    run_case("saturated amplitude", 10'd300, 10'd303, 32'h7fff_ffff, 32'h8000_0000, 32'd1, 16'd9);
    fill_memories(12, 16);
    run_case("negative sat", 10'd300, 10'd302, 32'h8000_0000, 32'h7fff_ffff, 32'd1, 16'd9);

    fill_memories(1, 16);
    for (int word = 0; word < WORDS; word++) basis_memory[word] = '0;
    run_case("zero energy", 10'd400, 10'd404, 32'd5000, 32'd5000, 32'd0, 16'd2);

    for (int k = 0; k < RANDOM_CASES; k++) begin
      int centre;
      int lag;
      fill_memories($urandom_range(12, 1), $urandom_range(16, 1));
      centre = 4 * $urandom_range(127);
      lag = centre - 4 + $urandom_range(8);
      if (lag < 0) lag = 0;
      run_case("random", 10'(centre), 10'(lag),
               ($urandom_range(1) != 0) ? scaled_facc(540 - centre, $urandom_range(1100))
                                        : -scaled_facc(540 - centre, $urandom_range(1100)),
               ($urandom_range(1) != 0) ? scaled_facc(540 - centre, $urandom_range(1100))
                                        : -scaled_facc(540 - centre, $urandom_range(1100)),
               32'($urandom_range(1000)), 16'($urandom));
    end

    $display("subtract_tb: divider start to done %0d cycles, %0d when saturated",
             division_cycles[0], division_cycles[1]);
    foreach (group_errors[group]) begin
      $display("subtract_tb: group %s, %0d errors", group, group_errors[group]);
    end
    if (dump != 0) $fclose(dump);
    if (errors != 0) begin
      $display("subtract_tb: FAIL, %0d of %0d checks failed", errors, checks);
      $display("0 passed, 1 failed");
      $fatal(1, "subtract_tb failed");
    end
    $display("subtract_tb: PASS, %0d checks", checks);
    $display("1 passed, 0 failed");
    $finish;
  end

endmodule
