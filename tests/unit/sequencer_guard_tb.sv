// Two copies of the sequencer run from one stimulus until presetn falls 0.1 ns before a clk edge in
// copy A and 0.1 ns after it in copy B, at an edge of a command's guard. Copy A then takes copy
// B's value on some of the bits in which the two differ, a state that presetn can leave when it
// reaches the flops of one edge at different times. Copy A must then enter every state with its
// own start pulse and run a later measurement to DONE.
module sequencer_guard_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int FULL_SWEEP_BITS = 8;
  localparam int RANDOM_SUBSETS = 64;
  localparam int MESSAGE_LIMIT = 60;
  localparam int EDGE_MESSAGE_LIMIT = 2;
  localparam int STOP_LIMIT = 400;
  localparam int MEASUREMENT_LIMIT = 400;
  localparam int ANSWER_LIMIT = 6;
  localparam int EDGES_AFTER_GUARD = 3;
  localparam realtime PRESETN_LOW = 80.0;

  localparam logic [2:0] IDLE     = 3'd0;
  localparam logic [2:0] ARMED    = 3'd1;
  localparam logic [2:0] CAPTURE  = 3'd2;
  localparam logic [2:0] COARSE   = 3'd3;
  localparam logic [2:0] FINE     = 3'd4;
  localparam logic [2:0] SUBTRACT = 3'd5;
  localparam logic [2:0] DONE     = 3'd6;
  localparam logic [2:0] RESTORE  = 3'd7;

  // Settings as the register file holds them
  localparam logic [31:0] COARSE_THRESHOLD = 32'h0000_0400;
  localparam logic [31:0] FINE_THRESHOLD   = 32'd1000;
  localparam logic [31:0] ENERGY_FLOOR     = 32'h0000_0010;
  localparam logic [15:0] VELOCITY         = 16'h0123;

  // Stand-in units
  localparam int CAPTURE_START_CYCLES = 4;
  localparam int CAPTURE_DONE_CYCLES = 12;
  localparam int RESTORE_CYCLES = 6;
  localparam int COARSE_BUSY_CYCLES = 24;
  localparam int FINE_BUSY_CYCLES = 8;
  localparam int REPORT_CYCLES = 3;
  localparam int SUBTRACT_CYCLES = 8;
  localparam logic [31:0] FIRST_BEST_POWER = 32'd5000;
  localparam logic [31:0] LATER_BEST_POWER = 32'd200;

  typedef logic [1023:0] flat_t;

  // Options
  real clock_period = 6.510;
  int  mix = 1;

  // Clock
  logic clk = 1'b0;

  initial begin
    #1;
    forever begin
      #(clock_period / 2.0) clk = 1'b1;
      #(clock_period / 2.0) clk = 1'b0;
    end
  end

  // Resets, one pair a copy
  logic rst_n [2] = '{1'b1, 1'b1};
  logic presetn [2] = '{1'b1, 1'b1};

  // Commands as the core's decode gives them. The bits are held after command_valid, as the
  // core's request fields are.
  logic command_valid = 1'b0;
  logic command_start = 1'b0;
  logic command_rerun = 1'b0;
  logic command_abort = 1'b0;

  // Run bookkeeping
  string context_text = "";
  string first_failure = "";
  bit    run_failed = 1'b0;
  int    runs = 0;
  int    failed_runs = 0;
  int    messages_left = MESSAGE_LIMIT;
  int    edge_messages_left = EDGE_MESSAGE_LIMIT;

  // Only the first failure of a run is reported, because the later ones follow from it, and only
  // the first two runs that fail at each split edge.
  task automatic fail(string message);
    if (!run_failed) begin
      run_failed = 1'b1;
      failed_runs++;
      if (first_failure == "") begin
        first_failure = $sformatf("%s: %s", context_text, message);
      end
      if (messages_left > 0 && edge_messages_left > 0) begin
        messages_left--;
        edge_messages_left--;
        $error("%s: %s", context_text, message);
      end
    end
  endtask

  function automatic string state_name(logic [2:0] state);
    case (state)
      IDLE:     return "IDLE";
      ARMED:    return "ARMED";
      CAPTURE:  return "CAPTURE";
      COARSE:   return "COARSE";
      FINE:     return "FINE";
      SUBTRACT: return "SUBTRACT";
      DONE:     return "DONE";
      RESTORE:  return "RESTORE";
      default:  return $sformatf("%b", state);
    endcase
  endfunction

  // Devices under test
  for (genvar c = 0; c < 2; c++) begin : copy
    logic        pclk_domain_ready;
    logic [31:0] settings_coarse_threshold;
    logic [31:0] settings_fine_threshold;
    logic [31:0] settings_energy_floor;
    logic [15:0] settings_velocity;
    logic        command_done;
    logic        command_error;
    logic [31:0] coarse_threshold;
    logic [31:0] energy_floor;
    logic [15:0] velocity;
    logic        capture_started;
    logic        capture_done;
    logic        restore_done;
    logic        engine_idle;
    logic        best_valid;
    logic [31:0] best_power;
    logic        report_valid;
    logic        subtract_done;
    logic [2:0]  state;
    logic        capture_arm;
    logic        capture_abort;
    logic        clear_search;
    logic        pass_coarse;
    logic        pass_fine;
    logic        coarse_start;
    logic        round_start;
    logic        subtract_start;
    logic        result_write;
    logic        capture_valid;
    logic        low_energy;
    logic        hits_visible;
    logic [3:0]  sources;
    logic [15:0] coarse_cycles;
    logic        irq_done;

    pimd_reset_sync u_pclk_state_sync (.clk(clk), .rst_n_in(presetn[c]), .test_mode(1'b0), .rst_n_out(pclk_domain_ready));

    // The register file returns to its reset values at once when presetn falls.
    assign settings_coarse_threshold = presetn[c] ? COARSE_THRESHOLD : 32'd0;
    assign settings_fine_threshold   = presetn[c] ? FINE_THRESHOLD : 32'd0;
    assign settings_energy_floor     = presetn[c] ? ENERGY_FLOOR : 32'd1;
    assign settings_velocity         = presetn[c] ? VELOCITY : 16'd0;

    pimd_sequencer u_sequencer (
      .clk                       (clk),
      .rst_n                     (rst_n[c]),
      .command_valid             (command_valid),
      .command_start             (command_start),
      .command_rerun             (command_rerun),
      .command_abort             (command_abort),
      .irq_clear                 (1'b0),
      .pclk_domain_ready         (pclk_domain_ready),
      .command_done              (command_done),
      .command_error             (command_error),
      .settings_coarse_threshold (settings_coarse_threshold),
      .settings_fine_threshold   (settings_fine_threshold),
      .settings_energy_floor     (settings_energy_floor),
      .settings_velocity         (settings_velocity),
      .coarse_threshold          (coarse_threshold),
      .energy_floor              (energy_floor),
      .velocity                  (velocity),
      .capture_started           (capture_started),
      .capture_done              (capture_done),
      .restore_done              (restore_done),
      .engine_idle               (engine_idle),
      .best_valid                (best_valid),
      .best_power                (best_power),
      .report_valid              (report_valid),
      .report_low_energy         (1'b0),
      .subtract_done             (subtract_done),
      .any_live                  (1'b1),
      .state                     (state),
      .capture_arm               (capture_arm),
      .capture_abort             (capture_abort),
      .clear_search              (clear_search),
      .pass_coarse               (pass_coarse),
      .pass_fine                 (pass_fine),
      .coarse_start              (coarse_start),
      .round_start               (round_start),
      .subtract_start            (subtract_start),
      .result_write              (result_write),
      .capture_valid             (capture_valid),
      .low_energy                (low_energy),
      .hits_visible              (hits_visible),
      .sources                   (sources),
      .coarse_cycles             (coarse_cycles),
      .irq_done                  (irq_done)
    );

    // Stand-in capture front
    // Counting starts when capture_arm rises, so a capture that was never armed never ends.
    logic capture_arm_q;
    int   capture_cycles;

    always @(posedge clk or negedge rst_n[c]) begin
      if (!rst_n[c]) begin
        capture_arm_q <= 1'b0;
        capture_started <= 1'b0;
        capture_done <= 1'b0;
        capture_cycles = 0;
      end else begin
        capture_arm_q <= capture_arm;
        capture_started <= 1'b0;
        capture_done <= 1'b0;
        if (!capture_arm) begin
          capture_cycles = 0;
        end else if ((!capture_arm_q || capture_cycles != 0) && capture_cycles <= CAPTURE_DONE_CYCLES) begin
          capture_cycles++;
          capture_started <= capture_cycles == CAPTURE_START_CYCLES;
          capture_done <= capture_cycles == CAPTURE_DONE_CYCLES;
        end
      end
    end

    // Stand-in restore copy
    int restore_cycles;

    always @(posedge clk or negedge rst_n[c]) begin
      if (!rst_n[c]) begin
        restore_done <= 1'b0;
        restore_cycles = 0;
      end else begin
        restore_cycles = state == RESTORE ? restore_cycles + 1 : 0;
        restore_done <= restore_cycles == RESTORE_CYCLES;
      end
    end

    // Stand-in engine
    // A pass is busy for a few cycles after its start pulse. A pass state entered without one
    // keeps engine_idle low, so it never drains.
    int         busy_cycles;
    int         round_number;
    logic [2:0] previous_state;
    logic       pass_started_q;
    logic       pass_started;

    assign pass_started = coarse_start || round_start || (pass_started_q && state == previous_state);
    assign engine_idle = !(coarse_start || round_start || busy_cycles != 0)
                      && (!(pass_coarse || pass_fine) || pass_started);
    assign best_valid = round_number != 0 && !round_start && busy_cycles == 0;
    assign best_power = round_number == 1 ? FIRST_BEST_POWER : LATER_BEST_POWER;

    always @(posedge clk or negedge rst_n[c]) begin
      if (!rst_n[c]) begin
        busy_cycles <= 0;
        round_number <= 0;
        previous_state <= IDLE;
        pass_started_q <= 1'b0;
      end else begin
        previous_state <= state;
        pass_started_q <= pass_started;
        if (coarse_start) begin
          busy_cycles <= COARSE_BUSY_CYCLES;
        end else if (round_start) begin
          busy_cycles <= FINE_BUSY_CYCLES;
        end else if (busy_cycles != 0) begin
          busy_cycles <= busy_cycles - 1;
        end
        if (clear_search) begin
          round_number <= 0;
        end else if (round_start) begin
          round_number <= round_number + 1;
        end
      end
    end

    // Stand-in subtraction unit
    int subtract_cycles;

    always @(posedge clk or negedge rst_n[c]) begin
      if (!rst_n[c]) begin
        report_valid <= 1'b0;
        subtract_done <= 1'b0;
        subtract_cycles = 0;
      end else begin
        report_valid <= 1'b0;
        subtract_done <= 1'b0;
        if (subtract_start) begin
          subtract_cycles = 1;
        end else if (subtract_cycles != 0) begin
          subtract_cycles++;
        end
        if (subtract_cycles == REPORT_CYCLES) begin
          report_valid <= 1'b1;
        end
        if (subtract_cycles == SUBTRACT_CYCLES) begin
          subtract_done <= 1'b1;
          subtract_cycles = 0;
        end
      end
    end
  end

  // Copy A as seen in one cycle
  typedef struct {
    logic [2:0]  state;
    logic        capture_arm;
    logic        capture_abort;
    logic        clear_search;
    logic        coarse_start;
    logic        round_start;
    logic        subtract_start;
    logic        capture_valid;
    logic        low_energy;
    logic        hits_visible;
    logic [3:0]  sources;
    logic        irq_done;
    logic        command_done;
    logic        command_error;
    logic [31:0] coarse_threshold;
    logic [31:0] fine_threshold;
    logic [31:0] energy_floor;
    logic [15:0] velocity;
  } view_t;

  function automatic view_t view_of_copy_a();
    view_t view;
    view.state = copy[0].state;
    view.capture_arm = copy[0].capture_arm;
    view.capture_abort = copy[0].capture_abort;
    view.clear_search = copy[0].clear_search;
    view.coarse_start = copy[0].coarse_start;
    view.round_start = copy[0].round_start;
    view.subtract_start = copy[0].subtract_start;
    view.capture_valid = copy[0].capture_valid;
    view.low_energy = copy[0].low_energy;
    view.hits_visible = copy[0].hits_visible;
    view.sources = copy[0].sources;
    view.irq_done = copy[0].irq_done;
    view.command_done = copy[0].command_done;
    view.command_error = copy[0].command_error;
    view.coarse_threshold = copy[0].coarse_threshold;
    view.fine_threshold = copy[0].u_sequencer.fine_threshold;
    view.energy_floor = copy[0].energy_floor;
    view.velocity = copy[0].velocity;
    return view;
  endfunction

  // State entries and start pulses
  function automatic string entry_problem(view_t earlier, view_t now);
    bit    entered = now.state != earlier.state;
    string from = state_name(earlier.state);
    if (now.coarse_start && !(entered && now.state == COARSE)) begin
      return "coarse_start without entering COARSE";
    end
    if (now.round_start && !(entered && now.state == FINE)) begin
      return "round_start without entering FINE";
    end
    if (now.subtract_start && !(entered && now.state == SUBTRACT)) begin
      return "subtract_start without entering SUBTRACT";
    end
    if (now.clear_search && !(entered && (now.state == ARMED || now.state == RESTORE))) begin
      return "clear_search without entering ARMED or RESTORE";
    end
    if (!entered) begin
      return "";
    end
    case (now.state)
      IDLE: begin
        if (!now.capture_abort) begin
          return {"IDLE entered from ", from, " without capture_abort"};
        end
      end
      ARMED: begin
        if (earlier.state != IDLE && earlier.state != DONE) begin
          return {"ARMED entered from ", from};
        end
        if (!now.clear_search) begin
          return "ARMED entered without clear_search";
        end
        if (!now.capture_arm) begin
          return "ARMED entered without capture_arm";
        end
      end
      CAPTURE: begin
        if (earlier.state != ARMED) begin
          return {"CAPTURE entered from ", from};
        end
        if (!now.capture_arm) begin
          return "CAPTURE entered without capture_arm";
        end
      end
      COARSE: begin
        if (earlier.state != CAPTURE && earlier.state != RESTORE) begin
          return {"COARSE entered from ", from};
        end
        if (!now.coarse_start) begin
          return "COARSE entered without coarse_start";
        end
      end
      FINE: begin
        if (earlier.state != COARSE && earlier.state != SUBTRACT) begin
          return {"FINE entered from ", from};
        end
        if (!now.round_start) begin
          return "FINE entered without round_start";
        end
      end
      SUBTRACT: begin
        if (earlier.state != FINE) begin
          return {"SUBTRACT entered from ", from};
        end
        if (!now.subtract_start) begin
          return "SUBTRACT entered without subtract_start";
        end
      end
      DONE: begin
        if (earlier.state != FINE && earlier.state != SUBTRACT) begin
          return {"DONE entered from ", from};
        end
        if (!now.irq_done) begin
          return "DONE entered without irq_done";
        end
      end
      RESTORE: begin
        if (earlier.state != IDLE && earlier.state != DONE) begin
          return {"RESTORE entered from ", from};
        end
        if (!now.clear_search) begin
          return "RESTORE entered without clear_search";
        end
        if (!now.capture_valid) begin
          return "RESTORE entered without capture valid";
        end
      end
      default: ;
    endcase
    return "";
  endfunction

  // Command answers
  // A command either acts in full or has no effect at all, and command_error says which. An
  // accepted START or RERUN runs with the settings that the register file holds.
  typedef enum {START, RERUN, ABORT} command_t;
  typedef enum {ACCEPT, REFUSE, EITHER} expectation_t;

  command_t     command_kind = START;
  expectation_t command_expected = ACCEPT;
  int           commands_waiting = 0;

  function automatic string command_name(command_t kind);
    case (kind)
      START:   return "START";
      RERUN:   return "RERUN";
      default: return "ABORT";
    endcase
  endfunction

  function automatic string answer_problem(view_t earlier, view_t now);
    string name = command_name(command_kind);
    bit    accepted = !now.command_error;
    if (command_expected == ACCEPT && !accepted) begin
      return {name, " refused in ", state_name(earlier.state)};
    end
    if (command_expected == REFUSE && accepted) begin
      return {name, " accepted in ", state_name(earlier.state)};
    end
    if (accepted) begin
      case (command_kind)
        START: begin
          if (now.state != ARMED || !now.clear_search || now.capture_valid || now.sources != 0
              || now.irq_done || now.low_energy || now.hits_visible) begin
            return $sformatf({"START accepted, but state %s, clear_search %b, capture valid %b, sources %0d, ",
                              "irq_done %b, low energy %b, hits visible %b"}, state_name(now.state), now.clear_search,
                             now.capture_valid, now.sources, now.irq_done, now.low_energy, now.hits_visible);
          end
        end
        RERUN: begin
          if (now.state != RESTORE || !now.clear_search || !now.capture_valid || now.sources != 0
              || now.irq_done || now.low_energy || now.hits_visible) begin
            return $sformatf({"RERUN accepted, but state %s, clear_search %b, capture valid %b, sources %0d, ",
                              "irq_done %b, low energy %b, hits visible %b"}, state_name(now.state), now.clear_search,
                             now.capture_valid, now.sources, now.irq_done, now.low_energy, now.hits_visible);
          end
        end
        default: begin
          if (now.state != IDLE || !now.capture_abort || now.irq_done) begin
            return $sformatf("ABORT accepted, but state %s, capture_abort %b, irq_done %b",
                             state_name(now.state), now.capture_abort, now.irq_done);
          end
        end
      endcase
      if (command_kind != ABORT
          && (now.coarse_threshold !== COARSE_THRESHOLD || now.fine_threshold !== FINE_THRESHOLD
              || now.energy_floor !== ENERGY_FLOOR || now.velocity !== VELOCITY)) begin
        return $sformatf("%s accepted with the settings copies %h %h %h %h", name, now.coarse_threshold,
                         now.fine_threshold, now.energy_floor, now.velocity);
      end
      return "";
    end
    if (command_kind == ABORT) begin
      if (now.capture_abort || (now.state == IDLE && earlier.state != IDLE)) begin
        return $sformatf("ABORT refused, but state %s, capture_abort %b", state_name(now.state),
                         now.capture_abort);
      end
      return "";
    end
    if (now.clear_search) begin
      return {name, " refused, but clear_search is high"};
    end
    if ((earlier.state == IDLE || earlier.state == DONE)
        && (now.state != earlier.state || now.capture_valid != earlier.capture_valid
            || now.sources != earlier.sources || now.irq_done != earlier.irq_done
            || now.hits_visible != earlier.hits_visible)) begin
      return $sformatf("%s refused in %s, but state %s, capture valid %b, sources %0d, irq_done %b, hits visible %b",
                       name, state_name(earlier.state), state_name(now.state), now.capture_valid, now.sources,
                       now.irq_done, now.hits_visible);
    end
    return "";
  endfunction

  // Monitor of copy A
  bit      monitoring = 1'b0;
  view_t   last_view;
  realtime answer_time = 0.0;

  always @(negedge clk) begin
    view_t view;
    string problem;
    if (monitoring && rst_n[0] === 1'b1) begin
      view = view_of_copy_a();
      problem = entry_problem(last_view, view);
      if (problem != "") begin
        fail(problem);
      end
      if (view.command_done) begin
        if (commands_waiting == 0) begin
          fail("command_done with no command waiting");
        end else begin
          commands_waiting--;
          answer_time = $realtime;
          problem = answer_problem(last_view, view);
          if (problem != "") begin
            fail(problem);
          end
        end
      end
      last_view = view;
    end
  end

  // Command issue
  // command_done must come exactly once, within a few cycles.
  task automatic issue_command(command_t kind, expectation_t expected);
    @(negedge clk);
    command_kind = kind;
    command_expected = expected;
    commands_waiting++;
    command_valid = 1'b1;
    command_start = kind == START;
    command_rerun = kind == RERUN;
    command_abort = kind == ABORT;
    @(negedge clk);
    command_valid = 1'b0;
    repeat (ANSWER_LIMIT) @(negedge clk);
    if (commands_waiting != 0) begin
      fail($sformatf("no command_done for %s within %0d cycles", command_name(kind), ANSWER_LIMIT));
      commands_waiting = 0;
    end
  endtask

  task automatic wait_for_state(logic [2:0] wanted, int limit, string purpose);
    for (int cycle = 0; cycle < limit; cycle++) begin
      @(negedge clk);
      if (copy[0].state == wanted) begin
        return;
      end
    end
    fail($sformatf("%s: no %s within %0d cycles, state %s", purpose, state_name(wanted), limit,
                   state_name(copy[0].state)));
  endtask

  task automatic wait_until_stopped(int limit);
    for (int cycle = 0; cycle < limit; cycle++) begin
      @(negedge clk);
      if (copy[0].state == IDLE || copy[0].state == DONE) begin
        return;
      end
    end
    fail($sformatf("neither IDLE nor DONE within %0d cycles of the release, state %s", limit,
                   state_name(copy[0].state)));
  endtask

  // Register list
  // The sequencer's flops that releases 1.0 to 2.2 have in common, packed into one vector a copy.
  // Widths come from the variables.
  flat_t state_a;
  flat_t state_b;
  flat_t mixed_state;
  string register_names [$];
  int    register_offsets [$];
  int    register_widths [$];
  int    packed_width;

  `define PACK_REGISTER(name) \
    begin \
      register_names.push_back(`"name`"); \
      register_offsets.push_back(packed_width); \
      register_widths.push_back($bits(copy[0].u_sequencer.name)); \
      state_a |= flat_t'(copy[0].u_sequencer.name) << packed_width; \
      state_b |= flat_t'(copy[1].u_sequencer.name) << packed_width; \
      packed_width += $bits(copy[0].u_sequencer.name); \
    end

  // A released variable keeps the forced value until its flop next loads.
  `define MIX_REGISTER(name) \
    begin \
      if ((((state_a ^ mixed_state) >> packed_width) & ((flat_t'(1) << $bits(copy[0].u_sequencer.name)) - 1)) != 0) begin \
        force copy[0].u_sequencer.name = mixed_state >> packed_width; \
        release copy[0].u_sequencer.name; \
      end \
      packed_width += $bits(copy[0].u_sequencer.name); \
    end

  function automatic void pack_registers();
    `PACK_REGISTER(state_q)
    `PACK_REGISTER(pending_q)
    `PACK_REGISTER(guard_count_q)
    `PACK_REGISTER(guard_ok_q)
    `PACK_REGISTER(start_q)
    `PACK_REGISTER(rerun_q)
    `PACK_REGISTER(abort_q)
    `PACK_REGISTER(command_done)
    `PACK_REGISTER(command_error)
    `PACK_REGISTER(coarse_threshold)
    `PACK_REGISTER(fine_threshold)
    `PACK_REGISTER(energy_floor)
    `PACK_REGISTER(velocity)
    `PACK_REGISTER(drain_count_q)
    `PACK_REGISTER(subtract_finished_q)
    `PACK_REGISTER(capture_abort)
    `PACK_REGISTER(clear_search)
    `PACK_REGISTER(coarse_start)
    `PACK_REGISTER(round_start)
    `PACK_REGISTER(subtract_start)
    `PACK_REGISTER(capture_valid)
    `PACK_REGISTER(low_energy)
    `PACK_REGISTER(sources)
    `PACK_REGISTER(hits_visible)
    `PACK_REGISTER(coarse_cycles)
    `PACK_REGISTER(irq_done)
  endfunction

  task automatic mix_registers();
    packed_width = 0;
    `MIX_REGISTER(state_q)
    `MIX_REGISTER(pending_q)
    `MIX_REGISTER(guard_count_q)
    `MIX_REGISTER(guard_ok_q)
    `MIX_REGISTER(start_q)
    `MIX_REGISTER(rerun_q)
    `MIX_REGISTER(abort_q)
    `MIX_REGISTER(command_done)
    `MIX_REGISTER(command_error)
    `MIX_REGISTER(coarse_threshold)
    `MIX_REGISTER(fine_threshold)
    `MIX_REGISTER(energy_floor)
    `MIX_REGISTER(velocity)
    `MIX_REGISTER(drain_count_q)
    `MIX_REGISTER(subtract_finished_q)
    `MIX_REGISTER(capture_abort)
    `MIX_REGISTER(clear_search)
    `MIX_REGISTER(coarse_start)
    `MIX_REGISTER(round_start)
    `MIX_REGISTER(subtract_start)
    `MIX_REGISTER(capture_valid)
    `MIX_REGISTER(low_energy)
    `MIX_REGISTER(sources)
    `MIX_REGISTER(hits_visible)
    `MIX_REGISTER(coarse_cycles)
    `MIX_REGISTER(irq_done)
  endtask

  // Subsets of the differing bits
  function automatic int subset_count(int differing);
    return differing <= FULL_SWEEP_BITS ? (1 << differing) : 2 * differing + RANDOM_SUBSETS;
  endfunction

  function automatic flat_t subset_mask(int subset, int positions [$]);
    flat_t       mask = '0;
    int          count = positions.size();
    int unsigned seed = 32'h2545_F491 ^ (subset * 32'h9E37_79B9);
    if (count <= FULL_SWEEP_BITS) begin
      for (int j = 0; j < count; j++) begin
        mask[positions[j]] = subset[j];
      end
    end else if (subset < count) begin
      mask[positions[subset]] = 1'b1;
    end else if (subset < 2 * count) begin
      foreach (positions[j]) begin
        mask[positions[j]] = j != subset - count;
      end
    end else begin
      foreach (positions[j]) begin
        seed ^= seed << 13;
        seed ^= seed >> 17;
        seed ^= seed << 5;
        mask[positions[j]] = seed[16];
      end
    end
    return mask;
  endfunction

  function automatic string bit_name(int position);
    foreach (register_offsets[i]) begin
      if (position >= register_offsets[i] && position < register_offsets[i] + register_widths[i]) begin
        if (register_widths[i] == 1) begin
          return register_names[i];
        end
        return $sformatf("%s[%0d]", register_names[i], position - register_offsets[i]);
      end
    end
    return "?";
  endfunction

  function automatic string subset_text(int subset, int positions [$], flat_t mask);
    string text = "";
    int    taken = 0;
    foreach (positions[j]) begin
      if (mask[positions[j]]) begin
        taken++;
        if (taken <= 6) begin
          text = {text, taken == 1 ? "" : " ", bit_name(positions[j])};
        end
      end
    end
    if (taken > 6) begin
      text = {text, $sformatf(" and %0d more", taken - 6)};
    end
    return $sformatf("subset %0d of %0d {%s} of %0d differing bits", subset,
                     subset_count(positions.size()), text, positions.size());
  endfunction

  // Split at one edge
  // Copy A's presetn falls 0.1 ns before the edge and copy B's 0.1 ns after it. Copy A then takes
  // copy B's value on the chosen bits, and copy B is held in reset for the rest of the run.
  int differing_bits;

  task automatic split_at(realtime edge_time, int subset);
    int    positions [$];
    flat_t mask;

    #(edge_time - 0.1 - $realtime);
    presetn[0] = 1'b0;
    #0.2;
    presetn[1] = 1'b0;
    #0.1;

    state_a = '0;
    state_b = '0;
    packed_width = 0;
    register_names.delete();
    register_offsets.delete();
    register_widths.delete();
    pack_registers();
    for (int position = 0; position < packed_width; position++) begin
      if (state_a[position] !== state_b[position]) begin
        positions.push_back(position);
      end
    end
    differing_bits = positions.size();
    if (mix) begin
      mask = subset_mask(subset, positions);
      mixed_state = state_a ^ ((state_a ^ state_b) & mask);
      context_text = {context_text, ", ", subset_text(subset, positions, mask)};
      mix_registers();
    end else begin
      context_text = {context_text, $sformatf(", no mixing, %0d differing bits", positions.size())};
    end

    rst_n[1] = 1'b0;
    #(PRESETN_LOW - 0.3);
    presetn[0] = 1'b1;
  endtask

  // Cases
  localparam int CASES = 5;

  function automatic string case_name(int case_index);
    case (case_index)
      0:       return "START in IDLE";
      1:       return "START in DONE";
      2:       return "RERUN in DONE";
      3:       return "RERUN in IDLE with capture valid";
      default: return "ABORT while running";
    endcase
  endfunction

  int guard_end = 0;

  function automatic string edge_name(int edge_index);
    if (edge_index < 0) begin
      return "reference run";
    end
    if (edge_index == 0) begin
      return "edge 0 (command sample)";
    end
    if (edge_index < guard_end) begin
      return $sformatf("edge %0d (guard)", edge_index);
    end
    if (edge_index == guard_end) begin
      return $sformatf("edge %0d (guard end)", edge_index);
    end
    return $sformatf("edge %0d (%0d after the guard)", edge_index, edge_index - guard_end);
  endfunction

  // One run
  // Both copies start from reset and are brought to the state of the case. The command under test
  // is then split at one edge, and after presetn's release copy A must stop and run a new
  // measurement from START to DONE.
  int run_number = 0;

  task automatic run_case(int case_index, int edge_index, int subset);
    command_t     kind;
    expectation_t expected;
    realtime      sample_time;
    int           number;

    @(negedge clk);
    monitoring = 1'b0;
    rst_n = '{1'b0, 1'b0};
    presetn = '{1'b0, 1'b0};
    command_valid = 1'b0;
    commands_waiting = 0;
    run_failed = 1'b0;
    run_number++;
    number = run_number;
    context_text = $sformatf("%s, %s", case_name(case_index), edge_name(edge_index));
    repeat (3) @(negedge clk);
    rst_n = '{1'b1, 1'b1};
    presetn = '{1'b1, 1'b1};
    last_view = view_of_copy_a();
    monitoring = 1'b1;
    repeat (4) @(negedge clk);

    // Watchdog
    fork
      begin
        #50us;
        if (run_number == number) begin
          $fatal(1, "sequencer_guard_tb: %s: run hangs", context_text);
        end
      end
    join_none

    // State of the case
    if (case_index != 0) begin
      issue_command(START, ACCEPT);
      if (case_index == 4) begin
        wait_for_state(COARSE, MEASUREMENT_LIMIT, "first measurement");
        repeat (5) @(negedge clk);
      end else begin
        wait_for_state(DONE, MEASUREMENT_LIMIT, "first measurement");
      end
      if (case_index == 3) begin
        issue_command(ABORT, ACCEPT);
      end
    end

    // Command under test
    // The reference run finds the edge that ends the guard. A split up to that edge may drop the
    // command or not, and a later one must leave it to act.
    case (case_index)
      0, 1:    kind = START;
      2, 3:    kind = RERUN;
      default: kind = ABORT;
    endcase
    expected = edge_index > guard_end || edge_index < 0 ? ACCEPT : EITHER;
    fork
      issue_command(kind, expected);
      begin
        @(negedge clk);
        sample_time = $realtime + clock_period / 2.0;
        if (edge_index >= 0) begin
          split_at(sample_time + edge_index * clock_period, subset);
        end
      end
    join
    if (edge_index < 0) begin
      guard_end = $rtoi((answer_time - clock_period / 2.0 - sample_time) / clock_period + 0.5);
    end

    // After the release
    // A CTRL write reaches the core only once the pclk side has left reset and the request has
    // crossed, so the next command comes four pclk cycles after the release.
    #(PRESETN_LOW);
    wait_until_stopped(STOP_LIMIT);
    issue_command(START, ACCEPT);
    wait_for_state(COARSE, MEASUREMENT_LIMIT, "measurement after the release");
    issue_command(START, REFUSE);
    wait_for_state(DONE, MEASUREMENT_LIMIT, "measurement after the release");
    @(negedge clk);
    if (copy[0].state == DONE && copy[0].irq_done !== 1'b1) begin
      fail("DONE without irq_done after the release");
    end
    runs++;
  endtask

  // Sweep
  int split_edges = 0;

  initial begin
    int differing_first;
    int count;

    if ($value$plusargs("period_ns=%f", clock_period)) begin
      $display("sequencer_guard_tb: clk period %0.3f ns", clock_period);
    end
    void'($value$plusargs("mix=%d", mix));

    for (int case_index = 0; case_index < CASES; case_index++) begin
      edge_messages_left = EDGE_MESSAGE_LIMIT;
      run_case(case_index, -1, 0);
      if (guard_end < 1 || guard_end > ANSWER_LIMIT) begin
        $fatal(1, "sequencer_guard_tb: %s: no command_done found in the reference run", case_name(case_index));
      end
      split_edges += guard_end + EDGES_AFTER_GUARD + 1;
      for (int edge_index = 0; edge_index <= guard_end + EDGES_AFTER_GUARD; edge_index++) begin
        edge_messages_left = EDGE_MESSAGE_LIMIT;
        run_case(case_index, edge_index, 0);
        differing_first = differing_bits;
        count = mix ? subset_count(differing_bits) : 1;
        for (int subset = 1; subset < count; subset++) begin
          run_case(case_index, edge_index, subset);
          if (differing_bits != differing_first) begin
            $fatal(1, "sequencer_guard_tb: %s: %0d differing bits where the first run had %0d",
                   context_text, differing_bits, differing_first);
          end
        end
      end
    end

    $display("sequencer_guard_tb: %0d runs on %0d split edges, guard ends %0d edges after the command sample, mixing %s",
             runs, split_edges, guard_end, mix ? "on" : "off");
    if (failed_runs != 0) begin
      $display("sequencer_guard_tb: first failure: %s", first_failure);
      $fatal(1, "sequencer_guard_tb: FAIL, %0d of %0d runs failed", failed_runs, runs);
    end
    $display("sequencer_guard_tb: PASS, %0d runs", runs);
    $finish;
  end

endmodule
