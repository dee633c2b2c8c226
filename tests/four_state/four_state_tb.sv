// Four-state reset check of pimd, for the RTL and its netlists
`timescale 1ns/1ps

module four_state_tb;

  localparam int IDLE_CORE_CYCLES = 400;
  localparam int APB_TIMEOUT_CYCLES = 64;
  localparam int REPORT_LIMIT = 10;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_IRQ = 12'h00C;
  localparam logic [11:0] ADDRESS_COARSE_THRESHOLD = 12'h020;
  localparam logic [11:0] ADDRESS_ENERGY_FLOOR = 12'h028;
  localparam logic [11:0] ADDRESS_MEM_ADDR = 12'h030;
  localparam logic [11:0] ADDRESS_UNMAPPED = 12'h3F0;

  // Clocks
  logic clk_core = 1'b0;
  logic pclk = 1'b0;

  always #4.069 clk_core = ~clk_core;

  initial begin
    #3.271;
    forever #10.0 pclk = ~pclk;
  end

  // Every input is driven from time zero
  logic        rst_core_n = 1'b0;
  logic        presetn = 1'b0;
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

  // Misses
  int misses = 0;
  bit checking = 1'b0;

  function automatic void miss(input string text);
    misses++;
    if (misses <= REPORT_LIMIT)
      $display("FOUR-STATE MISS at %0t: %s", $realtime, text);
  endfunction

  always @(negedge pclk)
    if (checking && $isunknown({apb_pready, apb_pslverr}))
      miss($sformatf("apb_pready %b apb_pslverr %b", apb_pready, apb_pslverr));

  always @(negedge clk_core)
    if (checking && $isunknown({irq_done, scan_out}))
      miss($sformatf("irq_done %b scan_out %b", irq_done, scan_out));

  // APB master
  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output logic error);
    int waits = 0;

    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write_data;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;

    do begin
      @(negedge pclk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < APB_TIMEOUT_CYCLES);

    read_data = apb_prdata;
    error = apb_pslverr;
    if (apb_pready !== 1'b1)
      miss($sformatf("access to 0x%03x: no apb_pready after %0d cycles", address, waits));
    else if (!write && $isunknown(apb_prdata))
      miss($sformatf("read of 0x%03x completed with apb_prdata %h", address, apb_prdata));

    @(posedge pclk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input logic expected_error,
                             input logic [31:0] mask = '1);
    logic [31:0] data;
    logic error;
    apb_transfer(1'b0, address, '0, data, error);
    if (error !== expected_error || (data & mask) !== (expected & mask))
      miss($sformatf("read of 0x%03x gave 0x%08x with error %b, expected 0x%08x with error %b",
                     address, data, error, expected, expected_error));
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    apb_transfer(1'b1, address, data, unused, error);
    if (error !== 1'b0)
      miss($sformatf("write to 0x%03x gave error %b", address, error));
  endtask

  // Sequence
  initial begin
    $timeformat(-9, 3, " ns", 0);

    // Resets act at once, so checking starts with the first clock edges.
    #1;
    checking = 1'b1;
    repeat (8) @(posedge pclk);
    #2.3;
    presetn = 1'b1;
    #5.9;
    rst_core_n = 1'b1;
    repeat (10) @(posedge pclk);

    // Local registers
    read_expect(ADDRESS_ID, 32'h5049_0100, 1'b0, 32'hFFFF_FF00);
    read_expect(ADDRESS_ENERGY_FLOOR, 32'd1, 1'b0);
    write_register(ADDRESS_COARSE_THRESHOLD, 32'h1234_5678);
    read_expect(ADDRESS_COARSE_THRESHOLD, 32'h1234_5678, 1'b0);
    write_register(ADDRESS_MEM_ADDR, 32'h0002_0005);
    read_expect(ADDRESS_MEM_ADDR, 32'h0002_0005, 1'b0);
    read_expect(ADDRESS_UNMAPPED, 32'd0, 1'b1);

    // Core registers through the crossing
    read_expect(ADDRESS_STATUS, 32'd0, 1'b0, 32'h0000_001F);
    read_expect(ADDRESS_IRQ, 32'd0, 1'b0);

    // Idle inputs
    repeat (IDLE_CORE_CYCLES) @(posedge clk_core);
    read_expect(ADDRESS_ID, 32'h5049_0100, 1'b0, 32'hFFFF_FF00);

    if (misses > REPORT_LIMIT)
      $display("FOUR-STATE %0d more misses not shown", misses - REPORT_LIMIT);
    if (misses != 0)
      $fatal(1, "FOUR-STATE FAIL: %0d misses", misses);
    $display("FOUR-STATE PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #200us;
    $fatal(1, "FOUR-STATE FAIL: watchdog");
  end

endmodule
