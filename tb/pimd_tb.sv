// Self-checking top-level testbench of pimd
`timescale 1ns/1ps

module pimd_tb;
  import pimd_tb_pkg::*;

  // Clocks
  localparam real PCLK_PERIOD_NS = 20.0;
  localparam real PCLK_PHASE_NS = 3.271;

  real core_period_ns = 8.138;
  logic clk_core = 1'b0;
  logic pclk = 1'b0;

  // Device under test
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
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [3:0]  scan_in = '0;
  logic [3:0]  scan_out;

  // Reset and test pins
  // The runs set rst_core_n, presetn, test_mode and scan_en, and this process copies them to the
  // pins. Verilator 5.046 does not re-evaluate continuous logic after a write that follows a
  // timing control inside a class method, so in test mode, where a reset reaches its domain
  // through the bypass mux alone, a release written there would arrive only at the next clock edge.
  logic rst_core_pin = 1'b1;
  logic presetn_pin = 1'b1;
  logic test_mode_pin = 1'b0;
  logic scan_en_pin = 1'b0;

  always begin : pin_driver
    wait ({rst_core_pin, presetn_pin, test_mode_pin, scan_en_pin} !== {rst_core_n, presetn, test_mode, scan_en});
    {rst_core_pin, presetn_pin, test_mode_pin, scan_en_pin} = {rst_core_n, presetn, test_mode, scan_en};
  end

  pimd dut (
    .clk_core    (clk_core),
    .pclk        (pclk),
    .rst_core_n  (rst_core_pin),
    .presetn     (presetn_pin),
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
    .test_mode   (test_mode_pin),
    .scan_en     (scan_en_pin),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Run bookkeeping
  string test_name = "";
  int failures = 0;
  int lanes = 0;
  bit monitors_on = 1'b0;
  bit run_finished = 1'b0;

  // APB master
  localparam int APB_TIMEOUT_CYCLES = 200;

  typedef enum int {
    APB_COMPLETED,
    APB_TIMED_OUT,
    APB_DROPPED
  } apb_outcome_t;

  int pclk_edges = 0;
  int apb_end_edge = -1;
  int apb_waits = 0;
  real apb_ready_edge = 0.0;
  real last_pclk_rise = 0.0;
  apb_outcome_t apb_outcome = APB_COMPLETED;

  // The master runs as its own process and the bench hands it one request at a time
  bit          request_pending = 1'b0;
  logic        request_write = 1'b0;
  logic [11:0] request_address = '0;
  logic [31:0] request_data = '0;
  bit          request_immediate = 1'b0;
  logic [31:0] response_data = '0;
  logic        response_error = 1'b0;

  // Interrupt monitor
  bit irq_rise_allowed = 1'b0;
  bit irq_fall_allowed = 1'b0;

  // Capture driver
  logic [63:0] samples [0:SAMPLES-1];
  bit capture_busy = 1'b0;
  bit capture_stop = 1'b0;
  int capture_sent = 0;

  bit capture_request = 1'b0;
  int capture_count = SAMPLES;

  // Bench vectors
  localparam int EXPECTED_WORDS = 512;
  localparam logic [31:0] FILL = 32'hFFFF_FFFF;

  string case_name = "";
  logic [31:0] settings_words [0:3];
  logic [31:0] expected_words [0:EXPECTED_WORDS-1];
  logic [31:0] coarse_words [0:255];
  logic [31:0] memory_words [0:DEPTH-1];
  int expected_pairs = 0;
  logic [31:0] expected_status = '0;

  // Measurements
  localparam int MEASUREMENT_CYCLES = 250000;

  int last_coarse_cycles = 0;

  // Coarse-pass reference for the candidate reads during the pass
  // The bench recomputes the coarse pass from the samples so that it knows every entry that the
  // sorted inserts can put into the file. It checks itself against coarse_list.hex first.
  longint decimated_basis_i [0:DEPTH-1];
  longint decimated_basis_q [0:DEPTH-1];
  longint decimated_receive_i [0:DEPTH-1];
  longint decimated_receive_q [0:DEPTH-1];
  int hit_lags [0:COARSE_LAGS-1];
  longint hit_powers [0:COARSE_LAGS-1];
  logic [39:0] hit_entries [0:COARSE_LAGS-1];
  int hit_total = 0;
  bit reference_overflow = 1'b0;
  logic [39:0] insert_states [0:(COARSE_LAGS + 1) * ENTRIES - 1];

  // States in which MEM_DATA reads were refused
  bit refusal_seen [0:7];

  // Bench steps and runs
  // They are static methods of a class because Verilator inlines every call of a module task,
  // which made the main process too large to compile.
  class Bench;

    static function void finish_run();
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
    endfunction

    static function void fail(string message);
      failures++;
      $display("BENCH FAIL %0.3f ns %s: %s", $realtime, test_name, message);
      if (failures >= 40) begin
        $display("stopping after %0d failures", failures);
        finish_run();
      end
    endfunction

    static function void note(string message);
      $display("%0.3f ns %s: %s", $realtime, test_name, message);
    endfunction

    static function string register_name(logic [11:0] address);
      if (address >= ADDRESS_CANDIDATE && address < 12'h280)
        return $sformatf("CANDIDATE %0d word %0d", (address - ADDRESS_CANDIDATE) >> 3, address[2]);
      if (address >= ADDRESS_SOURCE && address < 12'h180)
        return $sformatf("SOURCE %0d word %0d", (address - ADDRESS_SOURCE) >> 4, address[3:2]);
      case (address)
        ADDRESS_ID:               return "ID";
        ADDRESS_CTRL:             return "CTRL";
        ADDRESS_STATUS:           return "STATUS";
        ADDRESS_IRQ:              return "IRQ";
        ADDRESS_COARSE_CYCLES:    return "COARSE_CYCLES";
        ADDRESS_MEM_DATA:         return "MEM_DATA";
        ADDRESS_COARSE_THRESHOLD: return "COARSE_THRESHOLD";
        ADDRESS_FINE_THRESHOLD:   return "FINE_THRESHOLD";
        ADDRESS_ENERGY_FLOOR:     return "ENERGY_FLOOR";
        ADDRESS_VELOCITY:         return "VELOCITY";
        ADDRESS_MEM_ADDR:         return "MEM_ADDR";
        default:                  return $sformatf("address 0x%03x", address);
      endcase
    endfunction

    static task apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                             output logic [31:0] read_data, output logic error,
                             input bit immediate = 1'b0);
      request_write = write;
      request_address = address;
      request_data = write_data;
      request_immediate = immediate;
      request_pending = 1'b1;
      wait (!request_pending);
      read_data = response_data;
      error = response_error;
    endtask

    static task apb_read(input logic [11:0] address, output logic [31:0] data, output logic error,
                         input bit immediate = 1'b0);
      apb_transfer(1'b0, address, 32'd0, data, error, immediate);
    endtask

    static task apb_write(input logic [11:0] address, input logic [31:0] data, output logic error,
                          input bit immediate = 1'b0);
      logic [31:0] unused;
      apb_transfer(1'b1, address, data, unused, error, immediate);
    endtask

    static task read_register(input logic [11:0] address, output logic [31:0] data, input string what = "");
      logic error;
      apb_read(address, data, error);
      if (apb_outcome == APB_COMPLETED && error)
        fail($sformatf("%s read of %s gave PSLVERR", what, register_name(address)));
    endtask

    static task read_expect(input logic [11:0] address, input logic [31:0] expected, input string what = "",
                            input logic [31:0] mask = 32'hFFFF_FFFF);
      logic [31:0] data;
      logic error;
      apb_read(address, data, error);
      if (apb_outcome != APB_COMPLETED)
        return;
      if (error)
        fail($sformatf("%s read of %s gave PSLVERR", what, register_name(address)));
      else if ((data & mask) !== (expected & mask))
        fail($sformatf("%s %s read 0x%08x, expected 0x%08x (mask 0x%08x)", what, register_name(address),
                       data, expected, mask));
    endtask

    static task write_expect(input logic [11:0] address, input logic [31:0] data, input string what = "");
      logic error;
      apb_write(address, data, error);
      if (apb_outcome == APB_COMPLETED && error)
        fail($sformatf("%s write of 0x%08x to %s gave PSLVERR", what, data, register_name(address)));
    endtask

    static task read_refused(input logic [11:0] address, input string what = "", input bit at_once = 1'b0);
      logic [31:0] data;
      logic error;
      apb_read(address, data, error);
      if (apb_outcome != APB_COMPLETED)
        return;
      if (!error)
        fail($sformatf("%s read of %s completed without PSLVERR (data 0x%08x)", what, register_name(address), data));
      else if (at_once && apb_waits != 0)
        fail($sformatf("%s read of %s took %0d wait states, expected an answer at once", what,
                       register_name(address), apb_waits));
    endtask

    static task write_refused(input logic [11:0] address, input logic [31:0] data, input string what = "",
                              input bit at_once = 1'b0);
      logic error;
      apb_write(address, data, error);
      if (apb_outcome != APB_COMPLETED)
        return;
      if (!error)
        fail($sformatf("%s write of 0x%08x to %s completed without PSLVERR", what, data, register_name(address)));
      else if (at_once && apb_waits != 0)
        fail($sformatf("%s write to %s took %0d wait states, expected an answer at once", what,
                       register_name(address), apb_waits));
    endtask

    static task read_status(output logic [31:0] status);
      read_register(ADDRESS_STATUS, status, "status");
    endtask

    // Resets
    // Both start high and fall 1 ns into the run, so that flops from a random start state see an
    // edge on their asynchronous reset before the first clock edge.
    static task apply_resets();
      irq_fall_allowed = 1'b1;
      irq_rise_allowed = 1'b0;
      #1;
      rst_core_n = 1'b0;
      presetn = 1'b0;
      repeat (4) @(posedge pclk);
      #3.7;
      presetn = 1'b1;
      #6.1;
      rst_core_n = 1'b1;
      repeat (6) @(posedge pclk);
      irq_fall_allowed = 1'b0;
      monitors_on = 1'b1;
      if (irq_done !== 1'b0)
        fail("irq_done is not low after reset");
    endtask

    static function logic [15:0] lfsr_next(logic [15:0] value);
      return {1'b0, value[15:1]} ^ (value[0] ? 16'hB400 : 16'h0000);
    endfunction

    static task drive_capture(logic [63:0] data, logic valid, logic trigger);
      cap_tx_i = data[63:48];
      cap_tx_q = data[47:32];
      cap_rx_i = data[31:16];
      cap_rx_q = data[15:0];
      cap_valid = valid;
      cap_trigger = trigger;
    endtask

    static task begin_capture(int count = SAMPLES);
      capture_stop = 1'b0;
      capture_busy = 1'b1;
      capture_count = count;
      capture_request = 1'b1;
    endtask

    static task end_capture();
      capture_stop = 1'b1;
      wait (!capture_busy);
      capture_stop = 1'b0;
    endtask

    static function string case_path(string name, string file);
      return {"tests/cases/", name, "/", file};
    endfunction

    static function void load_settings(string file);
      string path;
      path = case_path(case_name, file);
      foreach (settings_words[index])
        settings_words[index] = FILL;
      $readmemh(path, settings_words);
      if (settings_words[3] === FILL)
        fail($sformatf("cannot read four words from %s", path));
    endfunction

    static function void load_expected(string file);
      string path;
      bit status_seen;
      path = case_path(case_name, file);
      foreach (expected_words[index])
        expected_words[index] = FILL;
      expected_pairs = 0;
      expected_status = '0;
      $readmemh(path, expected_words);
      status_seen = 1'b0;
      while (expected_pairs < EXPECTED_WORDS / 2 && expected_words[2 * expected_pairs] !== FILL) begin
        if (expected_words[2 * expected_pairs] == 32'(ADDRESS_STATUS)) begin
          expected_status = expected_words[2 * expected_pairs + 1];
          status_seen = 1'b1;
        end
        expected_pairs++;
      end
      if (expected_pairs >= EXPECTED_WORDS / 2 || expected_words[2 * expected_pairs + 1] !== 32'd0)
        fail($sformatf("%s has no end marker", path));
      if (!status_seen)
        fail($sformatf("%s holds no STATUS read", path));
      else if (expected_status[2:0] != 3'(STATE_DONE))
        fail($sformatf("%s expects STATUS 0x%08x, which is not DONE", path, expected_status));
    endfunction

    static function void load_case(string name);
      string path;
      case_name = name;
      path = case_path(name, "samples.hex");
      foreach (samples[index])
        samples[index] = {FILL, FILL};
      $readmemh(path, samples);
      if (samples[SAMPLES - 1] === {FILL, FILL})
        fail($sformatf("cannot read %0d samples from %s", SAMPLES, path));
      load_settings("settings.hex");
      load_expected("expected.hex");
      load_coarse_list("coarse_list.hex");
    endfunction

    // The file is empty when there is no hit, so it is read only when the expected STATUS counts some
    static function void load_coarse_list(string file);
      foreach (coarse_words[index])
        coarse_words[index] = FILL;
      if (expected_status[23:16] != 8'd0)
        $readmemh(case_path(case_name, file), coarse_words);
    endfunction

    // Measurement steps
    static task program_settings();
      write_expect(ADDRESS_COARSE_THRESHOLD, settings_words[0], "settings");
      write_expect(ADDRESS_FINE_THRESHOLD, settings_words[1], "settings");
      write_expect(ADDRESS_ENERGY_FLOOR, settings_words[2], "settings");
      write_expect(ADDRESS_VELOCITY, settings_words[3], "settings");
      read_expect(ADDRESS_COARSE_THRESHOLD, settings_words[0], "settings");
      read_expect(ADDRESS_FINE_THRESHOLD, settings_words[1], "settings");
      read_expect(ADDRESS_ENERGY_FLOOR, settings_words[2], "settings");
      read_expect(ADDRESS_VELOCITY, settings_words[3] & 32'h0000_FFFF, "settings");
    endtask

    // CTRL write with the interrupt monitor told what may happen
    static task command(input logic [31:0] value, input bit refused, input string what);
      logic error;
      irq_fall_allowed = !refused;
      apb_write(ADDRESS_CTRL, value, error);
      if (apb_outcome == APB_COMPLETED) begin
        if (refused && !error)
          fail($sformatf("%s: CTRL write 0x%0x was accepted, expected PSLVERR", what, value));
        if (!refused && error)
          fail($sformatf("%s: CTRL write 0x%0x gave PSLVERR", what, value));
        if (!refused && !error) begin
          irq_rise_allowed = value != CTRL_ABORT;
          if (irq_done !== 1'b0)
            fail($sformatf("%s: irq_done still high after CTRL write 0x%0x", what, value));
        end
      end
      irq_fall_allowed = 1'b0;
    endtask

    static task expect_state(input int state, input string what, input bit busy_check = 1'b1);
      logic [31:0] status;
      read_status(status);
      if (status[2:0] != 3'(state))
        fail($sformatf("%s: STATUS 0x%08x shows state %s, expected %s", what, status,
                       state_name(status[2:0]), state_name(state)));
      else if (busy_check && status[3] != !(state == STATE_IDLE || state == STATE_DONE))
        fail($sformatf("%s: STATUS 0x%08x has a wrong busy bit", what, status));
    endtask

    static task start_measurement(input string what);
      logic [31:0] status;
      command(CTRL_START, 1'b0, what);
      read_status(status);
      if ((status & 32'hFFFF_FFEF) != 32'h0000_0009)
        fail($sformatf("%s: STATUS 0x%08x after START, expected ARMED and busy with nothing counted", what, status));
    endtask

    static task wait_for_irq(input int limit_cycles, input string what);
      int cycles;
      logic [31:0] status;
      cycles = 0;
      while (irq_done !== 1'b1 && cycles < limit_cycles) begin
        @(posedge clk_core);
        cycles++;
      end
      if (irq_done !== 1'b1) begin
        read_status(status);
        fail($sformatf("%s: no irq_done within %0d clk_core cycles, STATUS 0x%08x (state %s)", what,
                       limit_cycles, status, state_name(status[2:0])));
      end
      irq_rise_allowed = 1'b0;
    endtask

    // Polls STATUS until it shows the state
    static task wait_for_state(input int state, input int limit_cycles, input string what,
                               output logic [31:0] status);
      real deadline;
      bit waiting;
      deadline = $realtime + limit_cycles * core_period_ns;
      waiting = 1'b1;
      while (waiting) begin
        read_status(status);
        if (status[2:0] == 3'(state) || run_finished) begin
          waiting = 1'b0;
        end else if ($realtime > deadline) begin
          fail($sformatf("%s: state %s not reached within %0d clk_core cycles, STATUS 0x%08x", what,
                         state_name(state), limit_cycles, status));
          waiting = 1'b0;
        end
      end
    endtask

    static task wait_cycles(int cycles);
      repeat (cycles) @(posedge clk_core);
    endtask

    static task clear_irq(input string what);
      irq_fall_allowed = 1'b1;
      write_expect(ADDRESS_IRQ, 32'h1, what);
      irq_fall_allowed = 1'b0;
      if (irq_done !== 1'b0)
        fail($sformatf("%s: irq_done still high after IRQ write 1", what));
      read_expect(ADDRESS_IRQ, 32'h0, what);
    endtask

    // Reads every pair of the expected file. Unless exact, an entry whose expected power is 0 is
    // compared on its power field only, because an empty entry keeps the lag and amplitude of the
    // measurement before and the bench cannot know them after an abort.
    static task check_expected_reads(input string what, input bit exact = 1'b1);
      logic [11:0] address;
      logic [31:0] expected;
      logic [31:0] data;
      logic error;
      bit skip_word1;
      bit compare;
      int mismatches;

      skip_word1 = 1'b0;
      mismatches = 0;
      for (int pair = 0; pair < expected_pairs && !run_finished; pair++) begin
        address = expected_words[2 * pair][11:0];
        expected = expected_words[2 * pair + 1];
        compare = 1'b1;
        apb_read(address, data, error);
        if (apb_outcome != APB_COMPLETED || error) begin
          if (apb_outcome == APB_COMPLETED)
            fail($sformatf("%s: read of %s gave PSLVERR", what, register_name(address)));
          mismatches++;
          compare = 1'b0;
        end else if (!exact && address >= ADDRESS_CANDIDATE && address < 12'h280) begin
          if (!address[2]) begin
            skip_word1 = expected[29:16] == 14'd0;
            if (skip_word1) begin
              expected = expected & 32'h3FFF_0000;
              data = data & 32'h3FFF_0000;
            end
          end else if (skip_word1) begin
            compare = 1'b0;
          end
        end
        if (compare && data !== expected) begin
          mismatches++;
          fail($sformatf("%s: %s read 0x%08x, expected 0x%08x", what, register_name(address), data, expected));
        end
      end
      if (mismatches == 0)
        note($sformatf("%s: %0d result words match", what, expected_pairs));
    endtask

    // Reads words through MEM_DATA from index first on and compares them with memory_words
    static task check_memory_words(input int select, input int first, input int count, input string what);
      logic [31:0] data;
      logic error;
      int mismatches;
      int index;
      bit stopped;

      write_expect(ADDRESS_MEM_ADDR, (32'(select) << 16) | 32'(first), what);
      mismatches = 0;
      stopped = 1'b0;
      for (int step = 0; step < count && !stopped; step++) begin
        index = (first + step) % DEPTH;
        apb_read(ADDRESS_MEM_DATA, data, error);
        if (apb_outcome != APB_COMPLETED || error) begin
          if (apb_outcome == APB_COMPLETED)
            fail($sformatf("%s: MEM_DATA read of %s index %0d gave PSLVERR", what, memory_name(select), index));
          stopped = 1'b1;
        end else if (data !== memory_words[index]) begin
          mismatches++;
          if (mismatches <= 4)
            fail($sformatf("%s: %s index %0d read 0x%08x, expected 0x%08x", what, memory_name(select), index,
                           data, memory_words[index]));
        end
        if (step == 0 && !stopped)
          read_expect(ADDRESS_MEM_ADDR, (32'(select) << 16) | 32'((index + 1) % DEPTH),
                      {what, " MEM_ADDR after one read"});
      end
      if (mismatches > 4)
        fail($sformatf("%s: %0d words of %s differ in all", what, mismatches, memory_name(select)));
      if (!stopped)
        read_expect(ADDRESS_MEM_ADDR, (32'(select) << 16) | 32'((first + count) % DEPTH),
                    {what, " MEM_ADDR after the reads"});
    endtask

    static task check_coarse_list(input string what);
      int hits;
      hits = expected_status[23:16];
      for (int index = 0; index < hits; index++)
        memory_words[index] = coarse_words[index];
      if (hits > 0 && coarse_words[hits - 1] === FILL)
        fail($sformatf("%s: cannot read %0d coarse list words", what, hits));
      check_memory_words(MEMORY_COARSE_LIST, 0, hits, {what, " coarse list"});
    endtask

    static function void load_memory(int select);
      string path;
      path = case_path(case_name, {memory_name(select), ".hex"});
      foreach (memory_words[index])
        memory_words[index] = FILL;
      $readmemh(path, memory_words);
      if (memory_words[DEPTH - 1] === FILL)
        fail($sformatf("cannot read %0d words from %s", DEPTH, path));
    endfunction

    // Every word of the five sample memories against the case's files
    static task check_memories(input string what);
      for (int select = MEMORY_FULL_BASIS; select <= MEMORY_DECIMATED_RECEIVE; select++) begin
        load_memory(select);
        check_memory_words(select, 0, DEPTH, {what, " ", memory_name(select)});
      end
    endtask

    static task check_coarse_cycles(input string what, output int cycles);
      logic [31:0] data;
      int minimum;
      read_register(ADDRESS_COARSE_CYCLES, data, what);
      cycles = data;
      minimum = ((COARSE_LAGS + lanes - 1) / lanes) * COARSE_LENGTH;
      if (lanes != 0 && cycles < minimum)
        fail($sformatf("%s: COARSE_CYCLES %0d is below the %0d cycles the lanes need", what, cycles, minimum));
    endtask

    static task check_done(input string what, input bit exact = 1'b1);
      if (irq_done !== 1'b1)
        fail($sformatf("%s: irq_done low at DONE", what));
      read_expect(ADDRESS_IRQ, 32'h1, what);
      check_expected_reads(what, exact);
      check_coarse_list(what);
    endtask

    // Complete measurement of the loaded case, from START to the checked results
    static task run_measurement(input string what, input bit exact = 1'b1);
      program_settings();
      start_measurement(what);
      begin_capture();
      wait_for_irq(MEASUREMENT_CYCLES, what);
      wait (!capture_busy);
      check_done(what, exact);
      check_coarse_cycles(what, last_coarse_cycles);
    endtask

    static task measure_case(input string name);
      load_case(name);
      run_measurement({"case ", name});
      clear_irq({"case ", name});
    endtask

    static task read_lanes();
      logic [31:0] id;
      read_register(ADDRESS_ID, id, "ID");
      lanes = id[7:0];
      if (id[31:8] != ID_UPPER[31:8] || lanes < 2 || lanes > 5)
        fail($sformatf("ID reads 0x%08x", id));
    endtask

    static task build_coarse_reference(input logic [31:0] threshold);
      longint sum [0:3];
      longint tx_i;
      longint tx_q;
      longint magnitude;
      longint acc_i;
      longint acc_q;
      longint receive_i;
      longint receive_q;
      longint power;
      logic [63:0] sample;
      logic [39:0] entry;
      int position;

      // Capture front, decimated half
      for (int decimated = 0; decimated < DEPTH; decimated++) begin
        foreach (sum[part])
          sum[part] = 0;
        for (int phase = 0; phase < 4; phase++) begin
          sample = samples[4 * decimated + phase];
          tx_i = longint'($signed(sample[63:52]));
          tx_q = longint'($signed(sample[47:36]));
          magnitude = tx_i * tx_i + tx_q * tx_q;
          sum[0] += saturate(round_half_even(tx_i * magnitude, 22), 12);
          sum[1] += saturate(round_half_even(tx_q * magnitude, 22), 12);
          sum[2] += longint'($signed(sample[31:16]));
          sum[3] += longint'($signed(sample[15:0]));
        end
        decimated_basis_i[decimated] = saturate(round_half_even(sum[0], 2), 12);
        decimated_basis_q[decimated] = saturate(round_half_even(sum[1], 2), 12);
        decimated_receive_i[decimated] = saturate(round_half_even(sum[2], 2), 16);
        decimated_receive_q[decimated] = saturate(round_half_even(sum[3], 2), 16);
      end

      // Coarse correlation and hits
      hit_total = 0;
      reference_overflow = 1'b0;
      for (int lag = 0; lag < COARSE_LAGS; lag++) begin
        acc_i = 0;
        acc_q = 0;
        for (int n = 0; n < COARSE_LENGTH; n++) begin
          receive_i = receive12(decimated_receive_i[n + lag]);
          receive_q = receive12(decimated_receive_q[n + lag]);
          sum[0] = acc_i + receive_i * decimated_basis_i[n] + receive_q * decimated_basis_q[n];
          sum[1] = acc_q + receive_q * decimated_basis_i[n] - receive_i * decimated_basis_q[n];
          acc_i = saturate(sum[0], 32);
          acc_q = saturate(sum[1], 32);
          if (acc_i != sum[0] || acc_q != sum[1])
            reference_overflow = 1'b1;
        end
        power = power16(acc_i, acc_q);
        if (power > longint'(threshold)) begin
          hit_lags[hit_total] = lag;
          hit_powers[hit_total] = power;
          hit_entries[hit_total] = {10'(4 * lag), fp14(power), amplitude8(acc_q), amplitude8(acc_i)};
          hit_total++;
        end
      end

      // File contents after each insert
      for (int slot = 0; slot < ENTRIES; slot++)
        insert_states[slot] = 40'd0;
      for (int hit = 0; hit < hit_total; hit++) begin
        entry = hit_entries[hit];
        position = 0;
        for (int slot = 0; slot < ENTRIES; slot++)
          if (insert_states[hit * ENTRIES + slot][29:16] >= entry[29:16])
            position++;
        for (int slot = 0; slot < ENTRIES; slot++) begin
          if (slot < position)
            insert_states[(hit + 1) * ENTRIES + slot] = insert_states[hit * ENTRIES + slot];
          else if (slot == position)
            insert_states[(hit + 1) * ENTRIES + slot] = entry;
          else
            insert_states[(hit + 1) * ENTRIES + slot] = insert_states[hit * ENTRIES + slot - 1];
        end
      end
    endtask

    static function void compare_coarse_reference();
      if (hit_total != int'(expected_status[23:16]))
        fail($sformatf("bench coarse reference finds %0d hits, the expected STATUS %0d", hit_total,
                       expected_status[23:16]));
      for (int hit = 0; hit < hit_total; hit++)
        if (coarse_word(hit_lags[hit], hit_powers[hit]) !== coarse_words[hit]) begin
          fail($sformatf("bench coarse reference hit %0d is 0x%08x, coarse_list.hex 0x%08x", hit,
                         coarse_word(hit_lags[hit], hit_powers[hit]), coarse_words[hit]));
          break;
        end
    endfunction

    // First insert state at or after from whose entry matches the two words, or -1
    static function int match_insert_state(int slot, logic [31:0] word0, logic [31:0] word1, bit with_amplitude,
                                           int from);
      logic [39:0] entry;
      for (int state = from; state <= hit_total; state++) begin
        entry = insert_states[state * ENTRIES + slot];
        if (word0 === entry_word0(entry) && (!with_amplitude || word1 === entry_word1(entry)))
          return state;
      end
      return -1;
    endfunction

    // Runs
    static task test_workload();
      load_case("workload");
      run_measurement("workload");
      check_memories("workload");
      $display("FIGURE coarse_cycles %0d", last_coarse_cycles);
      $display("FIGURE lanes %0d", lanes);
      clear_irq("workload");
    endtask

    static task test_core_reset();
      logic [31:0] data;
      logic [31:0] status;
      logic error;
      logic in_flight_error;
      logic [31:0] in_flight_data;
      logic [31:0] memory_address;
      real reset_time;
      int refused;

      load_case("workload");
      program_settings();
      memory_address = (32'(MEMORY_RESIDUAL) << 16) | 32'd37;
      write_expect(ADDRESS_MEM_ADDR, memory_address, "core reset");
      start_measurement("core reset");
      begin_capture();
      wait_for_state(STATE_COARSE, 40000, "core reset", status);
      wait_cycles(3000);

      // Reset with a STATUS read in flight
      @(posedge pclk);
      #5;
      irq_fall_allowed = 1'b1;
      fork
        apb_read(ADDRESS_STATUS, in_flight_data, in_flight_error);
        begin
          @(posedge pclk);
          @(posedge pclk);
          #7;
          rst_core_n = 1'b0;
        end
      join
      irq_rise_allowed = 1'b0;
      if (apb_outcome == APB_COMPLETED && !in_flight_error && in_flight_data[2:0] != 3'(STATE_COARSE))
        fail($sformatf("STATUS read in flight at the core reset returned 0x%08x without PSLVERR", in_flight_data));
      if (in_flight_error)
        note("STATUS read in flight at the core reset ended with PSLVERR");
      else
        note("STATUS read in flight at the core reset completed before the reset");
      wait (!capture_busy);
      #1;
      if (irq_done !== 1'b0)
        fail("irq_done not low during the core reset");

      // Core side refused at once, local side working
      write_refused(ADDRESS_CTRL, CTRL_START, "in core reset", 1'b1);
      write_refused(ADDRESS_CTRL, CTRL_RERUN, "in core reset", 1'b1);
      write_refused(ADDRESS_CTRL, CTRL_ABORT, "in core reset", 1'b1);
      write_refused(ADDRESS_IRQ, 32'h1, "in core reset", 1'b1);
      read_refused(ADDRESS_STATUS, "in core reset", 1'b1);
      read_refused(ADDRESS_IRQ, "in core reset", 1'b1);
      read_refused(ADDRESS_CTRL, "in core reset", 1'b1);
      read_refused(ADDRESS_COARSE_CYCLES, "in core reset", 1'b1);
      read_refused(ADDRESS_MEM_DATA, "in core reset", 1'b1);
      read_refused(ADDRESS_SOURCE + 12'h004, "in core reset", 1'b1);
      read_refused(ADDRESS_CANDIDATE, "in core reset", 1'b1);
      read_refused(ADDRESS_CANDIDATE + 12'h04C, "in core reset", 1'b1);
      read_expect(ADDRESS_MEM_ADDR, memory_address, "in core reset");
      read_expect(ADDRESS_COARSE_THRESHOLD, settings_words[0], "in core reset");
      read_expect(ADDRESS_FINE_THRESHOLD, settings_words[1], "in core reset");
      read_expect(ADDRESS_ENERGY_FLOOR, settings_words[2], "in core reset");
      read_expect(ADDRESS_VELOCITY, settings_words[3] & 32'hFFFF, "in core reset");
      write_expect(ADDRESS_VELOCITY, 32'h0000_2C5A, "in core reset");
      read_expect(ADDRESS_VELOCITY, 32'h0000_2C5A, "in core reset");
      write_expect(ADDRESS_FINE_THRESHOLD, 32'h8000_0001, "in core reset");
      read_expect(ADDRESS_FINE_THRESHOLD, 32'h8000_0001, "in core reset");
      read_lanes();
      repeat (20) @(posedge pclk);

      // Release between two accesses: the first falls in the first pclk cycle after the release,
      // the second is the next one a back-to-back master can make.
      read_refused(ADDRESS_STATUS, "last cycle of the core reset", 1'b1);
      #3;
      rst_core_n = 1'b1;
      apb_read(ADDRESS_MEM_DATA, data, error);
      if (apb_outcome == APB_COMPLETED && (!error || apb_waits != 0))
        fail($sformatf("MEM_DATA read in the first pclk cycle after the core reset: PSLVERR %0d after %0d wait states",
                       error, apb_waits));
      apb_read(ADDRESS_STATUS, data, error);
      if (apb_outcome == APB_COMPLETED && error)
        fail("STATUS read right after the two refused pclk cycles gave PSLVERR");
      else if (apb_outcome == APB_COMPLETED && data !== 32'd0)
        fail($sformatf("STATUS 0x%08x after the core reset, expected 0", data));
      irq_fall_allowed = 1'b0;
      read_expect(ADDRESS_MEM_ADDR, memory_address, "after core reset");
      read_expect(ADDRESS_VELOCITY, 32'h0000_2C5A, "after core reset");
      read_expect(ADDRESS_IRQ, 32'h0, "after core reset");
      command(CTRL_RERUN, 1'b1, "RERUN with no capture since the core reset");

      // Second reset: START with its setup in the second pclk cycle after the release.
      // Either outcome is allowed there, but only a whole one.
      rst_core_n = 1'b0;
      repeat (5) @(posedge pclk);
      #4;
      rst_core_n = 1'b1;
      @(posedge pclk);
      #1;
      apb_write(ADDRESS_CTRL, CTRL_START, error, 1'b1);
      read_status(status);
      if (error && status[2:0] != 3'(STATE_IDLE))
        fail($sformatf("refused START after the core reset left STATUS 0x%08x", status));
      if (!error && status[2:0] != 3'(STATE_ARMED))
        fail($sformatf("accepted START after the core reset left STATUS 0x%08x", status));
      if (error)
        note("START with its setup in the second pclk cycle after the core reset was refused");
      else
        note("START with its setup in the second pclk cycle after the core reset was accepted");
      if (!error)
        command(CTRL_ABORT, 1'b0, "abort after core reset");

      // Core reset across a STATUS read, a little later each time. An answer without PSLVERR is
      // allowed only when rst_core_n was still high at the pclk edge that raised apb_pready.
      refused = 0;
      irq_fall_allowed = 1'b1;
      for (int step = 0; step < 48; step++) begin
        @(posedge pclk);
        #5;
        fork
          apb_read(ADDRESS_STATUS, data, error);
          begin
            @(posedge pclk);
            #(3.0 + 5.0 * step);
            reset_time = $realtime;
            rst_core_n = 1'b0;
          end
        join
        if (apb_outcome == APB_COMPLETED && !error && reset_time < apb_ready_edge)
          fail($sformatf("STATUS read answered without PSLVERR at %0.3f ns although rst_core_n fell at %0.3f ns",
                         apb_ready_edge, reset_time));
        if (error)
          refused++;
        @(posedge pclk);
        #4;
        rst_core_n = 1'b1;
        repeat (4) @(posedge pclk);
      end
      irq_fall_allowed = 1'b0;
      note($sformatf("core reset across a STATUS read: %0d of 48 refused", refused));
      expect_state(STATE_IDLE, "after the core reset sweep");

      // Complete measurement afterwards
      run_measurement("after core reset");
      clear_irq("after core reset");
    endtask

    static task test_pclk_reset();
      logic [31:0] data;
      logic [31:0] status;
      logic error;
      bit completed;
      int started;
      int dropped;
      int aborted;
      real setup_edge;
      real reset_time;

      load_case("workload");
      program_settings();
      write_expect(ADDRESS_MEM_ADDR, (32'(MEMORY_FULL_BASIS) << 16) | 32'd900, "pclk reset");
      start_measurement("pclk reset");
      begin_capture();
      wait_for_state(STATE_COARSE, 40000, "pclk reset", status);
      wait_cycles(2500);

      // presetn with a core read in flight, which the master drops as well
      @(posedge pclk);
      #5;
      fork
        apb_read(ADDRESS_COARSE_CYCLES, data, error);
        begin
          @(posedge pclk);
          @(posedge pclk);
          #7;
          presetn = 1'b0;
        end
      join
      if (apb_outcome != APB_DROPPED)
        note("COARSE_CYCLES read completed before presetn");
      repeat (12) @(posedge pclk);

      // Access in the first pclk cycle after the release
      #4;
      presetn = 1'b1;
      apb_read(ADDRESS_STATUS, status, error, 1'b1);
      if (apb_outcome == APB_COMPLETED) begin
        if (error)
          fail("STATUS read in the first pclk cycle after presetn gave PSLVERR");
        else if (!(status[2:0] inside {3'(STATE_COARSE), 3'(STATE_FINE), 3'(STATE_SUBTRACT)}) || !status[3])
          fail($sformatf("STATUS 0x%08x in the first pclk cycle after presetn, expected the running measurement",
                         status));
      end
      read_lanes();

      // Register file back to reset values
      read_expect(ADDRESS_COARSE_THRESHOLD, 32'd0, "after presetn");
      read_expect(ADDRESS_FINE_THRESHOLD, 32'd0, "after presetn");
      read_expect(ADDRESS_ENERGY_FLOOR, 32'd1, "after presetn");
      read_expect(ADDRESS_VELOCITY, 32'd0, "after presetn");
      read_expect(ADDRESS_MEM_ADDR, 32'd0, "after presetn");

      // New settings must not reach the running measurement
      write_expect(ADDRESS_COARSE_THRESHOLD, 32'hFFFF_FFFF, "after presetn");
      write_expect(ADDRESS_FINE_THRESHOLD, 32'h0000_0001, "after presetn");
      write_expect(ADDRESS_ENERGY_FLOOR, 32'h7FFF_FFFF, "after presetn");
      write_expect(ADDRESS_VELOCITY, 32'h0000_3A3A, "after presetn");
      wait_for_irq(MEASUREMENT_CYCLES, "after presetn");
      check_done("after presetn");
      clear_irq("after presetn");

      // presetn across the handshake of a START, a little later each time. The core either drops
      // the START or runs with the settings held before the reset, here a coarse threshold that no
      // lag can pass. The sweep ends once a START completes before presetn falls.
      started = 0;
      dropped = 0;
      completed = 1'b0;
      for (int offset = 0; offset < 20 && started < 2 && !completed; offset++) begin
        write_expect(ADDRESS_COARSE_THRESHOLD, 32'hFFFF_FFFF, "START across presetn");
        @(posedge pclk);
        #5;
        irq_fall_allowed = 1'b1;
        irq_rise_allowed = 1'b1;
        fork
          apb_write(ADDRESS_CTRL, CTRL_START, error);
          begin
            @(posedge pclk);
            @(posedge pclk);
            #(2.0 + 9.0 * offset);
            presetn = 1'b0;
          end
        join
        completed = apb_outcome == APB_COMPLETED;
        repeat (3) @(posedge pclk);
        #4;
        presetn = 1'b1;
        read_status(status);
        if (status[2:0] == 3'(STATE_ARMED)) begin
          started++;
          begin_capture();
          wait_for_irq(MEASUREMENT_CYCLES, "START across presetn");
          wait (!capture_busy);
          read_status(status);
          if (status[2:0] != 3'(STATE_DONE) || status[23:16] != 8'd0)
            fail($sformatf("START with presetn %0d ns into it ran with other settings, STATUS 0x%08x",
                           2 + 9 * offset, status));
          clear_irq("START across presetn");
        end else if (status[2:0] == 3'(STATE_DONE)) begin
          dropped++;
          if (completed)
            fail("START completed before presetn but did not run");
        end else begin
          fail($sformatf("START with presetn %0d ns into it left STATUS 0x%08x", 2 + 9 * offset, status));
        end
        irq_rise_allowed = 1'b0;
        irq_fall_allowed = 1'b0;
      end
      note($sformatf("STARTs across presetn: %0d dropped, %0d ran", dropped, started));

      // presetn across the handshake of an ABORT, a little later each time. The request cannot
      // reach the core and pass its two-cycle guard within four clk_core periods of the pclk edge
      // that samples the setup phase, so presetn before that must leave the command dropped.
      aborted = 0;
      for (int step = 0; step < 40; step++) begin
        read_status(status);
        if (status[2:0] != 3'(STATE_ARMED))
          start_measurement("ABORT across presetn");
        @(posedge pclk);
        #5;
        fork
          apb_write(ADDRESS_CTRL, CTRL_ABORT, error);
          begin
            @(posedge pclk);
            @(posedge pclk);
            setup_edge = $realtime;
            #(1.0 + 2.5 * step);
            reset_time = $realtime;
            presetn = 1'b0;
          end
        join
        repeat (3) @(posedge pclk);
        #4;
        presetn = 1'b1;
        read_status(status);
        if (status[2:0] == 3'(STATE_IDLE)) begin
          aborted++;
          if (reset_time < setup_edge + 4.0 * core_period_ns)
            fail($sformatf("ABORT acted although presetn fell %0.3f ns after the edge that sampled its setup",
                           reset_time - setup_edge));
        end else if (status[2:0] != 3'(STATE_ARMED)) begin
          fail($sformatf("ABORT across presetn left STATUS 0x%08x", status));
        end
      end
      note($sformatf("ABORTs across presetn: %0d of 40 acted", aborted));
      if (aborted == 0)
        fail("no ABORT across presetn acted, so the sweep missed the handshake");
      command(CTRL_ABORT, 1'b0, "after the ABORT sweep");
    endtask

    static task test_abort();
      logic [31:0] status;

      load_case("workload");
      program_settings();
      command(CTRL_ABORT, 1'b0, "ABORT in IDLE");
      expect_state(STATE_IDLE, "ABORT in IDLE");

      // Busy states refuse START and RERUN
      start_measurement("abort");
      command(CTRL_START, 1'b1, "START in ARMED");
      command(CTRL_RERUN, 1'b1, "RERUN in ARMED");
      write_expect(ADDRESS_CTRL, 32'h0, "CTRL write of 0 in ARMED");
      expect_state(STATE_ARMED, "after refused commands");

      // Abort during capture
      begin_capture();
      wait (capture_sent >= 1500);
      expect_state(STATE_CAPTURE, "capture");
      command(CTRL_START, 1'b1, "START in CAPTURE");
      command(CTRL_RERUN, 1'b1, "RERUN in CAPTURE");
      command(CTRL_ABORT, 1'b0, "ABORT in CAPTURE");
      irq_rise_allowed = 1'b0;
      read_status(status);
      if (status[4:0] != 5'(STATE_IDLE))
        fail($sformatf("STATUS 0x%08x after ABORT in CAPTURE, expected IDLE with no valid capture", status));
      end_capture();
      command(CTRL_RERUN, 1'b1, "RERUN after an aborted capture");
      wait_cycles(2000);
      expect_state(STATE_IDLE, "after ABORT in CAPTURE");

      // Abort in the middle of the fine pass
      start_measurement("abort");
      begin_capture();
      wait_for_state(STATE_COARSE, 40000, "abort", status);
      command(CTRL_START, 1'b1, "START in COARSE");
      command(CTRL_RERUN, 1'b1, "RERUN in COARSE");
      wait_for_state(STATE_FINE, 200000, "abort", status);
      wait_cycles(3000);
      read_status(status);
      if (!(status[2:0] inside {3'(STATE_FINE), 3'(STATE_SUBTRACT)}))
        fail($sformatf("STATUS 0x%08x 3000 cycles into the fine pass, the case ends too early for this run", status));
      command(CTRL_START, 1'b1, "START in the fine pass");
      command(CTRL_RERUN, 1'b1, "RERUN in the fine pass");
      command(CTRL_ABORT, 1'b0, "ABORT in the fine pass");
      irq_rise_allowed = 1'b0;
      read_status(status);
      if (status[4:0] != 5'h10)
        fail($sformatf("STATUS 0x%08x after ABORT in the fine pass, expected IDLE with a valid capture", status));
      read_expect(ADDRESS_IRQ, 32'h0, "after ABORT in the fine pass");
      wait_cycles(20000);
      expect_state(STATE_IDLE, "20000 cycles after ABORT in the fine pass");

      // New measurement, then ABORT in DONE
      run_measurement("after ABORT", 1'b0);
      command(CTRL_ABORT, 1'b0, "ABORT in DONE");
      read_status(status);
      if (status[4:0] != 5'h10)
        fail($sformatf("STATUS 0x%08x after ABORT in DONE, expected IDLE with a valid capture", status));
      read_expect(ADDRESS_IRQ, 32'h0, "after ABORT in DONE");
    endtask

    static task test_sorting();
      measure_case("equal_powers");
      apply_resets();
      measure_case("all_hits");
    endtask

    static task test_fine_order();
      measure_case("order_differs");
      apply_resets();
      measure_case("weak_beside_strong");
      apply_resets();
      measure_case("late_and_early");
      apply_resets();
      measure_case("window_drift");
    endtask

    static task test_energy_floor();
      measure_case("tiny_basis");
      apply_resets();
      measure_case("split_peak");
      apply_resets();

      // Saturated amplitude above the floor, and a residual that clamps at the 16-bit limits
      load_case("saturating_subtract");
      run_measurement("case saturating_subtract");
      load_memory(MEMORY_RESIDUAL);
      check_memory_words(MEMORY_RESIDUAL, 0, DEPTH, "case saturating_subtract residual");
      clear_irq("case saturating_subtract");
    endtask

    // Words of the inserted entry with the lag of word0, for failure messages
    static function string inserted_entry(logic [31:0] word0);
      for (int hit = 0; hit < hit_total; hit++)
        if (hit_entries[hit][39:30] == word0[9:0])
          return $sformatf("the insert of lag %0d holds 0x%08x 0x%08x", word0[9:0], entry_word0(hit_entries[hit]),
                           entry_word1(hit_entries[hit]));
      return $sformatf("no insert has lag %0d", word0[9:0]);
    endfunction

    // Reads candidate pairs while the coarse pass runs. Every pair must be an entry that the
    // file holds at that index after some insert, no earlier than the insert matched before.
    static task check_pairs_during_coarse();
      logic [31:0] status;
      logic [31:0] word0;
      logic [31:0] word1;
      logic [31:0] other0;
      int state_index;
      int found;
      int pairs_checked;
      int crossed_pairs;
      int entry;
      int other;
      int iteration;
      int advances;
      bit reading;

      state_index = 0;
      advances = 0;
      pairs_checked = 0;
      crossed_pairs = 0;
      iteration = 0;
      reading = 1'b1;
      while (reading) begin
        entry = iteration % ENTRIES;
        other = (entry * 7 + 3) % ENTRIES;
        read_register(ADDRESS_CANDIDATE + 12'(8 * entry), word0, "busy access");
        if (iteration % 4 == 3)
          read_register(ADDRESS_CANDIDATE + 12'(8 * other), other0, "busy access");
        read_register(ADDRESS_CANDIDATE + 12'(8 * entry + 4), word1, "busy access");
        if (iteration % 5 == 0)
          memory_refusals();
        read_status(status);
        reading = status[2:0] == 3'(STATE_COARSE) && !run_finished;

        // Word 1 returns the snapshot taken by the last word 0 read, whichever entry that was
        if (reading && iteration % 4 == 3) begin
          found = match_insert_state(entry, word0, 32'd0, 1'b0, state_index);
          if (found < 0) begin
            fail($sformatf("CANDIDATE %0d word 0 reads 0x%08x during the coarse pass, which no insert leaves there (%s)",
                           entry, word0, inserted_entry(word0)));
            reading = 1'b0;
          end else begin
            state_index = found;
            entry = other;
            word0 = other0;
            crossed_pairs++;
          end
        end
        if (reading) begin
          found = match_insert_state(entry, word0, word1, 1'b1, state_index);
          if (found < 0) begin
            fail($sformatf("CANDIDATE %0d reads 0x%08x 0x%08x during the coarse pass, which no insert leaves there (%s)",
                           entry, word0, word1, inserted_entry(word0)));
            reading = 1'b0;
          end else begin
            if (found > state_index)
              advances++;
            state_index = found;
            pairs_checked++;
            iteration++;
          end
        end
      end
      note($sformatf("%0d candidate pairs matched during the coarse pass (%0d across two entries), %0d of them after a later insert than the pair before, last at insert %0d of %0d",
                     pairs_checked, crossed_pairs, advances, state_index, hit_total));
      if (pairs_checked < 20)
        fail($sformatf("only %0d candidate pairs could be read during the coarse pass", pairs_checked));
      if (advances < 8)
        fail($sformatf("the candidate reads saw the file change only %0d times", advances));
    endtask

    // MEM_DATA refusals in every busy state passed until DONE
    static task refusals_until_done(input string what);
      logic [31:0] status;
      bit polling;
      polling = 1'b1;
      while (polling) begin
        read_status(status);
        if (status[2:0] == 3'(STATE_DONE) || run_finished) begin
          polling = 1'b0;
        end else if (status[2:0] inside {3'(STATE_ARMED), 3'(STATE_CAPTURE), 3'(STATE_COARSE), 3'(STATE_FINE),
                                         3'(STATE_SUBTRACT)}) begin
          memory_refusals();
        end else begin
          fail($sformatf("%s: STATUS 0x%08x during the measurement", what, status));
          polling = 1'b0;
        end
      end
      wait_for_irq(MEASUREMENT_CYCLES, what);
      wait (!capture_busy);
    endtask

    // Full-scale transmit and receive, so that the basis, the receive rounding and the coarse
    // accumulators saturate. Decimated samples 100 to 103 and from 1000 on are negative.
    static function void full_scale_samples();
      int decimated;
      bit negative;
      for (int n = 0; n < SAMPLES; n++) begin
        decimated = n / 4;
        negative = (decimated >= 100 && decimated < 104) || decimated >= 1000;
        if (negative)
          samples[n] = {16'h8000 | 16'(n % 16), 16'h8000 | 16'(15 - n % 16), 16'h8000, 16'h8000};
        else
          samples[n] = {16'h7FF0 | 16'(n % 16), 16'h7FF0 | 16'(15 - n % 16), 16'h7FFF, 16'h7FFF};
      end
    endfunction

    // Memory word that the capture leaves, from the samples
    static function logic [31:0] captured_word(int select, int index);
      logic [63:0] sample;
      longint tx_i;
      longint tx_q;
      longint magnitude;
      sample = samples[index];
      tx_i = longint'($signed(sample[63:52]));
      tx_q = longint'($signed(sample[47:36]));
      magnitude = tx_i * tx_i + tx_q * tx_q;
      case (select)
        MEMORY_FULL_BASIS:
          return {16'(saturate(round_half_even(tx_q * magnitude, 22), 12)),
                  16'(saturate(round_half_even(tx_i * magnitude, 22), 12))};
        MEMORY_DECIMATED_BASIS:
          return {16'(decimated_basis_q[index]), 16'(decimated_basis_i[index])};
        MEMORY_DECIMATED_RECEIVE:
          return {16'(decimated_receive_q[index]), 16'(decimated_receive_i[index])};
        default:
          return {sample[15:0], sample[31:16]};
      endcase
    endfunction

    static task test_busy_access();
      logic [31:0] status;
      bit subtracted;

      // all_hits inserts at every lag, so the file changes all through the coarse pass
      load_case("all_hits");
      build_coarse_reference(settings_words[0]);
      compare_coarse_reference();
      program_settings();
      foreach (refusal_seen[state])
        refusal_seen[state] = 1'b0;
      start_measurement("busy access");
      memory_refusals();
      begin_capture();
      wait (capture_sent >= 1000);
      memory_refusals();
      wait_for_state(STATE_COARSE, 40000, "busy access", status);
      check_pairs_during_coarse();
      refusals_until_done("busy access");
      check_done("busy access");

      // Every memory readable once DONE. No source is subtracted in this case, so the residual
      // still equals the full-rate receive.
      if (expected_status[11:8] != 4'd0)
        fail("case all_hits reports sources, so the bench cannot predict its residual");
      for (int select = MEMORY_FULL_BASIS; select <= MEMORY_DECIMATED_RECEIVE; select++) begin
        for (int index = 0; index < DEPTH; index++)
          memory_words[index] = captured_word(select, index);
        check_memory_words(select, 1016, 12, "busy access after DONE");
      end
      snapshot_across_presetn();
      clear_irq("busy access");

      // The workload subtracts three sources, which gives the refusals in SUBTRACT
      apply_resets();
      load_case("workload");
      program_settings();
      start_measurement("busy access");
      begin_capture();
      refusals_until_done("busy access");
      check_done("busy access");
      for (int select = MEMORY_FULL_BASIS; select <= MEMORY_DECIMATED_RECEIVE; select++) begin
        load_memory(select);
        check_memory_words(select, 509, 6, "busy access after DONE");
      end
      clear_irq("busy access");

      subtracted = 1'b0;
      for (int pair = 0; pair < expected_pairs; pair++)
        if (expected_words[2 * pair][11:0] >= ADDRESS_SOURCE && expected_words[2 * pair][11:0] < 12'h180
            && expected_words[2 * pair][3:0] == 4'h0 && expected_words[2 * pair + 1][16])
          subtracted = 1'b1;
      foreach (refusal_seen[state])
        if ((state inside {STATE_ARMED, STATE_CAPTURE, STATE_COARSE, STATE_FINE} || state == STATE_SUBTRACT && subtracted)
            && !refusal_seen[state])
          fail($sformatf("no MEM_DATA read was refused in state %s", state_name(state)));
    endtask

    // presetn across the CANDIDATE word 0 read that would load the snapshot, a little later each
    // time. The request cannot reach the core and pass its two-cycle guard within four clk_core
    // periods of the pclk edge that samples the setup phase, so presetn before that must leave
    // the snapshot of the read before.
    static task snapshot_across_presetn();
      logic [31:0] data;
      logic [31:0] first_word1;
      logic [31:0] second_word1;
      logic error;
      real setup_edge;
      real reset_time;
      int first;
      int second;
      int loaded;

      first = -1;
      second = -1;
      for (int pair = 0; pair < expected_pairs; pair++)
        if (expected_words[2 * pair][11:0] >= ADDRESS_CANDIDATE && expected_words[2 * pair][2]) begin
          if (first < 0) begin
            first = (expected_words[2 * pair][11:0] - ADDRESS_CANDIDATE) >> 3;
            first_word1 = expected_words[2 * pair + 1];
          end else if (second < 0 && expected_words[2 * pair + 1] != first_word1) begin
            second = (expected_words[2 * pair][11:0] - ADDRESS_CANDIDATE) >> 3;
            second_word1 = expected_words[2 * pair + 1];
          end
        end
      if (second < 0) begin
        fail($sformatf("case %s has no two entries with different amplitudes", case_name));
        return;
      end

      loaded = 0;
      for (int step = 0; step < 24; step++) begin
        read_register(ADDRESS_CANDIDATE + 12'(8 * first), data, "snapshot across presetn");
        read_expect(ADDRESS_CANDIDATE + 12'(8 * first + 4), first_word1, "snapshot across presetn");
        @(posedge pclk);
        #5;
        fork
          apb_read(ADDRESS_CANDIDATE + 12'(8 * second), data, error);
          begin
            @(posedge pclk);
            @(posedge pclk);
            setup_edge = $realtime;
            #(1.0 + 2.0 * step);
            reset_time = $realtime;
            presetn = 1'b0;
          end
        join
        repeat (3) @(posedge pclk);
        #4;
        presetn = 1'b1;
        read_register(ADDRESS_CANDIDATE + 12'(8 * first + 4), data, "snapshot across presetn");
        if (data === second_word1) begin
          loaded++;
          if (reset_time < setup_edge + 4.0 * core_period_ns)
            fail($sformatf("CANDIDATE %0d word 0 loaded the snapshot although presetn fell %0.3f ns after the edge that sampled its setup",
                           second, reset_time - setup_edge));
        end else if (data !== first_word1) begin
          fail($sformatf("snapshot across presetn reads 0x%08x, neither entry %0d nor entry %0d", data, first, second));
        end
      end
      note($sformatf("snapshot loads across presetn: %0d of 24 acted", loaded));
    endtask

    // MEM_DATA reads of every memory while busy, each refused with MEM_ADDR left alone. A read
    // is judged only when STATUS still shows a busy state after it, since the sequencer may reach
    // DONE in between.
    static task memory_refusals();
      logic [31:0] memory_address;
      logic [31:0] status_before;
      logic [31:0] status_after;
      logic [31:0] data;
      logic error;
      bit busy;
      busy = 1'b1;
      for (int select = MEMORY_FULL_BASIS; select <= MEMORY_COARSE_LIST && busy; select++) begin
        memory_address = (32'(select) << 16) | 32'(100 + 17 * select);
        write_expect(ADDRESS_MEM_ADDR, memory_address, "busy access");
        read_status(status_before);
        apb_read(ADDRESS_MEM_DATA, data, error);
        read_status(status_after);
        busy = status_after[3];
        if (busy) begin
          if (!error)
            fail($sformatf("MEM_DATA read of %s in %s completed without PSLVERR", memory_name(select),
                           state_name(status_after[2:0])));
          read_expect(ADDRESS_MEM_ADDR, memory_address, {"after a MEM_DATA read in ", state_name(status_after[2:0])});
          if (status_before[2:0] == status_after[2:0])
            refusal_seen[status_after[2:0]] = 1'b1;
        end
      end
    endtask

    static task test_rerun();
      logic [31:0] status;
      measure_case("rerun");
      load_settings("settings_rerun.hex");
      load_expected("expected_rerun.hex");
      program_settings();
      command(CTRL_RERUN, 1'b0, "RERUN");
      read_status(status);
      if (!(status[2:0] inside {3'(STATE_RESTORE), 3'(STATE_COARSE)}) || !status[3] || (status & 32'h00FF_0F60) != 0)
        fail($sformatf("STATUS 0x%08x after RERUN, expected RESTORE or COARSE with results cleared", status));
      read_expect(ADDRESS_IRQ, 32'h0, "after RERUN");
      wait_for_irq(MEASUREMENT_CYCLES, "rerun");
      load_coarse_list("coarse_list_rerun.hex");
      check_done("rerun");
      clear_irq("rerun");
    endtask

    static task test_registers();
      logic [31:0] data;
      logic [31:0] status;
      logic [31:0] values [0:4];
      logic [11:0] local_addresses [0:4];
      logic [31:0] masks [0:4];
      logic [31:0] pattern;
      logic [11:0] unmapped [0:13];
      logic [11:0] read_only [0:9];
      logic error;
      int first_cycles;
      int cycles;

      local_addresses = '{ADDRESS_COARSE_THRESHOLD, ADDRESS_FINE_THRESHOLD, ADDRESS_ENERGY_FLOOR, ADDRESS_VELOCITY,
                          ADDRESS_MEM_ADDR};
      masks = '{32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0000_FFFF, 32'h0007_03FF};
      values = '{32'd0, 32'd0, 32'd1, 32'd0, 32'd0};

      // ID and reset values
      apb_read(ADDRESS_ID, data, error);
      if (apb_waits != 0)
        fail($sformatf("ID read took %0d wait states", apb_waits));
      read_lanes();
      foreach (local_addresses[index])
        read_expect(local_addresses[index], values[index], "reset value");
      read_expect(ADDRESS_CTRL, 32'd0, "reset value");
      read_expect(ADDRESS_STATUS, 32'd0, "reset value");
      read_expect(ADDRESS_IRQ, 32'd0, "reset value");
      for (int source = 0; source < SOURCES; source++)
        read_expect(ADDRESS_SOURCE + 12'(16 * source), 32'd0, "reset value", 32'h8000_0000);
      for (int entry = 0; entry < ENTRIES; entry++)
        read_expect(ADDRESS_CANDIDATE + 12'(8 * entry), 32'd0, "reset value", 32'h3FFF_0000);

      // Walking one and walking zero through the local registers, the others left alone
      foreach (local_addresses[index]) begin
        for (int bit_index = 0; bit_index < 64; bit_index++) begin
          pattern = 32'd1 << (bit_index % 32);
          if (bit_index >= 32)
            pattern = ~pattern;
          apb_write(local_addresses[index], pattern, error);
          if (error || apb_waits != 0)
            fail($sformatf("write of 0x%08x to %s: PSLVERR %0d, %0d wait states", pattern,
                           register_name(local_addresses[index]), error, apb_waits));
          values[index] = pattern & masks[index];
          apb_read(local_addresses[index], data, error);
          if (error || apb_waits != 0 || data !== values[index])
            fail($sformatf("%s read 0x%08x after writing 0x%08x (PSLVERR %0d, %0d wait states)",
                           register_name(local_addresses[index]), data, pattern, error, apb_waits));
        end
        foreach (local_addresses[other])
          read_expect(local_addresses[other], values[other], "walking bits");
      end

      // Unmapped addresses and read-only registers
      unmapped = '{12'h018, 12'h01C, 12'h034, 12'h038, 12'h040, 12'h0FC, 12'h180, 12'h1FC, 12'h280, 12'h2F8, 12'h300,
                   12'h400, 12'h800, 12'hFFC};
      foreach (unmapped[index]) begin
        read_refused(unmapped[index], "unmapped");
        write_refused(unmapped[index], 32'hFFFF_FFFF, "unmapped");
      end
      read_only = '{ADDRESS_ID, ADDRESS_STATUS, ADDRESS_COARSE_CYCLES, ADDRESS_MEM_DATA, ADDRESS_SOURCE,
                    ADDRESS_SOURCE + 12'h004, ADDRESS_SOURCE + 12'h07C, ADDRESS_CANDIDATE, ADDRESS_CANDIDATE + 12'h004,
                    ADDRESS_CANDIDATE + 12'h07C};
      foreach (read_only[index])
        write_refused(read_only[index], 32'hFFFF_FFFF, "read-only");
      foreach (local_addresses[index])
        read_expect(local_addresses[index], values[index], "after refused writes");
      read_expect(ADDRESS_ID, ID_UPPER | 32'(lanes), "after refused writes");
      read_expect(ADDRESS_STATUS, 32'd0, "after refused writes");

      // Commands and flags that do nothing in IDLE
      write_expect(ADDRESS_CTRL, 32'd0, "CTRL write of 0");
      write_expect(ADDRESS_IRQ, 32'd0, "IRQ write of 0");
      write_expect(ADDRESS_IRQ, 32'd1, "IRQ write of 1 with nothing pending");
      command(CTRL_RERUN, 1'b1, "RERUN with no capture");
      command(CTRL_ABORT, 1'b0, "ABORT in IDLE");
      irq_rise_allowed = 1'b0;
      read_expect(ADDRESS_STATUS, 32'd0, "after commands in IDLE");

      // Trigger in IDLE is ignored
      repeat (40) begin
        @(negedge clk_core);
        drive_capture(64'h0123_4567_89AB_CDEF, 1'b1, 1'b1);
      end
      @(negedge clk_core);
      drive_capture(64'd0, 1'b0, 1'b0);
      read_expect(ADDRESS_STATUS, 32'd0, "after a trigger in IDLE");

      // Reserved memory selects and coarse list indexes
      for (int index = 0; index < 5; index++) begin
        case (index)
          0: pattern = 32'h0006_0000;
          1: pattern = 32'h0007_0011;
          2: pattern = 32'h0005_0100;
          3: pattern = 32'h0005_0200;
          default: pattern = 32'h0005_03FF;
        endcase
        write_expect(ADDRESS_MEM_ADDR, pattern, "reserved memory");
        read_refused(ADDRESS_MEM_DATA, "reserved memory");
        read_expect(ADDRESS_MEM_ADDR, pattern, "after a refused MEM_DATA read");
      end
      write_expect(ADDRESS_MEM_ADDR, 32'h0004_03FF, "index wrap");
      read_register(ADDRESS_MEM_DATA, data, "index wrap");
      read_expect(ADDRESS_MEM_ADDR, 32'h0004_0000, "index wrap");
      write_expect(ADDRESS_MEM_ADDR, 32'h0005_00FF, "coarse list end");
      read_register(ADDRESS_MEM_DATA, data, "coarse list end");
      read_expect(ADDRESS_MEM_ADDR, 32'h0005_0100, "coarse list end");

      // A measurement of a full-scale capture with no coarse hit, to DONE
      full_scale_samples();
      build_coarse_reference(32'hFFFF_FFFF);
      settings_words = '{32'hFFFF_FFFF, 32'd0, 32'd1, 32'd0};
      program_settings();
      start_measurement("no hits");
      begin_capture();
      wait_for_irq(MEASUREMENT_CYCLES, "no hits");
      wait (!capture_busy);
      read_expect(ADDRESS_STATUS, 32'h0000_0016 | (32'(reference_overflow) << 5), "full scale with no hits");
      for (int select = MEMORY_FULL_BASIS; select <= MEMORY_DECIMATED_RECEIVE; select++) begin
        for (int index = 0; index < DEPTH; index++)
          memory_words[index] = captured_word(select, index);
        check_memory_words(select, select < MEMORY_DECIMATED_BASIS ? 396 : 98, 24, "full scale");
      end
      for (int entry = 0; entry < ENTRIES; entry++)
        read_expect(ADDRESS_CANDIDATE + 12'(8 * entry), 32'd0, "no hits", 32'h3FFF_0000);
      read_expect(ADDRESS_SOURCE, 32'd0, "no hits", 32'h8000_0000);
      check_coarse_cycles("no hits", first_cycles);

      // irq_done is a level until a clear
      read_expect(ADDRESS_IRQ, 32'h1, "pending");
      wait_cycles(300);
      if (irq_done !== 1'b1)
        fail("irq_done did not stay high");
      write_expect(ADDRESS_IRQ, 32'h0, "IRQ write of 0 while pending");
      write_expect(ADDRESS_IRQ, 32'hFFFF_FFFE, "IRQ write without bit 0 while pending");
      if (irq_done !== 1'b1)
        fail("irq_done fell on an IRQ write without bit 0");
      read_expect(ADDRESS_IRQ, 32'h1, "pending");
      clear_irq("IRQ write of 1");
      expect_state(STATE_DONE, "after IRQ clear");

      // RERUN passes RESTORE, and clears a pending irq
      command(CTRL_RERUN, 1'b0, "RERUN from DONE");
      expect_state(STATE_RESTORE, "right after RERUN");
      wait_for_irq(MEASUREMENT_CYCLES, "RERUN with no hits");
      check_coarse_cycles("RERUN", cycles);
      if (cycles != first_cycles)
        fail($sformatf("COARSE_CYCLES %0d on RERUN, %0d on the first pass", cycles, first_cycles));
      command(CTRL_RERUN, 1'b0, "RERUN with irq pending");
      wait_for_irq(MEASUREMENT_CYCLES, "second RERUN");

      // ABORT in DONE clears it, and the capture stays valid
      command(CTRL_ABORT, 1'b0, "ABORT with irq pending");
      irq_rise_allowed = 1'b0;
      read_expect(ADDRESS_STATUS, 32'h0000_0010, "after ABORT in DONE", 32'h0000_001F);
      read_expect(ADDRESS_IRQ, 32'h0, "after ABORT in DONE");
      command(CTRL_RERUN, 1'b0, "RERUN from IDLE");
      wait_for_irq(MEASUREMENT_CYCLES, "RERUN from IDLE");

      // START clears it
      command(CTRL_START, 1'b0, "START with irq pending");
      expect_state(STATE_ARMED, "START from DONE");
      read_expect(ADDRESS_IRQ, 32'h0, "after START");
      command(CTRL_ABORT, 1'b0, "ABORT in ARMED");
      irq_rise_allowed = 1'b0;
      expect_state(STATE_IDLE, "ABORT in ARMED");
    endtask

    // With test_mode high and scan_en low every reset reaches its domain straight from the pin,
    // so the two refused pclk cycles after a core reset and the wait after presetn disappear.
    static task test_test_mode();
      logic [31:0] data;
      logic error;

      load_case("workload");
      program_settings();
      test_mode = 1'b1;
      scan_en = 1'b0;
      repeat (2) @(posedge pclk);
      read_expect(ADDRESS_STATUS, 32'd0, "test mode");

      // Core reset
      @(posedge pclk);
      #5;
      rst_core_n = 1'b0;
      write_refused(ADDRESS_CTRL, CTRL_START, "test mode, in core reset", 1'b1);
      write_refused(ADDRESS_IRQ, 32'h1, "test mode, in core reset", 1'b1);
      read_refused(ADDRESS_STATUS, "test mode, in core reset", 1'b1);
      read_refused(ADDRESS_MEM_DATA, "test mode, in core reset", 1'b1);
      read_refused(ADDRESS_CANDIDATE, "test mode, in core reset", 1'b1);
      read_expect(ADDRESS_COARSE_THRESHOLD, settings_words[0], "test mode, in core reset");
      repeat (10) @(posedge pclk);

      // Release between two accesses. The second has its setup sampled on the first pclk edge
      // after the release, which the core_reset run shows refused in functional mode.
      read_refused(ADDRESS_STATUS, "test mode, last cycle of the core reset", 1'b1);
      #3;
      rst_core_n = 1'b1;
      apb_read(ADDRESS_STATUS, data, error);
      if (apb_outcome == APB_COMPLETED && error)
        fail("test mode: STATUS read in the first pclk cycle after the core reset gave PSLVERR");
      else if (apb_outcome == APB_COMPLETED && data !== 32'd0)
        fail($sformatf("test mode: STATUS 0x%08x after the core reset, expected 0", data));
      read_expect(ADDRESS_IRQ, 32'h0, "test mode, after the core reset");
      start_measurement("test mode");
      command(CTRL_ABORT, 1'b0, "test mode");
      irq_rise_allowed = 1'b0;
      expect_state(STATE_IDLE, "test mode, after ABORT");

      // presetn, with a local read on the first pclk edge after the release
      write_expect(ADDRESS_ENERGY_FLOOR, 32'h0000_5A5A, "test mode");
      @(posedge pclk);
      #5;
      presetn = 1'b0;
      repeat (3) @(posedge pclk);
      #4;
      presetn = 1'b1;
      apb_read(ADDRESS_ENERGY_FLOOR, data, error, 1'b1);
      if (apb_outcome != APB_COMPLETED || error || apb_waits != 0 || data !== 32'd1)
        fail($sformatf("test mode: ENERGY_FLOOR read on the first pclk edge after presetn gave 0x%08x, PSLVERR %0d, %0d wait states",
                       data, error, apb_waits));
      read_expect(ADDRESS_STATUS, 32'h0000_0000, "test mode, after presetn");
      read_lanes();
    endtask

    // Watchdog in clk_core cycles, about twice the length of each run with two lanes
    static function int watchdog_cycles(string name);
      case (name)
        "workload":     return 450000;
        "core_reset":   return 220000;
        "pclk_reset":   return 420000;
        "abort":        return 360000;
        "sorting":      return 460000;
        "fine_order":   return 620000;
        "energy_floor": return 440000;
        "busy_access":  return 400000;
        "rerun":        return 450000;
        "test_mode":    return 1000;
        default:        return 420000;
      endcase
    endfunction
  endclass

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

  // APB master
  // Signals change 1 ns after a pclk rising edge and are sampled at the falling edge, which
  // keeps the bench free of races with the design in every simulator and in gate netlists.
  always @(posedge pclk) begin
    pclk_edges <= pclk_edges + 1;
    last_pclk_rise = $realtime;
  end

  always begin : apb_master
    int waits;
    bit waiting;
    wait (request_pending);

    // Setup phase, back to back with the previous transfer when it ended in this cycle
    if (!request_immediate && pclk_edges != apb_end_edge) begin
      @(posedge pclk);
      #1;
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = request_write;
    apb_paddr = request_address;
    apb_pwdata = request_write ? request_data : {20'hDEADB, request_address};
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;

    // Access phase
    waits = 0;
    apb_outcome = APB_COMPLETED;
    response_data = '0;
    response_error = 1'b0;
    waiting = 1'b1;
    while (waiting) begin
      @(negedge pclk);
      if (presetn !== 1'b1) begin
        apb_outcome = APB_DROPPED;
        waiting = 1'b0;
      end else if (apb_pready === 1'b1) begin
        apb_ready_edge = last_pclk_rise;
        waiting = 1'b0;
      end else begin
        if (apb_pready !== 1'b0 && monitors_on)
          Bench::fail($sformatf("apb_pready unknown during access to %s", Bench::register_name(request_address)));
        waits++;
        if (waits >= APB_TIMEOUT_CYCLES) begin
          apb_outcome = APB_TIMED_OUT;
          waiting = 1'b0;
        end
      end
    end
    apb_waits = waits;

    if (apb_outcome == APB_COMPLETED) begin
      response_data = apb_prdata;
      response_error = apb_pslverr;
      // MEM_DATA is left out because an SRAM word never written reads as unknown
      if ($isunknown(apb_pslverr)
          || (!request_write && !apb_pslverr && request_address != ADDRESS_MEM_DATA && $isunknown(apb_prdata)))
        Bench::fail($sformatf("unknown bits in the answer from %s", Bench::register_name(request_address)));
      @(posedge pclk);
      #1;
    end else if (apb_outcome == APB_TIMED_OUT) begin
      Bench::fail($sformatf("access to %s: no apb_pready after %0d pclk cycles",
                            Bench::register_name(request_address), waits));
      response_error = 1'b1;
    end
    apb_end_edge = pclk_edges;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    request_pending = 1'b0;
  end

  // Interrupt monitor
  // irq_done may rise only while a measurement runs and fall only around a clear or a reset.
  always @(posedge irq_done)
    if (monitors_on && !irq_rise_allowed)
      Bench::fail("irq_done rose with no measurement running");

  always @(negedge irq_done)
    if (monitors_on && !irq_fall_allowed)
      Bench::fail("irq_done fell with no clear, START, RERUN, ABORT or reset");

  // APB reset monitor
  always @(posedge pclk or posedge clk_core)
    if (monitors_on && presetn === 1'b0 && apb_pready !== 1'b0)
      Bench::fail("apb_pready is not low during presetn");

  always @(negedge presetn) begin
    #0.2;
    if (monitors_on && apb_pready !== 1'b0)
      Bench::fail("apb_pready did not fall with presetn");
  end

  // Known outputs
  always @(posedge pclk)
    if (monitors_on && $isunknown({apb_pready, irq_done}))
      Bench::fail("apb_pready or irq_done is unknown");

  // Capture driver
  // Valid cycles come with pseudo-random gaps, some of them long, and the data lines carry junk in
  // the gaps. cap_trigger is raised on sample 0 and on a few later samples and gap cycles, where
  // it must be ignored. Junk valid cycles before sample 0 and after sample 4095 must be ignored too.
  always begin : capture_driver
    logic [15:0] lfsr;
    logic [63:0] junk;
    int index;
    int long_gap;

    wait (capture_request);
    capture_sent = 0;
    lfsr = 16'hB5AD;
    long_gap = 0;

    // Junk before the trigger
    for (int cycle = 0; cycle < 8; cycle++) begin
      @(negedge clk_core);
      lfsr = Bench::lfsr_next(lfsr);
      junk = {lfsr, ~lfsr, lfsr ^ 16'h5A5A, lfsr + 16'd77};
      Bench::drive_capture(junk, cycle % 3 != 2, cycle == 5);
    end

    index = 0;
    while (index < capture_count && !capture_stop) begin
      @(negedge clk_core);
      lfsr = Bench::lfsr_next(lfsr);
      if (long_gap == 0 && index > 0 && lfsr[15:10] == 6'd0)
        long_gap = 11;
      if (long_gap > 0 || (index > 0 && lfsr[2:0] == 3'd0)) begin
        junk = {~lfsr, lfsr, lfsr + 16'd3, lfsr ^ 16'hC3C3};
        Bench::drive_capture(junk, 1'b0, lfsr[3] & lfsr[5]);
        if (long_gap > 0)
          long_gap--;
      end else begin
        Bench::drive_capture(samples[index], 1'b1, index == 0 || index == 1 || index == 2048 || index == 4095);
        index++;
        capture_sent = index;
      end
    end

    // Junk after the last sample
    for (int cycle = 0; cycle < 12; cycle++) begin
      @(negedge clk_core);
      lfsr = Bench::lfsr_next(lfsr);
      junk = {lfsr ^ 16'h1234, lfsr, ~lfsr, lfsr};
      Bench::drive_capture(junk, 1'b1, cycle == 0 || cycle == 5);
    end
    @(negedge clk_core);
    Bench::drive_capture(64'd0, 1'b0, 1'b0);
    capture_request = 1'b0;
    capture_busy = 1'b0;
  end

  // Watchdog
  initial begin : watchdog
    string name;
    if (!$value$plusargs("test=%s", name))
      name = "";
    #1;
    #(Bench::watchdog_cycles(name) * core_period_ns);
    Bench::fail($sformatf("watchdog: run still going after %0d clk_core cycles", Bench::watchdog_cycles(name)));
    Bench::finish_run();
  end

  // Run selection
  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    Bench::apply_resets();
    Bench::read_lanes();
    case (test_name)
      "workload":     Bench::test_workload();
      "core_reset":   Bench::test_core_reset();
      "pclk_reset":   Bench::test_pclk_reset();
      "abort":        Bench::test_abort();
      "sorting":      Bench::test_sorting();
      "fine_order":   Bench::test_fine_order();
      "energy_floor": Bench::test_energy_floor();
      "busy_access":  Bench::test_busy_access();
      "rerun":        Bench::test_rerun();
      "registers":    Bench::test_registers();
      "test_mode":    Bench::test_test_mode();
      default:        Bench::fail($sformatf("unknown run '%s'", test_name));
    endcase
    repeat (4) @(posedge pclk);
    Bench::finish_run();
  end

endmodule
