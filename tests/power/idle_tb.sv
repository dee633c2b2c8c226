// Idle window of the routed pimd after one measurement, recorded for power
`timescale 1ns/1ps

module idle_tb;
  import pimd_tb_pkg::*;

  localparam real PCLK_PERIOD_NS = 20.0;
  localparam real PCLK_PHASE_NS = 3.271;
  localparam int APB_TIMEOUT_CYCLES = 200;
  localparam int MEASUREMENT_CYCLES = 400000;
  localparam int SETTLE_CYCLES = 64;

  real core_period_ns = 6.510;
  int idle_cycles = 4096;
  string case_dir = "tests/cases/workload";
  string vcd_file = "";
  logic [31:0] coarse_threshold = 32'hFFFF_FFFF;

  // Clocks
  logic clk_core = 1'b0;
  logic pclk = 1'b0;

  initial begin : core_clock
    void'($value$plusargs("period_ns=%f", core_period_ns));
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

  pimd dut (.*);

  // Failures end the run at once
  task automatic stop(input string message);
    $display("IDLE FAIL %0.3f ns: %s", $realtime, message);
    $error("IDLE FAIL");
    $finish;
  endtask

  // APB master: signals change 1 ns after a pclk rise and are sampled at the falling edge
  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data);
    int waits;
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : '0;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    waits = 0;
    do begin
      @(negedge pclk);
      if (apb_pready !== 1'b1 && ++waits >= APB_TIMEOUT_CYCLES)
        stop($sformatf("no apb_pready for 0x%03x after %0d pclk cycles", address, waits));
    end while (apb_pready !== 1'b1);
    if (apb_pslverr !== 1'b0)
      stop($sformatf("%s of 0x%03x ended with PSLVERR", write ? "write" : "read", address));
    read_data = apb_prdata;
    @(posedge pclk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    apb_transfer(1'b1, address, data, unused);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    apb_transfer(1'b0, address, '0, data);
  endtask

  // Case data
  logic [63:0] samples [0:SAMPLES-1];
  logic [31:0] settings [0:3];

  task automatic load_case();
    foreach (samples[index])
      samples[index] = 'x;
    foreach (settings[index])
      settings[index] = 'x;
    $readmemh({case_dir, "/samples.hex"}, samples);
    $readmemh({case_dir, "/settings.hex"}, settings);
    if ($isunknown(samples[SAMPLES - 1]) || $isunknown(settings[3]))
      stop($sformatf("cannot read the samples and settings of %s", case_dir));
  endtask

  // Capture: every sample in consecutive valid cycles, trigger on the first
  task automatic send_capture();
    for (int index = 0; index < SAMPLES; index++) begin
      @(negedge clk_core);
      {cap_tx_i, cap_tx_q, cap_rx_i, cap_rx_q} = samples[index];
      cap_valid = 1'b1;
      cap_trigger = index == 0;
    end
    @(negedge clk_core);
    {cap_tx_i, cap_tx_q, cap_rx_i, cap_rx_q} = '0;
    cap_valid = 1'b0;
    cap_trigger = 1'b0;
  endtask

  // Window bookkeeping
  bit recording = 1'b0;
  int core_rises = 0;
  int pclk_rises = 0;
  always @(posedge clk_core) if (recording) core_rises++;
  always @(posedge pclk) if (recording) pclk_rises++;

  initial begin : main
    logic [31:0] status;
    logic [31:0] identity;
    int cycles;
    real window_start;

    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    void'($value$plusargs("case=%s", case_dir));
    void'($value$plusargs("coarse_threshold=%h", coarse_threshold));
    if (!$value$plusargs("vcd=%s", vcd_file))
      stop("no +vcd=FILE for the window");
    load_case();

    // Resets, asserted 1 ns in so that every flop sees an edge
    #1;
    rst_core_n = 1'b0;
    presetn = 1'b0;
    repeat (4) @(posedge pclk);
    #3.7;
    presetn = 1'b1;
    #6.1;
    rst_core_n = 1'b1;
    repeat (6) @(posedge pclk);

    // A short measurement. The coarse threshold defaults to the largest value, so no lag is
    // a hit and the search ends right after the coarse pass.
    apb_read(ADDRESS_ID, identity);
    apb_write(ADDRESS_COARSE_THRESHOLD, coarse_threshold);
    apb_write(ADDRESS_FINE_THRESHOLD, settings[1]);
    apb_write(ADDRESS_ENERGY_FLOOR, settings[2]);
    apb_write(ADDRESS_VELOCITY, settings[3]);
    apb_write(ADDRESS_CTRL, CTRL_START);
    send_capture();
    cycles = 0;
    while (irq_done !== 1'b1) begin
      @(posedge clk_core);
      if (++cycles >= MEASUREMENT_CYCLES)
        stop($sformatf("no irq_done within %0d clk_core cycles", MEASUREMENT_CYCLES));
    end
    apb_read(ADDRESS_STATUS, status);
    if (status[2:0] != 3'(STATE_DONE))
      stop($sformatf("STATUS 0x%08x after irq_done, expected DONE", status));
    $display("ID 0x%08x, measurement done after %0d clk_core cycles, STATUS 0x%08x", identity, cycles, status);

    // Idle window: both clocks run, APB and capture inputs hold still
    repeat (SETTLE_CYCLES) @(posedge clk_core);
    #(core_period_ns / 4.0);
    window_start = $realtime;
    $dumpfile(vcd_file);
    $dumpvars(1, dut);
    recording = 1'b1;
    repeat (idle_cycles) @(posedge clk_core);
    #(core_period_ns / 4.0);
    recording = 1'b0;
    $dumpoff;
    $dumpflush;
    $display("IDLE WINDOW %0.3f %0.3f ns, clk_core %0d rises, pclk %0d rises", window_start, $realtime,
             core_rises, pclk_rises);
    if (irq_done !== 1'b1)
      stop("irq_done fell during the idle window");
    $display("IDLE PASS");
    $finish;
  end

endmodule
