// Scan shift through every chain of the stitched netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 4;
  localparam real SCAN_PERIOD_NS = 50.0;

  // One scan clock drives both clock ports in phase
  logic scan_clock = 1'b0;
  always #(SCAN_PERIOD_NS / 2.0) scan_clock = ~scan_clock;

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
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  pimd dut (
    .clk_core (scan_clock),
    .pclk     (scan_clock),
    .*
  );

  // Chain lengths from the netlist
  int lengths [CHAINS];
  int longest = 0;

  initial begin
    int chains;
    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS)
      $fatal(1, "SCAN SHIFT FAIL: +chains=%0d expected", CHAINS);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain]) || lengths[chain] < 1)
        $fatal(1, "SCAN SHIFT FAIL: no +length%0d", chain);
      if (lengths[chain] > longest)
        longest = lengths[chain];
    end
  end

  // Pattern and history
  // Each chain gets its own 31-bit maximal-length sequence, and the run is long
  // enough that every chain passes more than its own length of it after the flush.
  logic [30:0] lfsr [CHAINS];
  logic [CHAINS-1:0] sent [$];
  logic [CHAINS-1:0] seen [$];

  initial begin
    int cycles;
    int misses [CHAINS];
    int unknown [CHAINS];
    int total;

    for (int chain = 0; chain < CHAINS; chain++)
      lfsr[chain] = 31'h1234567 * (chain + 3) + 31'h5A5;
    #1;
    cycles = 2 * longest + 64;
    total = 0;

    // Inputs change and outputs are sampled in the low phase, away from the shifting edge.
    repeat (cycles) begin
      @(negedge scan_clock);
      seen.push_back(scan_out);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = lfsr[chain][30];
        lfsr[chain] = {lfsr[chain][29:0], lfsr[chain][30] ^ lfsr[chain][27]};
      end
      sent.push_back(scan_in);
    end

    // A bit sent in cycle k must come out in cycle k + length, and nothing may be unknown after the flush.
    for (int chain = 0; chain < CHAINS; chain++) begin
      misses[chain] = 0;
      unknown[chain] = 0;
      for (int cycle = lengths[chain]; cycle < cycles; cycle++) begin
        if ($isunknown(seen[cycle][chain]))
          unknown[chain]++;
        else if (seen[cycle][chain] !== sent[cycle - lengths[chain]][chain])
          misses[chain]++;
      end
      $display("SCAN SHIFT chain %0d: length %0d, %0d bits compared, %0d unknown, %0d wrong", chain,
               lengths[chain], cycles - lengths[chain], unknown[chain], misses[chain]);
      if (unknown[chain] + misses[chain] != 0) begin
        report_delay(chain, cycles);
        total += unknown[chain] + misses[chain];
      end
    end

    if (total != 0)
      $fatal(1, "SCAN SHIFT FAIL: %0d bits unknown or wrong", total);
    $display("SCAN SHIFT PASS");
    $finish;
  end

  // The delay at which the output does follow the input, for the report of a miss
  function automatic void report_delay(input int chain, input int cycles);
    for (int delay = 1; delay < cycles - 64; delay++) begin
      bit follows = 1'b1;
      for (int cycle = delay; cycle < cycles && follows; cycle++)
        follows = seen[cycle][chain] === sent[cycle - delay][chain];
      if (follows) begin
        $display("SCAN SHIFT chain %0d: output follows the input after %0d cycles, not %0d",
                 chain, delay, lengths[chain]);
        return;
      end
    end
    $display("SCAN SHIFT chain %0d: output follows the input at no delay", chain);
  endfunction

  // Watchdog
  initial begin
    #10ms;
    $fatal(1, "SCAN SHIFT FAIL: watchdog");
  end

endmodule
