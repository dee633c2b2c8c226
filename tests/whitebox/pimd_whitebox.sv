// White-box checks of pimd, bound into the top-level testbench
`timescale 1ns/1ps

// The checks look at registers inside the design, which the top-level testbench may not do, so
// we bind this module into pimd_tb and let every name that starts with dut resolve upward to the
// bench's instance. Registers are sampled on the falling clk_core edge, half a cycle away from
// every write of the design. With +reset_at_update the checker also asserts the core reset while
// the subtraction unit's first update_valid pulse is high, and ends the run a few cycles later.
module pimd_whitebox;

  localparam logic [1:0] CORE_IDLE = 2'd1;
  localparam logic [2:0] SUBTRACT = 3'd5;
  localparam int RESET_CYCLES = 4;

  wire clk_core = dut.clk_core;
  wire core_rst_n = dut.core_rst_n;

  int failures = 0;

  function automatic void fail(string message);
    failures++;
    $error("WHITEBOX FAIL %0.3f ns: %s", $realtime, message);
  endfunction

  // Crossing of a core access
  // Each clk_core copy of a request field may change only on the edge that ends a CORE_IDLE cycle
  // with request_sync high, and must then hold until the core answers.
  localparam int FIELDS = 4;
  localparam string FIELD_NAMES [FIELDS] = '{"core_write_q", "core_address_q", "core_write_data_q",
                                             "core_memory_address_q"};

  logic [31:0] fields [FIELDS];
  logic [31:0] fields_before [FIELDS];
  logic [31:0] fields_loaded [FIELDS];
  logic        load_before;
  bit          fields_held = 1'b0;
  int          field_loads = 0;

  assign fields[0] = 32'(dut.u_apb_regs.core_write_q);
  assign fields[1] = 32'(dut.u_apb_regs.core_address_q);
  assign fields[2] = dut.u_apb_regs.core_write_data_q;
  assign fields[3] = 32'(dut.u_apb_regs.core_memory_address_q);

  // Answer selects of the core
  // They load in the cycle of core_request, which the crossing raises two cycles after the
  // fields, and are read in the response cycle.
  localparam int SELECTS = 8;
  localparam string SELECT_NAMES [SELECTS] = '{"answer_command_q", "answer_status_q", "answer_irq_q",
                                               "answer_cycles_q", "answer_memory_q", "answer_source_q",
                                               "answer_candidate_low_q", "answer_candidate_high_q"};

  logic [SELECTS-1:0] selects;
  logic [SELECTS-1:0] selects_before;
  logic               request_before;
  int                 requests = 0;

  assign selects = {dut.u_core.answer_candidate_high_q, dut.u_core.answer_candidate_low_q,
                    dut.u_core.answer_source_q, dut.u_core.answer_memory_q, dut.u_core.answer_cycles_q,
                    dut.u_core.answer_irq_q, dut.u_core.answer_status_q, dut.u_core.answer_command_q};

  bit history = 1'b0;

  always @(negedge clk_core) begin
    if (core_rst_n !== 1'b1) begin
      history = 1'b0;
      fields_held = 1'b0;
    end else begin
      if (history) begin
        for (int i = 0; i < FIELDS; i++)
          if (fields[i] !== fields_before[i] && !load_before)
            fail($sformatf("crossing: %s changed with no synchronized request (0x%0h to 0x%0h)",
                           FIELD_NAMES[i], fields_before[i], fields[i]));
        for (int i = 0; i < SELECTS; i++)
          if (selects[i] !== selects_before[i] && !request_before)
            fail($sformatf("core: %s changed with no core_request (%b to %b)",
                           SELECT_NAMES[i], selects_before[i], selects[i]));
        if (load_before) begin
          fields_loaded = fields;
          fields_held = 1'b1;
          field_loads++;
        end
        if (request_before)
          requests++;
      end

      if (fields_held) begin
        for (int i = 0; i < FIELDS; i++)
          if (fields[i] !== fields_loaded[i])
            fail($sformatf("crossing: %s changed between its load and the response (0x%0h to 0x%0h)",
                           FIELD_NAMES[i], fields_loaded[i], fields[i]));
        if (dut.u_core.core_response === 1'b1)
          fields_held = 1'b0;
      end

      fields_before = fields;
      load_before = dut.u_apb_regs.core_state_q == CORE_IDLE && dut.u_apb_regs.request_sync === 1'b1;
      selects_before = selects;
      request_before = dut.u_core.core_request === 1'b1;
      history = 1'b1;
    end
  end

  // update_valid in the core reset
  // The subtraction unit writes the candidate file through W1 with update_valid, so it must be
  // low from the moment the core reset is asserted.
  wire update_valid = dut.u_core.u_subtract.update_valid;
  int  reset_samples = 0;

  task automatic check_update_valid();
    reset_samples++;
    if (update_valid !== 1'b0)
      fail($sformatf("subtraction unit: update_valid not low in the core reset (%b)", update_valid));
  endtask

  always @(negedge core_rst_n) begin
    #0.1;
    if (core_rst_n === 1'b0)
      check_update_valid();
  end

  always @(posedge clk_core) begin
    #0.1;
    if (core_rst_n === 1'b0)
      check_update_valid();
  end

  // Core reset at a subtraction update
  // The reset is forced on the design's port, so the bench's own pin state is left as it is.
  // The bench's run can't go on from there, so the checker ends it after RESET_CYCLES.
  bit reset_at_update = 1'b0;
  bit reset_done = 1'b0;

  initial begin : update_reset
    if ($test$plusargs("reset_at_update")) begin
      reset_at_update = 1'b1;
      forever begin
        @(negedge clk_core);
        if (dut.u_core.state == SUBTRACT && update_valid === 1'b1)
          break;
      end
      $display("whitebox: core reset at a subtraction update, %0.3f ns", $realtime);
      force dut.rst_core_n = 1'b0;
      repeat (RESET_CYCLES) @(posedge clk_core);
      #1;
      reset_done = 1'b1;
      $finish;
    end
  end

  // Result
  final begin
    if (field_loads == 0)
      fail("crossing: no core access was loaded in the run");
    if (reset_samples == 0)
      fail("subtraction unit: update_valid was never sampled in a core reset");
    if (reset_at_update && !reset_done)
      fail("subtraction unit: the run ended before the first update");
    if (failures == 0)
      $display("WHITEBOX PASS: %0d field loads, %0d core requests, %0d update_valid samples in reset",
               field_loads, requests, reset_samples);
    else
      $display("WHITEBOX FAIL: %0d checks failed", failures);
  end

endmodule

bind pimd_tb pimd_whitebox whitebox ();
