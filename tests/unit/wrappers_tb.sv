// Unit testbench for the SRAM, reset synchronizer, synchronizer and clock gate wrappers
module wrappers_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic enable = 1'b0;
  logic write = 1'b0;
  logic [8:0]  address = '0;
  logic [63:0] write_data = '0;
  logic [63:0] read_data;
  logic [7:0]  short_address = '0;
  logic [31:0] short_write_data = '0;
  logic [31:0] short_read_data;
  logic        rst_n_out;
  logic [2:0]  sync_d = '0;
  logic [2:0]  sync_q;
  logic        gate_enable = 1'b0;
  logic        test_enable = 1'b0;
  logic        gated_clk;
  int          gated_edges = 0;
  int          errors = 0;

  always #4 clk = ~clk;

  pimd_sram_512x64 u_wide (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (read_data)
  );

  pimd_sram_256x32 u_short (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (short_address),
    .write_data (short_write_data),
    .read_data  (short_read_data)
  );

  pimd_reset_sync u_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n_out)
  );

  pimd_sync2 #(
    .WIDTH (3)
  ) u_sync (
    .clk   (clk),
    .rst_n (rst_n_out),
    .d     (sync_d),
    .q     (sync_q)
  );

  pimd_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  always @(posedge gated_clk) gated_edges++;

  task automatic check(bit condition, string what);
    if (!condition) begin
      $error("%s", what);
      errors++;
    end
  endtask

  // Memory request presented for one cycle
  task automatic request(bit is_write, int word, logic [63:0] data);
    enable           = 1'b1;
    write            = is_write;
    address          = 9'(word);
    short_address    = 8'(word);
    write_data       = data;
    short_write_data = data[31:0];
    @(negedge clk);
    enable = 1'b0;
    write  = 1'b0;
  endtask

  initial begin
    // Reset release takes two edges, assertion is immediate
    @(negedge clk);
    check(rst_n_out === 1'b0 && sync_q === 3'b000, "reset values");
    rst_n = 1'b1;
    @(negedge clk);
    check(rst_n_out === 1'b0, "reset released after one edge");
    @(negedge clk);
    check(rst_n_out === 1'b1, "reset not released after two edges");
    #1 rst_n = 1'b0;
    #1 check(rst_n_out === 1'b0, "reset assertion not immediate");
    @(negedge clk);
    rst_n = 1'b1;
    test_mode = 1'b1;
    #1 check(rst_n_out === 1'b1, "test mode bypass");
    rst_n = 1'b0;
    #1 check(rst_n_out === 1'b0, "test mode bypass on assertion");
    rst_n = 1'b1;
    test_mode = 1'b0;
    repeat (2) @(negedge clk);

    // Synchronizer delay
    sync_d = 3'b101;
    @(negedge clk);
    check(sync_q === 3'b000, "synchronizer passed data after one edge");
    @(negedge clk);
    check(sync_q === 3'b101, "synchronizer delay is not two edges");

    // Memory read data in the second cycle after the request
    request(1'b1, 5, 64'h0123_4567_89ab_cdef);
    request(1'b1, 6, 64'hfedc_ba98_7654_3210);
    request(1'b0, 5, '0);
    check(read_data !== 64'h0123_4567_89ab_cdef, "read data one cycle early");
    @(negedge clk);
    check(read_data === 64'h0123_4567_89ab_cdef, "512x64 read data not in the second cycle");
    check(short_read_data === 32'h89ab_cdef, "256x32 read data not in the second cycle");
    request(1'b0, 6, '0);
    @(negedge clk);
    check(read_data === 64'hfedc_ba98_7654_3210, "512x64 second word");
    check(short_read_data === 32'h7654_3210, "256x32 second word");

    // Clock gate passes the edges it is enabled for, and every edge in test
    gated_edges = 0;
    gate_enable = 1'b1;
    repeat (3) @(negedge clk);
    gate_enable = 1'b0;
    repeat (3) @(negedge clk);
    check(gated_edges == 3, $sformatf("%0d gated edges, expected 3", gated_edges));
    test_enable = 1'b1;
    repeat (4) @(negedge clk);
    check(gated_edges == 7, $sformatf("%0d gated edges in test, expected 7", gated_edges));

    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
      $fatal(1, "%0d errors", errors);
    end
    $finish;
  end

endmodule
