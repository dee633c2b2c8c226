// Engine-level testbench of pimd_core against a case of the reference model
`timescale 1ns/1ps

module core_tb;

  parameter int LANES = 2;

  localparam logic [11:0] ADDRESS_CTRL          = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS        = 12'h008;
  localparam logic [11:0] ADDRESS_IRQ           = 12'h00C;
  localparam logic [11:0] ADDRESS_COARSE_CYCLES = 12'h010;
  localparam logic [11:0] ADDRESS_MEM_DATA      = 12'h014;
  localparam int STATE_COARSE = 3;
  localparam int STATE_FINE = 4;
  localparam int STATE_SUBTRACT = 5;
  localparam int STATE_DONE = 6;
  localparam int MEMORY_COARSE_LIST = 5;
  localparam int CYCLE_LIMIT = 100270;
  localparam int RESPONSE_LIMIT = 8;

  logic        clk;
  logic        rst_n;
  logic [15:0] cap_tx_i;
  logic [15:0] cap_tx_q;
  logic [15:0] cap_rx_i;
  logic [15:0] cap_rx_q;
  logic        cap_valid;
  logic        cap_trigger;
  logic        core_request;
  logic        core_write;
  logic [11:0] core_address;
  logic [31:0] core_write_data;
  logic [18:0] core_memory_address;
  logic        core_response;
  logic [31:0] core_read_data;
  logic        core_error;
  logic [31:0] settings_coarse_threshold;
  logic [31:0] settings_fine_threshold;
  logic [31:0] settings_energy_floor;
  logic [15:0] settings_velocity;
  logic        pclk_domain_ready;
  logic        irq_done;

  pimd_core #(
    .LANES (LANES)
  ) u_core (
    .clk                       (clk),
    .rst_n                     (rst_n),
    .test_enable               (1'b0),
    .cap_tx_i                  (cap_tx_i),
    .cap_tx_q                  (cap_tx_q),
    .cap_rx_i                  (cap_rx_i),
    .cap_rx_q                  (cap_rx_q),
    .cap_valid                 (cap_valid),
    .cap_trigger               (cap_trigger),
    .core_request              (core_request),
    .core_write                (core_write),
    .core_address              (core_address),
    .core_write_data           (core_write_data),
    .core_memory_address       (core_memory_address),
    .core_response             (core_response),
    .core_read_data            (core_read_data),
    .core_error                (core_error),
    .settings_coarse_threshold (settings_coarse_threshold),
    .settings_fine_threshold   (settings_fine_threshold),
    .settings_energy_floor     (settings_energy_floor),
    .settings_velocity         (settings_velocity),
    .pclk_domain_ready         (pclk_domain_ready),
    .irq_done                  (irq_done)
  );

  initial begin
    clk = 1'b0;
    forever #4.069 clk = !clk;
  end

  // Case files
  string       case_dir;
  logic [63:0] samples [4096];
  logic [31:0] settings [4];
  logic [31:0] expected [512];
  logic [31:0] coarse_list [128];
  string       suffix;
  int          failures;
  int          checks;

  task automatic check(input string what, input logic [31:0] got, input logic [31:0] want);
    checks++;
    if (got !== want) begin
      failures++;
      $error("%s: got %08h, expected %08h", what, got, want);
    end
  endtask

  // Register access
  // The request fields are held until the response, as the APB side does.
  logic [18:0] memory_address;

  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output logic error);
    int wait_cycles;
    @(posedge clk);
    core_request        <= 1'b1;
    core_write          <= write;
    core_address        <= address;
    core_write_data     <= data;
    core_memory_address <= memory_address;
    @(posedge clk);
    core_request <= 1'b0;
    wait_cycles = 1;
    while (core_response !== 1'b1) begin
      @(posedge clk);
      wait_cycles++;
      if (wait_cycles > RESPONSE_LIMIT) begin
        $fatal(1, "no response to %s of %03h", write ? "write" : "read", address);
      end
    end
    read_data = core_read_data;
    error     = core_error;
    @(posedge clk);
    if (core_response !== 1'b0) begin
      $fatal(1, "second response to %03h", address);
    end
    if (!write && !error && (address == ADDRESS_MEM_DATA)) begin
      memory_address[9:0] = memory_address[9:0] + 10'd1;
    end
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] read_data);
    logic error;
    access(1'b0, address, 32'd0, read_data, error);
    if (error) begin
      failures++;
      $error("read of %03h refused", address);
    end
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic want_error);
    logic [31:0] ignored;
    logic        error;
    access(1'b1, address, data, ignored, error);
    checks++;
    if (error !== want_error) begin
      failures++;
      $error("write %08h to %03h: error %b, expected %b", data, address, error, want_error);
    end
  endtask

  task automatic wait_state(input int state, input int limit);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read(ADDRESS_STATUS, status);
      polls++;
      if (polls > limit) begin
        $fatal(1, "state %0d not reached, STATUS %08h", state, status);
      end
    end while (status[2:0] != 3'(state));
  endtask

  task automatic wait_either(input int state, input int other, input int limit);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read(ADDRESS_STATUS, status);
      polls++;
      if (polls > limit) begin
        $fatal(1, "states %0d and %0d not reached, STATUS %08h", state, other, status);
      end
    end while ((status[2:0] != 3'(state)) && (status[2:0] != 3'(other)));
  endtask

  // Capture bus
  // Each capture sends the case's samples with random gaps, and sample 0 carries the trigger.
  event capture_go;
  int   sent;

  initial begin
    cap_tx_i    = 16'd0;
    cap_tx_q    = 16'd0;
    cap_rx_i    = 16'd0;
    cap_rx_q    = 16'd0;
    cap_valid   = 1'b0;
    cap_trigger = 1'b0;
    forever begin
      @(capture_go);
      sent = 0;
      while (sent < 4096) begin
        @(posedge clk);
        if ($urandom_range(7) == 0) begin
          cap_valid   <= 1'b0;
          cap_trigger <= 1'b0;
          cap_tx_i    <= 16'($urandom);
        end else begin
          cap_valid   <= 1'b1;
          cap_trigger <= sent == 0;
          {cap_tx_i, cap_tx_q, cap_rx_i, cap_rx_q} <= samples[sent];
          sent++;
        end
      end
      @(posedge clk);
      cap_valid   <= 1'b0;
      cap_trigger <= 1'b0;
    end
  end

  // Coarse pass length
  int cycle;
  int coarse_entry;
  int coarse_exit;

  initial begin
    cycle = 0;
    forever begin
      @(posedge clk);
      cycle++;
    end
  end

  always @(posedge clk) begin
    if ((u_core.state == 3'(STATE_COARSE)) && (coarse_entry == 0)) begin
      coarse_entry = cycle;
    end
    if ((u_core.state != 3'(STATE_COARSE)) && (coarse_entry != 0) && (coarse_exit == 0)) begin
      coarse_exit = cycle;
    end
  end

  task automatic read_case(input string name);
    int file;
    suffix = "";
    file = $fopen({case_dir, "/settings", name, ".hex"}, "r");
    if (file != 0) begin
      $fclose(file);
      suffix = name;
    end
    $readmemh({case_dir, "/settings", suffix, ".hex"}, settings);
    $readmemh({case_dir, "/expected", suffix, ".hex"}, expected);
    for (int k = 0; k < 128; k++) begin
      coarse_list[k] = 32'hxxxx_xxxx;
    end
    $readmemh({case_dir, "/coarse_list", suffix, ".hex"}, coarse_list);
  endtask

  // Settings as the APB side holds them
  task automatic load_settings();
    settings_coarse_threshold = settings[0];
    settings_fine_threshold   = settings[1];
    settings_energy_floor     = settings[2];
    settings_velocity         = settings[3][15:0];
  endtask

  // The copies taken at START must carry the measurement, so the held values are spoiled after it.
  task automatic spoil_settings();
    settings_coarse_threshold = 32'hFFFF_FFFF;
    settings_fine_threshold   = 32'h0000_0000;
    settings_energy_floor     = 32'hFFFF_FFFF;
    settings_velocity         = 16'h0000;
  endtask

  task automatic start_measurement();
    load_settings();
    write(ADDRESS_CTRL, 32'h1, 1'b0);
    spoil_settings();
    ->capture_go;
  endtask

  // Checks after DONE
  task automatic check_coarse_pass(input string run);
    logic [31:0] value;
    $display("%s: coarse pass of %0d cycles", run, coarse_exit - coarse_entry);
    read(ADDRESS_COARSE_CYCLES, value);
    check({run, " COARSE_CYCLES against the state trace"}, value, 32'(coarse_exit - coarse_entry));
    checks++;
    if ((value * LANES) > CYCLE_LIMIT) begin
      failures++;
      $error("coarse pass of %0d cycles with %0d lanes is over the limit", value, LANES);
    end
  endtask

  task automatic check_results(input string run);
    logic [31:0] value;
    logic [31:0] status;
    int          index;
    checks++;
    if (irq_done !== 1'b1) begin
      failures++;
      $error("%s: irq_done not set in DONE", run);
    end
    read(ADDRESS_STATUS, status);
    memory_address = {3'(MEMORY_COARSE_LIST), 16'd0};
    for (int k = 0; k < int'(status[23:16]); k++) begin
      read(ADDRESS_MEM_DATA, value);
      check($sformatf("%s coarse list word %0d", run, k), value, coarse_list[k]);
    end
    index = 0;
    while (expected[index] !== 32'hFFFF_FFFF) begin
      read(expected[index][11:0], value);
      check($sformatf("%s read of %03h", run, expected[index][11:0]), value, expected[index + 1]);
      index += 2;
    end
  endtask

  task automatic check_memories(input string run);
    string       names [5];
    logic [31:0] value;
    logic [31:0] words [1024];
    string       path;
    int          file;
    names = '{"full_basis", "full_receive", "residual", "decimated_basis", "decimated_receive"};
    for (int select = 0; select < 5; select++) begin
      path = {case_dir, "/", names[select], ".hex"};
      file = $fopen(path, "r");
      if (file != 0) begin
        $fclose(file);
        $readmemh(path, words);
        memory_address = {3'(select), 16'd0};
        for (int k = 0; k < 1024; k++) begin
          read(ADDRESS_MEM_DATA, value);
          check($sformatf("%s %s word %0d", run, names[select], k), value, words[k]);
        end
      end
    end
  endtask

  task automatic check_cleared(input string run);
    logic [31:0] value;
    read(ADDRESS_STATUS, value);
    check({run, " STATUS"}, value, 32'd0);
    read(ADDRESS_IRQ, value);
    check({run, " IRQ"}, value, 32'd0);
    read(ADDRESS_COARSE_CYCLES, value);
    check({run, " COARSE_CYCLES"}, value, 32'd0);
    for (int k = 0; k < 32; k++) begin
      read(12'h100 + 12'(4 * k), value);
      check($sformatf("%s source word %03h", run, 12'h100 + 12'(4 * k)), value, 32'd0);
    end
    read(12'h204, value);
    check({run, " snapshot"}, value, 32'd0);
    for (int k = 0; k < 32; k++) begin
      read(12'h200 + 12'(4 * k), value);
      check($sformatf("%s candidate word %03h", run, 12'h200 + 12'(4 * k)), value, 32'd0);
    end
  endtask

  // Scenarios
  initial begin
    logic [31:0] value;
    logic [31:0] status;
    logic        error;

    if (!$value$plusargs("case=%s", case_dir)) begin
      case_dir = "tests/cases/workload";
    end
    $readmemh({case_dir, "/samples.hex"}, samples);
    read_case("");

    failures            = 0;
    checks              = 0;
    coarse_entry        = 0;
    coarse_exit         = 0;
    memory_address      = 19'd0;
    core_request        = 1'b0;
    core_write          = 1'b0;
    core_address        = 12'd0;
    core_write_data     = 32'd0;
    core_memory_address = 19'd0;
    load_settings();
    pclk_domain_ready   = 1'b0;
    rst_n               = 1'b0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    pclk_domain_ready <= 1'b1;
    @(posedge clk);

    checks++;
    if ((^{core_response, core_error, core_read_data, irq_done}) === 1'bx) begin
      failures++;
      $error("unknown output after reset");
    end

    // Reset values
    check_cleared("reset");

    // Refused requests
    write(ADDRESS_CTRL, 32'h2, 1'b1);
    write(ADDRESS_CTRL, 32'h3, 1'b1);
    write(ADDRESS_CTRL, 32'h0, 1'b0);
    write(ADDRESS_IRQ, 32'h0, 1'b0);
    access(1'b0, 12'h018, 32'd0, value, error);
    check("unmapped read error", 32'(error), 32'd1);
    access(1'b1, ADDRESS_STATUS, 32'd1, value, error);
    check("read-only write error", 32'(error), 32'd1);
    memory_address = {3'd6, 16'd0};
    access(1'b0, ADDRESS_MEM_DATA, 32'd0, value, error);
    check("reserved memory error", 32'(error), 32'd1);
    memory_address = {3'(MEMORY_COARSE_LIST), 6'd0, 10'h100};
    access(1'b0, ADDRESS_MEM_DATA, 32'd0, value, error);
    check("coarse list index error", 32'(error), 32'd1);

    // START dropped by a pclk reset inside the guard window
    for (int delay = 0; delay < 3; delay++) begin
      fork
        write(ADDRESS_CTRL, 32'h1, 1'b1);
        begin
          repeat (delay + 1) @(posedge clk);
          pclk_domain_ready <= 1'b0;
          @(posedge clk);
          pclk_domain_ready <= 1'b1;
        end
      join
      read(ADDRESS_STATUS, status);
      check($sformatf("state after a dropped START (%0d)", delay), 32'(status[2:0]), 32'd0);
    end

    // ABORT in the coarse pass
    start_measurement();
    wait_state(STATE_COARSE, 100000);
    write(ADDRESS_CTRL, 32'h1, 1'b1);
    memory_address = {3'(MEMORY_COARSE_LIST), 16'd0};
    access(1'b0, ADDRESS_MEM_DATA, 32'd0, value, error);
    check("busy MEM_DATA error", 32'(error), 32'd1);
    repeat (5000) @(posedge clk);
    write(ADDRESS_CTRL, 32'h4, 1'b0);
    read(ADDRESS_STATUS, status);
    check("STATUS after ABORT", status & 32'h0000_001F, 32'h0000_0010);

    // Full measurement
    coarse_entry = 0;
    coarse_exit  = 0;
    start_measurement();
    wait_state(STATE_FINE, 200000);
    check_coarse_pass("first");
    wait_state(STATE_DONE, 100000);
    check_results("first");
    check_memories("first");
    write(ADDRESS_IRQ, 32'h1, 1'b0);
    read(ADDRESS_IRQ, value);
    check("IRQ after clear", value, 32'd0);

    // RERUN aborted in a subtraction, then RERUN to the end, with the case's own re-run
    // settings where it has them
    read_case("_rerun");
    load_settings();
    write(ADDRESS_CTRL, 32'h2, 1'b0);
    spoil_settings();
    wait_either(STATE_SUBTRACT, STATE_DONE, 200000);
    write(ADDRESS_CTRL, 32'h4, 1'b0);
    coarse_entry = 0;
    coarse_exit  = 0;
    load_settings();
    write(ADDRESS_CTRL, 32'h2, 1'b0);
    spoil_settings();
    wait_state(STATE_DONE, 100000);
    check_coarse_pass("rerun");
    check_results("rerun");
    read_case("");

    // Core reset in a fine round, then a new measurement
    load_settings();
    write(ADDRESS_CTRL, 32'h2, 1'b0);
    wait_state(STATE_FINE, 100000);
    repeat (300) @(posedge clk);
    rst_n <= 1'b0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    check_cleared("core reset");
    coarse_entry = 0;
    coarse_exit  = 0;
    start_measurement();
    wait_state(STATE_DONE, 300000);
    check_coarse_pass("after reset");
    check_results("after reset");

    $display("%0d checks, %0d failures", checks, failures);
    if (failures == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
      $fatal(1, "core_tb failed");
    end
    $finish;
  end

  initial begin
    #100ms;
    $fatal(1, "time-out");
  end

endmodule
