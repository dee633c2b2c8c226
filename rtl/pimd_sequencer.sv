// Measurement state machine of the engine. A CTRL write arrives as a command, and we copy the
// settings with it, but act only after pclk_domain_ready has stayed high for two more cycles, so a
// pclk reset during the copy drops the command. The search then runs capture (or restore), the
// coarse pass and fine rounds with subtraction until a round finds nothing above the fine
// threshold, a source is below the energy floor, eight sources are reported or no entry is live.
module pimd_sequencer (
  input  logic        clk,
  input  logic        rst_n,

  // Commands from the register decode
  input  logic        command_valid,
  input  logic        command_start,
  input  logic        command_rerun,
  input  logic        command_abort,
  input  logic        irq_clear,
  input  logic        pclk_domain_ready,
  output logic        command_done,
  output logic        command_error,

  // Settings, pclk registers held stable while a request is pending
  input  logic [31:0] settings_coarse_threshold,
  input  logic [31:0] settings_fine_threshold,
  input  logic [31:0] settings_energy_floor,
  input  logic [15:0] settings_velocity,
  output logic [31:0] coarse_threshold,
  output logic [31:0] energy_floor,
  output logic [15:0] velocity,

  // Unit handshakes
  input  logic        capture_started,
  input  logic        capture_done,
  input  logic        restore_done,
  input  logic        engine_idle,
  input  logic        best_valid,
  input  logic [31:0] best_power,
  input  logic        report_valid,
  input  logic        report_low_energy,
  input  logic        subtract_done,
  input  logic        any_live,

  // Controls
  output logic [2:0]  state,
  output logic        capture_arm,
  output logic        capture_abort,
  output logic        clear_search,
  output logic        pass_coarse,
  output logic        pass_fine,
  output logic        coarse_start,
  output logic        round_start,
  output logic        subtract_start,
  output logic        result_write,

  // Status
  output logic        capture_valid,
  output logic        low_energy,
  output logic        hits_visible,
  output logic [3:0]  sources,
  output logic [15:0] coarse_cycles,
  output logic        irq_done
);

  localparam logic [2:0] IDLE     = 3'd0;
  localparam logic [2:0] ARMED    = 3'd1;
  localparam logic [2:0] CAPTURE  = 3'd2;
  localparam logic [2:0] COARSE   = 3'd3;
  localparam logic [2:0] FINE     = 3'd4;
  localparam logic [2:0] SUBTRACT = 3'd5;
  localparam logic [2:0] DONE     = 3'd6;
  localparam logic [2:0] RESTORE  = 3'd7;

  logic [2:0]  state_q;
  logic [31:0] fine_threshold;
  logic [2:0]  state_d;

  // Command guard
  // The command waits two cycles after its sample, and pclk_domain_ready must be high in all
  // three, so a reset of the pclk domain anywhere in the window drops it.
  logic       pending_q;
  logic       guard_count_q;
  logic       guard_ok_q;
  logic       start_q;
  logic       rerun_q;
  logic       abort_q;
  logic       finishing;
  logic       execute;
  logic       stopped;
  logic       start_allowed;
  logic       rerun_allowed;
  logic       do_start;
  logic       do_rerun;
  logic       do_abort;
  logic       refused;

  assign stopped       = (state_q == IDLE) || (state_q == DONE);
  assign start_allowed = stopped && command_start && !command_rerun && !command_abort;
  assign rerun_allowed = stopped && capture_valid && command_rerun && !command_start && !command_abort;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q     <= 1'b0;
      guard_count_q <= 1'b0;
      guard_ok_q    <= 1'b0;
      start_q       <= 1'b0;
      rerun_q       <= 1'b0;
      abort_q       <= 1'b0;
    end else if (command_valid) begin
      pending_q     <= 1'b1;
      guard_count_q <= 1'b0;
      guard_ok_q    <= pclk_domain_ready;
      start_q       <= command_start;
      rerun_q       <= command_rerun;
      abort_q       <= command_abort;
    end else if (pending_q) begin
      guard_count_q <= 1'b1;
      guard_ok_q    <= guard_ok_q && pclk_domain_ready;
      if (guard_count_q) begin
        pending_q <= 1'b0;
      end
    end
  end

  assign finishing = pending_q && guard_count_q;
  assign execute   = finishing && guard_ok_q && pclk_domain_ready;
  assign do_abort  = execute && abort_q;
  assign do_start  = execute && !abort_q && start_q && !rerun_q && stopped;
  assign do_rerun  = execute && !abort_q && rerun_q && !start_q && stopped && capture_valid;

  // ABORT wins over the other bits, and START with RERUN is refused.
  assign refused = finishing && (!execute || (!abort_q && (start_q || rerun_q) && !do_start && !do_rerun));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_done  <= 1'b0;
      command_error <= 1'b0;
    end else begin
      command_done  <= finishing;
      command_error <= refused;
    end
  end

  // Settings copy
  // The copies are loaded with the sample of an acceptable START or RERUN. They are unused while
  // the engine is stopped, so a command dropped by the guard leaves no effect.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coarse_threshold <= 32'd0;
      fine_threshold   <= 32'd0;
      energy_floor     <= 32'd1;
      velocity         <= 16'd0;
    end else if (command_valid && (start_allowed || rerun_allowed)) begin
      coarse_threshold <= settings_coarse_threshold;
      fine_threshold   <= settings_fine_threshold;
      energy_floor     <= settings_energy_floor;
      velocity         <= settings_velocity;
    end
  end

  // Pass drain
  // A pass ends when the feeder, lanes and peak unit have been idle for three cycles in a row,
  // which covers the cycle in which a unit hands its last item to the next one.
  logic [1:0] drain_count_q;
  logic       drained;
  logic       subtract_finished_q;
  logic       best_above;
  logic       search_over;

  assign drained     = engine_idle && (drain_count_q == 2'd3);
  assign best_above  = best_valid && (best_power > fine_threshold);
  assign search_over = low_energy || (sources == 4'd8) || !any_live;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_count_q <= 2'd0;
    end else if (!engine_idle || (state_d != state_q)) begin
      drain_count_q <= 2'd0;
    end else if (drain_count_q != 2'd3) begin
      drain_count_q <= drain_count_q + 2'd1;
    end
  end

  // The retire of the subtracted entry shows in live one cycle after done.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      subtract_finished_q <= 1'b0;
    end else begin
      subtract_finished_q <= subtract_done && (state_q == SUBTRACT);
    end
  end

  // Next state
  always_comb begin
    state_d = state_q;
    if (do_abort) begin
      state_d = IDLE;
    end else if (do_start) begin
      state_d = ARMED;
    end else if (do_rerun) begin
      state_d = RESTORE;
    end else begin
      case (state_q)
        ARMED: begin
          if (capture_started) begin
            state_d = CAPTURE;
          end
        end
        CAPTURE: begin
          if (capture_done) begin
            state_d = COARSE;
          end
        end
        RESTORE: begin
          if (restore_done) begin
            state_d = COARSE;
          end
        end
        COARSE: begin
          if (drained) begin
            state_d = FINE;
          end
        end
        FINE: begin
          if (drained) begin
            state_d = best_above ? SUBTRACT : DONE;
          end
        end
        SUBTRACT: begin
          if (subtract_finished_q) begin
            state_d = search_over ? DONE : FINE;
          end
        end
        default: begin
          state_d = state_q;
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
    end else begin
      state_q <= state_d;
    end
  end

  // Control pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_abort  <= 1'b0;
      clear_search   <= 1'b0;
      coarse_start   <= 1'b0;
      round_start    <= 1'b0;
      subtract_start <= 1'b0;
    end else begin
      capture_abort  <= do_abort;
      clear_search   <= do_start || do_rerun;
      coarse_start   <= (state_d == COARSE) && (state_q != COARSE);
      round_start    <= (state_d == FINE) && (state_q != FINE);
      subtract_start <= (state_d == SUBTRACT) && (state_q != SUBTRACT);
    end
  end

  assign state          = state_q;
  assign capture_arm    = (state_q == ARMED) || (state_q == CAPTURE);
  assign pass_coarse    = state_q == COARSE;
  assign pass_fine      = state_q == FINE;
  assign result_write   = report_valid && (state_q == SUBTRACT);

  // Status bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else if (do_start) begin
      capture_valid <= 1'b0;
    end else if ((state_q == CAPTURE) && capture_done) begin
      capture_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_energy <= 1'b0;
    end else if (do_start || do_rerun) begin
      low_energy <= 1'b0;
    end else if (result_write && report_low_energy) begin
      low_energy <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sources <= 4'd0;
    end else if (do_start || do_rerun) begin
      sources <= 4'd0;
    end else if (result_write) begin
      sources <= sources + 4'd1;
    end
  end

  // The peak unit clears its hit count only when the coarse pass begins, so the count is
  // hidden from START or RERUN until then.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hits_visible <= 1'b0;
    end else if (do_start || do_rerun) begin
      hits_visible <= 1'b0;
    end else if (state_q == COARSE) begin
      hits_visible <= 1'b1;
    end
  end

  // Coarse pass cycle counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coarse_cycles <= 16'd0;
    end else if ((state_d == COARSE) && (state_q != COARSE)) begin
      coarse_cycles <= 16'd0;
    end else if (state_q == COARSE) begin
      coarse_cycles <= coarse_cycles + 16'd1;
    end
  end

  // Done interrupt
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_done <= 1'b0;
    end else if ((state_d == DONE) && (state_q != DONE)) begin
      irq_done <= 1'b1;
    end else if (irq_clear || do_start || do_rerun || do_abort) begin
      irq_done <= 1'b0;
    end
  end

endmodule
