// Runs of the 153.6 MHz grade beside the locked bench
`timescale 1ns/1ps

module pimd_grade_tb;
  import pimd_tb_pkg::*;

  localparam real PCLK_PERIOD_NS = 20.0;
  localparam real PCLK_PHASE_NS = 3.271;

  // One sample of round-trip delay on a feeder of velocity factor 0.88 at 153.6 MHz is
  // 0.88 x c x 6.510 ns / 2 = 0.8587 m, so VELOCITY = 859 reports millimetres.
  localparam logic [15:0] GRADE_VELOCITY = 16'd859;
  localparam logic [15:0] VELOCITY_122_88_MHZ = 16'd1073;

  localparam int MEASUREMENT_CYCLES = 250000;
  localparam int WATCHDOG_CYCLES = 400000;
  localparam int APB_TIMEOUT_CYCLES = 200;
  localparam int EXPECTED_WORDS = 512;
  localparam logic [31:0] FILL = 32'hFFFF_FFFF;

  real core_period_ns = 6.510;
  logic clk_core = 1'b0;
  logic pclk = 1'b0;

  logic        rst_core_n = 1'b1;
  logic        presetn = 1'b1;
  logic [15:0] cap_tx_i = '0;
  logic [15:0] cap_tx_q = '0;
  logic [15:0] cap_rx_i = '0;
  logic [15:0] cap_rx_q = '0;
  logic        cap_valid = 1'b0;
  logic        cap_trigger = 1'b0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq_done;
  logic [3:0]  scan_out;

  pimd dut (
    .clk_core    (clk_core),
    .pclk        (pclk),
    .rst_core_n  (rst_core_n),
    .presetn     (presetn),
    .cap_tx_i    (cap_tx_i),
    .cap_tx_q    (cap_tx_q),
    .cap_rx_i    (cap_rx_i),
    .cap_rx_q    (cap_rx_q),
    .cap_valid   (cap_valid),
    .cap_trigger (cap_trigger),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq_done    (irq_done),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (4'd0),
    .scan_out    (scan_out)
  );

  string test_name = "";
  string fault = "";
  int failures = 0;
  bit run_finished = 1'b0;

  // Case vectors
  logic [63:0] samples [0:SAMPLES-1];
  logic [31:0] settings_words [0:3];
  logic [31:0] expected_words [0:EXPECTED_WORDS-1];
  int expected_pairs = 0;
  logic [31:0] coarse_words [0:COARSE_LAGS-1];

  // Distances that the model gives for each case at GRADE_VELOCITY, in source order
  int model_distances [$];

  // Run bookkeeping
  task automatic finish_run();
    if (run_finished)
      return;
    run_finished = 1'b1;
    $display("run %s ends at %0.1f us", test_name, $realtime / 1000.0);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("test %s: %0d checks failed", test_name, failures);
      $error("BENCH FAIL %s", test_name);
    end
    $finish;
  endtask

  task automatic fail(string message);
    failures++;
    $display("BENCH FAIL %0.3f ns %s: %s", $realtime, test_name, message);
    if (failures >= 30)
      finish_run();
  endtask

  task automatic note(string message);
    $display("%0.3f ns %s: %s", $realtime, test_name, message);
  endtask

  // APB master
  // Signals change 1 ns after a rising pclk edge and the answer is taken at the falling edge.
  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output logic error);
    int waits;
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? write_data : 32'd0;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    waits = 0;
    @(negedge pclk);
    while (apb_pready !== 1'b1 && waits < APB_TIMEOUT_CYCLES) begin
      waits++;
      @(negedge pclk);
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    if (apb_pready !== 1'b1) begin
      fail($sformatf("access to 0x%03x: no apb_pready after %0d pclk cycles", address, waits));
      error = 1'b1;
    end else if ($isunknown(apb_pslverr) || (!write && $isunknown(apb_prdata))) begin
      fail($sformatf("unknown bits in the answer from 0x%03x", address));
    end
    @(posedge pclk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    apb_transfer(1'b1, address, data, unused, error);
    if (error)
      fail($sformatf("write of 0x%08x to 0x%03x gave PSLVERR", data, address));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_transfer(1'b0, address, 32'd0, data, error);
    if (error)
      fail($sformatf("read of 0x%03x gave PSLVERR", address));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected)
      fail($sformatf("%s: 0x%03x read 0x%08x, expected 0x%08x", what, address, data, expected));
  endtask

  // Case files
  // The grade's own cases in tests/cases/grade_153/ hold settings and expected words, and
  // samples where they do not reuse those of a case in tests/cases/.
  function automatic string case_path(string name, string file);
    return {"tests/cases/", name, "/", file};
  endfunction

  function automatic string grade_case_path(string name, string file);
    return {"tests/cases/grade_153/", name, "/", file};
  endfunction

  task automatic load_samples(string path);
    foreach (samples[index])
      samples[index] = {FILL, FILL};
    $readmemh(path, samples);
    if (samples[SAMPLES - 1] === {FILL, FILL})
      fail($sformatf("cannot read %0d samples from %s", SAMPLES, path));
  endtask

  task automatic load_settings(string path);
    foreach (settings_words[index])
      settings_words[index] = FILL;
    $readmemh(path, settings_words);
    if (settings_words[3] === FILL)
      fail($sformatf("cannot read the settings in %s", path));
  endtask

  task automatic load_expected(string path);
    foreach (expected_words[index])
      expected_words[index] = FILL;
    $readmemh(path, expected_words);
    expected_pairs = 0;
    while (expected_pairs < EXPECTED_WORDS / 2 && expected_words[2 * expected_pairs] !== FILL)
      expected_pairs++;
    if (expected_pairs == 0 || expected_pairs >= EXPECTED_WORDS / 2)
      fail($sformatf("cannot read the expected results in %s", path));
  endtask

  task automatic load_coarse_list(string path);
    foreach (coarse_words[index])
      coarse_words[index] = FILL;
    $readmemh(path, coarse_words);
  endtask

  task automatic load_case(string name);
    load_samples(case_path(name, "samples.hex"));
    load_settings(case_path(name, "settings.hex"));
    load_expected(case_path(name, "expected.hex"));
  endtask

  // suffix "" for the first measurement and "_rerun" for the one after RERUN
  task automatic load_grade_case(string name, string suffix);
    load_settings(grade_case_path(name, {"settings", suffix, ".hex"}));
    load_expected(grade_case_path(name, {"expected", suffix, ".hex"}));
    load_coarse_list(grade_case_path(name, {"coarse_list", suffix, ".hex"}));
  endtask

  function automatic bit is_distance_word(logic [11:0] address);
    return address >= ADDRESS_SOURCE && address < 12'h180 && address[3:2] == 2'd2;
  endfunction

  // The expected word 0 of the same source gives its lag
  function automatic int expected_lag(logic [11:0] distance_address);
    for (int pair = 0; pair < expected_pairs; pair++)
      if (expected_words[2 * pair][11:0] == distance_address - 12'h008)
        return expected_words[2 * pair + 1][9:0];
    return -1;
  endfunction

  // Measurement steps
  task automatic apply_resets();
    #1;
    rst_core_n = 1'b0;
    presetn = 1'b0;
    repeat (4) @(posedge pclk);
    #3.7;
    presetn = 1'b1;
    #6.1;
    rst_core_n = 1'b1;
    repeat (6) @(posedge pclk);
    if (irq_done !== 1'b0)
      fail("irq_done is not low after reset");
  endtask

  task automatic check_id();
    logic [31:0] id;
    read_register(ADDRESS_ID, id);
    if (id[31:16] != ID_UPPER[31:16] || id[7:0] < 2 || id[7:0] > 5)
      fail($sformatf("ID reads 0x%08x", id));
  endtask

  task automatic program_settings(input logic [15:0] velocity);
    write_register(ADDRESS_COARSE_THRESHOLD, settings_words[0]);
    write_register(ADDRESS_FINE_THRESHOLD, settings_words[1]);
    write_register(ADDRESS_ENERGY_FLOOR, settings_words[2]);
    write_register(ADDRESS_VELOCITY, 32'(velocity));
    read_expect(ADDRESS_VELOCITY, 32'(velocity), "VELOCITY");
  endtask

  // Sample 0 carries the trigger, which the front end may raise only once STATUS reads ARMED
  task automatic capture_case();
    for (int index = 0; index < SAMPLES; index++) begin
      @(negedge clk_core);
      {cap_tx_i, cap_tx_q, cap_rx_i, cap_rx_q} = samples[index];
      cap_valid = 1'b1;
      cap_trigger = index == 0;
    end
    @(negedge clk_core);
    cap_valid = 1'b0;
    cap_trigger = 1'b0;
  endtask

  task automatic wait_for_done(input string what);
    int cycles;
    logic [31:0] status;
    cycles = 0;
    while (irq_done !== 1'b1 && cycles < MEASUREMENT_CYCLES) begin
      @(posedge clk_core);
      cycles++;
    end
    read_register(ADDRESS_STATUS, status);
    if (irq_done !== 1'b1 || status[2:0] != 3'(STATE_DONE))
      fail($sformatf("%s: no DONE within %0d clk_core cycles, STATUS 0x%08x", what, MEASUREMENT_CYCLES, status));
    else
      note($sformatf("%s: DONE after %0d clk_core cycles", what, cycles));
  endtask

  task automatic start_and_capture(input string what);
    logic [31:0] status;
    write_register(ADDRESS_CTRL, CTRL_START);
    read_register(ADDRESS_STATUS, status);
    if (status[2:0] != 3'(STATE_ARMED))
      fail($sformatf("%s: STATUS 0x%08x after START, expected ARMED", what, status));
    capture_case();
  endtask

  task automatic clear_irq();
    write_register(ADDRESS_IRQ, 32'h1);
    read_expect(ADDRESS_IRQ, 32'h0, "IRQ after clear");
  endtask

  // Every expected read of the case. The distance words must hold lag x velocity, and at
  // GRADE_VELOCITY also the model's distances.
  task automatic check_results(input string what, input logic [15:0] velocity);
    logic [11:0] address;
    logic [31:0] expected;
    logic [31:0] data;
    int lag;
    int source;
    int mismatches;
    mismatches = 0;
    for (int pair = 0; pair < expected_pairs; pair++) begin
      address = expected_words[2 * pair][11:0];
      expected = expected_words[2 * pair + 1];
      read_register(address, data);
      if (is_distance_word(address) && expected != 32'd0) begin
        source = (address - ADDRESS_SOURCE) >> 4;
        lag = expected_lag(address);
        expected = 32'(lag) * 32'(velocity);
        if (velocity == GRADE_VELOCITY && (source >= model_distances.size() || model_distances[source] != expected))
          fail($sformatf("%s: source %0d at lag %0d makes %0d mm, which the model's list does not hold", what,
                         source, lag, expected));
        if (data === expected && velocity == GRADE_VELOCITY)
          note($sformatf("%s: source %0d at lag %0d reads %0d mm (%0.3f m)", what, source, lag, data, data / 1000.0));
        else if (data === expected)
          note($sformatf("%s: source %0d at lag %0d reads %0d at VELOCITY %0d", what, source, lag, data, velocity));
      end
      if (data !== expected) begin
        mismatches++;
        fail($sformatf("%s: 0x%03x read 0x%08x (%0d), expected 0x%08x (%0d)", what, address, data, data, expected,
                       expected));
      end
    end
    if (mismatches == 0)
      note($sformatf("%s: %0d result words match", what, expected_pairs));
  endtask

  // Every expected read of a grade case as it stands, distances included
  task automatic check_words(input string what);
    logic [11:0] address;
    logic [31:0] data;
    int mismatches;
    mismatches = 0;
    for (int pair = 0; pair < expected_pairs; pair++) begin
      address = expected_words[2 * pair][11:0];
      read_register(address, data);
      if (data !== expected_words[2 * pair + 1]) begin
        mismatches++;
        fail($sformatf("%s: 0x%03x read 0x%08x, expected 0x%08x", what, address, data,
                       expected_words[2 * pair + 1]));
      end
    end
    if (mismatches == 0)
      note($sformatf("%s: %0d result words match", what, expected_pairs));
  endtask

  // Hit count of the expected STATUS word
  function automatic int expected_hits();
    for (int pair = 0; pair < expected_pairs; pair++)
      if (expected_words[2 * pair][11:0] == ADDRESS_STATUS)
        return 32'(expected_words[2 * pair + 1][23:16]);
    return 0;
  endfunction

  // The coarse list through MEM_DATA, one word for each hit that STATUS counts
  task automatic check_coarse_list(input string what);
    logic [31:0] data;
    int hits;
    int mismatches;
    hits = expected_hits();
    if (hits == 0 || coarse_words[hits - 1] === FILL || (hits < COARSE_LAGS && coarse_words[hits] !== FILL)) begin
      fail($sformatf("%s: the coarse list file does not hold %0d words", what, hits));
      return;
    end

    mismatches = 0;
    write_register(ADDRESS_MEM_ADDR, 32'(MEMORY_COARSE_LIST) << 16);
    for (int index = 0; index < hits; index++) begin
      read_register(ADDRESS_MEM_DATA, data);
      if (data !== coarse_words[index]) begin
        mismatches++;
        fail($sformatf("%s: list word %0d reads lag %0d power 0x%07x, expected lag %0d power 0x%07x", what,
                       index, data[31:25], data[24:0], coarse_words[index][31:25], coarse_words[index][24:0]));
      end
    end
    read_expect(ADDRESS_MEM_ADDR, (32'(MEMORY_COARSE_LIST) << 16) | 32'(hits), {what, ": MEM_ADDR after the list"});
    if (mismatches == 0)
      note($sformatf("%s: %0d coarse list words match", what, hits));
  endtask

  function automatic logic [15:0] programmed_velocity();
    return fault == "velocity" ? VELOCITY_122_88_MHZ : GRADE_VELOCITY;
  endfunction

  // Runs
  // A strong source at lag 500 and a weak one at 20, at the grade's constant, then again by
  // RERUN at the case's own 0xFFFF, whose 32,767,500 at lag 500 needs 25 of the 26 bits.
  task automatic test_late_source();
    load_case("late_and_early");
    model_distances = '{429500, 17180};
    program_settings(programmed_velocity());
    start_and_capture("late source");
    wait_for_done("late source");
    check_results("late source", GRADE_VELOCITY);
    clear_irq();

    write_register(ADDRESS_VELOCITY, settings_words[3]);
    write_register(ADDRESS_CTRL, CTRL_RERUN);
    wait_for_done("RERUN at 0xFFFF");
    check_results("RERUN at 0xFFFF", settings_words[3][15:0]);
    clear_irq();
  endtask

  // Three sources, with the 122.88 MHz constant written while the measurement runs. The core
  // took VELOCITY at START, so the distances stay at the grade's constant.
  task automatic test_velocity_held();
    load_case("workload");
    model_distances = '{31783, 183826, 351331};
    program_settings(programmed_velocity());
    fork
      start_and_capture("velocity held");
      begin
        wait (cap_valid === 1'b1);
        repeat (100) @(posedge clk_core);
        write_register(ADDRESS_VELOCITY, 32'(VELOCITY_122_88_MHZ));
      end
    join
    wait_for_done("velocity held");
    check_results("velocity held", GRADE_VELOCITY);
    read_expect(ADDRESS_VELOCITY, 32'(VELOCITY_122_88_MHZ), "VELOCITY after the measurement");
    clear_irq();
  endtask

  // The workload capture with ENERGY_FLOOR one above the basis energy of its source at lag
  // 214, then by RERUN one below. Floor and energy have the same top 16 bits, so the low
  // half decides. Above, that source is reported without subtraction and ends the search.
  // Below, it is subtracted, and the next source falls under the floor on its high half.
  task automatic test_floor_low_half();
    load_samples(case_path("workload", "samples.hex"));
    load_grade_case("floor_low_half", "");
    program_settings(settings_words[3][15:0]);
    start_and_capture("floor above");
    wait_for_done("floor above");
    check_words("floor above");
    check_coarse_list("floor above");
    clear_irq();

    load_grade_case("floor_low_half", "_rerun");
    program_settings(settings_words[3][15:0]);
    write_register(ADDRESS_CTRL, CTRL_RERUN);
    wait_for_done("floor below");
    check_words("floor below");
    check_coarse_list("floor below");
    clear_irq();
  endtask

  // The coarse I accumulators of lags 0 to 87 saturate at -2^31 and climb back. Lane 1
  // takes the odd lags, and the first sum after each clamp goes through its adders for the
  // clamped state. With the coarse threshold at 0 every lag is a hit, so all 128 list words
  // show the final sums.
  task automatic test_odd_lag_clamp();
    load_samples(grade_case_path("odd_lag_clamp", "samples.hex"));
    load_grade_case("odd_lag_clamp", "");
    program_settings(settings_words[3][15:0]);
    start_and_capture("odd lag clamp");
    wait_for_done("odd lag clamp");
    check_words("odd lag clamp");
    check_coarse_list("odd lag clamp");
    clear_irq();
  endtask

  // Clocks
  initial begin : core_clock
    real period;
    if ($value$plusargs("period_ns=%f", period))
      core_period_ns = period;
    forever begin
      #(core_period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin : apb_clock
    #(PCLK_PHASE_NS);
    forever begin
      #(PCLK_PERIOD_NS / 2.0);
      pclk = ~pclk;
    end
  end

  initial begin : watchdog
    #1;
    #(WATCHDOG_CYCLES * core_period_ns);
    fail($sformatf("watchdog: run still going after %0d clk_core cycles", WATCHDOG_CYCLES));
    finish_run();
  end

  // +test=NAME selects the run. +fault=velocity programs the 122.88 MHz constant instead of
  // the grade's, to show that the distance checks catch it.
  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if (!$value$plusargs("fault=%s", fault))
      fault = "";
    apply_resets();
    check_id();
    note($sformatf("clk_core period %0.3f ns, VELOCITY %0d", core_period_ns, programmed_velocity()));
    case (test_name)
      "late_source":    test_late_source();
      "velocity_held":  test_velocity_held();
      "floor_low_half": test_floor_low_half();
      "odd_lag_clamp":  test_odd_lag_clamp();
      default:          fail($sformatf("unknown run '%s'", test_name));
    endcase
    repeat (4) @(posedge pclk);
    finish_run();
  end

endmodule
