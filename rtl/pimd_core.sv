// The clk_core half of the block: the six memories with their request muxes, the engine units,
// the residual restore, the source results and the decode of core-side register accesses.
// Each memory has one owner per sequencer state, so the muxes select by state alone and two
// units never meet at a port. Every core request is answered four cycles later with one
// response pulse, whatever its kind.
module pimd_core #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // Capture bus
  input  logic [15:0] cap_tx_i,
  input  logic [15:0] cap_tx_q,
  input  logic [15:0] cap_rx_i,
  input  logic [15:0] cap_rx_q,
  input  logic        cap_valid,
  input  logic        cap_trigger,

  // Register requests from the APB side
  input  logic        core_request,
  input  logic        core_write,
  input  logic [11:0] core_address,
  input  logic [31:0] core_write_data,
  input  logic [18:0] core_memory_address,
  output logic        core_response,
  output logic [31:0] core_read_data,
  output logic        core_error,
  input  logic [31:0] settings_coarse_threshold,
  input  logic [31:0] settings_fine_threshold,
  input  logic [31:0] settings_energy_floor,
  input  logic [15:0] settings_velocity,
  input  logic        pclk_domain_ready,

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

  localparam logic [2:0] MEMORY_FULL_BASIS        = 3'd0;
  localparam logic [2:0] MEMORY_FULL_RECEIVE      = 3'd1;
  localparam logic [2:0] MEMORY_RESIDUAL          = 3'd2;
  localparam logic [2:0] MEMORY_DECIMATED_BASIS   = 3'd3;
  localparam logic [2:0] MEMORY_DECIMATED_RECEIVE = 3'd4;
  localparam logic [2:0] MEMORY_COARSE_LIST       = 3'd5;

  // Sequencer
  logic [2:0]  state;
  logic        command_valid;
  logic        command_done;
  logic        command_error;
  logic        irq_clear;
  logic [31:0] coarse_threshold;
  logic [31:0] energy_floor;
  logic [15:0] velocity;
  logic        capture_arm;
  logic        capture_abort;
  logic        capture_started;
  logic        capture_done;
  logic        clear_search;
  logic        restore_done;
  logic        pass_coarse;
  logic        pass_fine;
  logic        coarse_start;
  logic        round_start;
  logic        subtract_start;
  logic        result_write;
  logic        engine_idle;
  logic        capture_valid;
  logic        low_energy;
  logic        hits_visible;
  logic [3:0]  sources;
  logic [15:0] coarse_cycles;

  // Units
  logic        feeder_busy;
  logic        lane_busy;
  logic        lane_overflow;
  logic        peak_busy;
  logic [15:0] live;

  logic        best_valid;
  logic [3:0]  best_index;
  logic [9:0]  best_lag;
  logic [31:0] best_power;
  logic [31:0] best_i;
  logic [31:0] best_q;

  logic        report_valid;
  logic [9:0]  report_lag;
  logic [15:0] report_amplitude_i;
  logic [15:0] report_amplitude_q;
  logic [25:0] report_distance;
  logic [31:0] report_power;
  logic        report_subtracted;
  logic        report_low_energy;
  logic        subtract_done;

  assign engine_idle = !feeder_busy && !lane_busy && !peak_busy;

  // Register requests
  // Commands, the snapshot load and the memory request are decoded from the request fields in
  // the request cycle. The read answer takes only registered selects, because core_address
  // arrives from the APB block across the die and its decode into the read multiplexer did not
  // fit in one cycle.
  logic       select_ctrl;
  logic       select_status;
  logic       select_irq;
  logic       select_cycles;
  logic       select_memory;
  logic       select_source;
  logic       select_candidate;
  logic       stopped;
  logic       memory_select_ok;
  logic       memory_read;
  logic       request_error;
  logic       candidate_load;

  assign select_ctrl      = core_address == 12'h004;
  assign select_status    = core_address == 12'h008;
  assign select_irq       = core_address == 12'h00C;
  assign select_cycles    = core_address == 12'h010;
  assign select_memory    = core_address == 12'h014;
  assign select_source    = (core_address[11:7] == 5'b00010) && (core_address[1:0] == 2'b00);
  assign select_candidate = (core_address[11:7] == 5'b00100) && (core_address[1:0] == 2'b00);
  assign stopped          = (state == IDLE) || (state == DONE);

  always_comb begin
    memory_select_ok = 1'b0;
    case (core_memory_address[18:16])
      MEMORY_FULL_BASIS,
      MEMORY_FULL_RECEIVE,
      MEMORY_RESIDUAL,
      MEMORY_DECIMATED_BASIS,
      MEMORY_DECIMATED_RECEIVE: memory_select_ok = 1'b1;
      MEMORY_COARSE_LIST:       memory_select_ok = core_memory_address[9:8] == 2'b00;
      default:                  memory_select_ok = 1'b0;
    endcase
  end

  assign memory_read = !core_write && select_memory && memory_select_ok && stopped;

  always_comb begin
    if (core_write) begin
      request_error = !select_ctrl && !select_irq;
    end else begin
      request_error = !(select_ctrl || select_status || select_irq || select_cycles || select_source || select_candidate || memory_read);
    end
  end

  assign command_valid  = core_request && core_write && select_ctrl;
  assign irq_clear      = core_request && core_write && select_irq && core_write_data[0];
  assign candidate_load = core_request && !core_write && select_candidate && !core_address[2];

  // Response pipeline
  logic [2:0]  request_stage_q;
  logic        request_error_q;
  logic        memory_read_q;
  logic [8:0]  memory_address_q;
  logic [2:0]  memory_select_q;
  logic        memory_half_q;
  logic        snapshot_load_q;
  logic [39:0] r3_data;
  logic [39:0] r3_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_stage_q <= 3'd0;
      request_error_q <= 1'b0;
      memory_read_q   <= 1'b0;
      snapshot_load_q <= 1'b0;
    end else begin
      request_stage_q <= {request_stage_q[1:0], core_request};
      memory_read_q   <= core_request && memory_read;
      snapshot_load_q <= candidate_load;
      if (core_request) begin
        request_error_q <= request_error;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_address_q <= 9'd0;
      memory_select_q  <= 3'd0;
      memory_half_q    <= 1'b0;
    end else if (core_request && memory_read) begin
      memory_select_q  <= core_memory_address[18:16];
      memory_half_q    <= core_memory_address[0];
      if (core_memory_address[18:16] == MEMORY_COARSE_LIST) begin
        memory_address_q <= {1'b0, core_memory_address[7:0]};
      end else begin
        memory_address_q <= core_memory_address[9:1];
      end
    end
  end

  // Answer selects
  // One flag per kind of answer, all low for a write or a refused read, so the answer is zero
  // there without a look at the request fields.
  logic       answer_command_q;
  logic       answer_status_q;
  logic       answer_irq_q;
  logic       answer_cycles_q;
  logic       answer_memory_q;
  logic       answer_source_q;
  logic       answer_candidate_low_q;
  logic       answer_candidate_high_q;
  logic [7:0] source_slot_q;
  logic [3:0] source_field_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_command_q        <= 1'b0;
      answer_status_q         <= 1'b0;
      answer_irq_q            <= 1'b0;
      answer_cycles_q         <= 1'b0;
      answer_memory_q         <= 1'b0;
      answer_source_q         <= 1'b0;
      answer_candidate_low_q  <= 1'b0;
      answer_candidate_high_q <= 1'b0;
      source_slot_q           <= 8'd0;
      source_field_q          <= 4'd0;
    end else if (core_request) begin
      answer_command_q        <= core_write && select_ctrl;
      answer_status_q         <= !core_write && select_status;
      answer_irq_q            <= !core_write && select_irq;
      answer_cycles_q         <= !core_write && select_cycles;
      answer_memory_q         <= memory_read;
      answer_source_q         <= !core_write && select_source;
      answer_candidate_low_q  <= !core_write && select_candidate && !core_address[2];
      answer_candidate_high_q <= !core_write && select_candidate && core_address[2];
      source_slot_q           <= 8'd1 << core_address[6:4];
      source_field_q          <= 4'd1 << core_address[3:2];
    end
  end

  // Candidate snapshot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r3_data_q <= 40'd0;
    end else if (snapshot_load_q) begin
      r3_data_q <= r3_data;
    end
  end

  // Source results
  // Fields of a slot are written once per measurement and read through its valid bit, so only
  // the valid bits need a reset and a clear.
  logic [7:0]  source_valid_q;
  logic        source_subtracted_q [8];
  logic [9:0]  source_lag_q        [8];
  logic [15:0] source_amplitude_i_q [8];
  logic [15:0] source_amplitude_q_q [8];
  logic [25:0] source_distance_q   [8];
  logic [31:0] source_power_q      [8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      source_valid_q <= 8'd0;
    end else if (clear_search) begin
      source_valid_q <= 8'd0;
    end else if (result_write) begin
      source_valid_q[sources[2:0]] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (result_write) begin
      source_subtracted_q[sources[2:0]]  <= report_subtracted;
      source_lag_q[sources[2:0]]         <= report_lag;
      source_amplitude_i_q[sources[2:0]] <= report_amplitude_i;
      source_amplitude_q_q[sources[2:0]] <= report_amplitude_q;
      source_distance_q[sources[2:0]]    <= report_distance;
      source_power_q[sources[2:0]]       <= report_power;
    end
  end

  // Read data
  // The source word is picked in the cycle after the request, the register word in the next
  // and the memory word in the last, when the memory read data is shown.
  logic [31:0] source_word;
  logic [31:0] source_word_q;
  logic [31:0] status_word;
  logic [31:0] register_word;
  logic [31:0] register_word_q;
  logic [63:0] memory_word;
  logic [31:0] memory_data;
  logic [31:0] list_read_data;
  logic [63:0] full_basis_read_data;
  logic [63:0] full_receive_read_data;
  logic [63:0] residual_read_data;
  logic [63:0] decimated_basis_read_data;
  logic [63:0] decimated_receive_read_data;
  logic [7:0]  hit_count;

  always_comb begin
    source_word = 32'd0;
    for (int slot = 0; slot < 8; slot++) begin
      if (source_slot_q[slot] && source_valid_q[slot]) begin
        source_word = source_word
            | ({32{source_field_q[0]}} & {1'b1, 14'd0, source_subtracted_q[slot], 6'd0, source_lag_q[slot]})
            | ({32{source_field_q[1]}} & {source_amplitude_q_q[slot], source_amplitude_i_q[slot]})
            | ({32{source_field_q[2]}} & {6'd0, source_distance_q[slot]})
            | ({32{source_field_q[3]}} & source_power_q[slot]);
      end
    end
  end

  assign status_word = {8'd0, hits_visible ? hit_count : 8'd0, 4'd0, sources, 1'b0, low_energy, lane_overflow, capture_valid, !stopped, state};

  assign register_word = ({32{answer_status_q}} & status_word)
                       | ({32{answer_irq_q}} & {31'd0, irq_done})
                       | ({32{answer_cycles_q}} & {16'd0, coarse_cycles})
                       | ({32{answer_source_q}} & source_word_q)
                       | ({32{answer_candidate_low_q}} & {2'd0, r3_data_q[29:16], 6'd0, r3_data_q[39:30]})
                       | ({32{answer_candidate_high_q}} & {16'd0, r3_data_q[15:0]});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      source_word_q   <= 32'd0;
      register_word_q <= 32'd0;
    end else begin
      if (request_stage_q[0]) begin
        source_word_q <= source_word;
      end
      if (request_stage_q[1]) begin
        register_word_q <= register_word;
      end
    end
  end

  always_comb begin
    case (memory_select_q)
      MEMORY_FULL_BASIS:        memory_word = full_basis_read_data;
      MEMORY_FULL_RECEIVE:      memory_word = full_receive_read_data;
      MEMORY_RESIDUAL:          memory_word = residual_read_data;
      MEMORY_DECIMATED_BASIS:   memory_word = decimated_basis_read_data;
      MEMORY_DECIMATED_RECEIVE: memory_word = decimated_receive_read_data;
      default:                  memory_word = {list_read_data, list_read_data};
    endcase
  end

  assign memory_data = memory_half_q ? memory_word[63:32] : memory_word[31:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_response  <= 1'b0;
      core_error     <= 1'b0;
      core_read_data <= 32'd0;
    end else begin
      core_response <= request_stage_q[2];
      if (request_stage_q[2]) begin
        core_error     <= answer_command_q ? command_error : request_error_q;
        core_read_data <= answer_memory_q ? memory_data : register_word_q;
      end
    end
  end

  command_answer_in_time: assert property (@(posedge clk) disable iff (!rst_n) command_done |-> request_stage_q[2]);

  // Sequencer
  pimd_sequencer u_sequencer (
    .clk                       (clk),
    .rst_n                     (rst_n),
    .command_valid             (command_valid),
    .command_start             (core_write_data[0]),
    .command_rerun             (core_write_data[1]),
    .command_abort             (core_write_data[2]),
    .irq_clear                 (irq_clear),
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
    .report_low_energy         (report_low_energy),
    .subtract_done             (subtract_done),
    .any_live                  (|live),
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

  // Capture front
  logic        full_write;
  logic [8:0]  full_address;
  logic [63:0] full_basis_data;
  logic [63:0] full_receive_data;
  logic        decimated_write;
  logic [8:0]  decimated_address;
  logic [63:0] decimated_basis_data;
  logic [63:0] decimated_receive_data;

  pimd_capture u_capture (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .test_enable            (test_enable),
    .cap_tx_i               (cap_tx_i),
    .cap_tx_q               (cap_tx_q),
    .cap_rx_i               (cap_rx_i),
    .cap_rx_q               (cap_rx_q),
    .cap_valid              (cap_valid),
    .cap_trigger            (cap_trigger),
    .arm                    (capture_arm),
    .abort                  (capture_abort),
    .started                (capture_started),
    .done                   (capture_done),
    .full_write             (full_write),
    .full_address           (full_address),
    .full_basis_data        (full_basis_data),
    .full_receive_data      (full_receive_data),
    .decimated_write        (decimated_write),
    .decimated_address      (decimated_address),
    .decimated_basis_data   (decimated_basis_data),
    .decimated_receive_data (decimated_receive_data)
  );

  // Residual restore
  // The full-rate receive word read in one cycle is written to the residual two cycles later.
  logic [9:0] restore_count_q;
  logic       restore_read_q;
  logic [8:0] restore_read_address_q;
  logic [1:0] restore_flight_q;
  logic [8:0] restore_write_address_q [2];
  logic       restore_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restore_count_q        <= 10'd0;
      restore_read_q         <= 1'b0;
      restore_read_address_q <= 9'd0;
    end else if (state != RESTORE) begin
      restore_count_q <= 10'd0;
      restore_read_q  <= 1'b0;
    end else begin
      restore_read_q <= !restore_count_q[9];
      if (!restore_count_q[9]) begin
        restore_count_q        <= restore_count_q + 10'd1;
        restore_read_address_q <= restore_count_q[8:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restore_flight_q           <= 2'd0;
      restore_write_address_q[0] <= 9'd0;
      restore_write_address_q[1] <= 9'd0;
    end else begin
      restore_flight_q           <= {restore_flight_q[0], restore_read_q};
      restore_write_address_q[0] <= restore_read_address_q;
      restore_write_address_q[1] <= restore_write_address_q[0];
    end
  end

  assign restore_write = restore_flight_q[1] && (state == RESTORE);
  assign restore_done  = restore_write && (restore_write_address_q[1] == 9'd511);

  // Engine units
  logic        basis_enable;
  logic [8:0]  basis_address;
  logic        receive_enable;
  logic [8:0]  receive_address;
  logic [47:0] feeder_basis_word;
  logic [63:0] feeder_receive_word;
  logic        r0_index_load;
  logic [3:0]  r0_index;
  logic [39:0] r0_data;

  logic        basis_valid;
  logic [11:0] basis_i;
  logic [11:0] basis_q;
  logic        basis_first;
  logic        basis_last;
  logic [2:0]  group_lanes;
  logic        group_parity;
  logic [9:0]  group_lag;
  logic [3:0]  group_entry;
  logic        group_final;
  logic [11:0] stream0_i;
  logic [11:0] stream0_q;
  logic [11:0] stream1_i;
  logic [11:0] stream1_q;

  logic        retire_valid;
  logic [9:0]  retire_lag;
  logic [31:0] retire_i;
  logic [31:0] retire_q;
  logic [3:0]  retire_entry;
  logic        retire_final;

  // Basis samples are 12-bit values stored sign-extended, so the feeder takes the low 12 bits
  // of each field.
  always_comb begin
    if (pass_coarse) begin
      feeder_basis_word = {decimated_basis_read_data[59:48], decimated_basis_read_data[43:32], decimated_basis_read_data[27:16], decimated_basis_read_data[11:0]};
    end else begin
      feeder_basis_word = {full_basis_read_data[59:48], full_basis_read_data[43:32], full_basis_read_data[27:16], full_basis_read_data[11:0]};
    end
  end

  assign feeder_receive_word = pass_coarse ? decimated_receive_read_data : residual_read_data;

  pimd_feeder #(
    .LANES (LANES)
  ) u_feeder (
    .clk               (clk),
    .rst_n             (rst_n),
    .pass_coarse       (pass_coarse),
    .pass_fine         (pass_fine),
    .coarse_start      (coarse_start),
    .round_start       (round_start),
    .live              (live),
    .busy              (feeder_busy),
    .r0_index_load     (r0_index_load),
    .r0_index          (r0_index),
    .r0_data           (r0_data),
    .basis_enable      (basis_enable),
    .basis_address     (basis_address),
    .basis_read_data   (feeder_basis_word),
    .receive_enable    (receive_enable),
    .receive_address   (receive_address),
    .receive_read_data (feeder_receive_word),
    .basis_valid       (basis_valid),
    .basis_i           (basis_i),
    .basis_q           (basis_q),
    .basis_first       (basis_first),
    .basis_last        (basis_last),
    .group_lanes       (group_lanes),
    .group_parity      (group_parity),
    .group_lag         (group_lag),
    .group_entry       (group_entry),
    .group_final       (group_final),
    .stream0_i         (stream0_i),
    .stream0_q         (stream0_q),
    .stream1_i         (stream1_i),
    .stream1_q         (stream1_q)
  );

  pimd_lane_array #(
    .LANES (LANES)
  ) u_lane_array (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (test_enable),
    .clear_overflow (clear_search),
    .basis_valid    (basis_valid),
    .basis_i        (basis_i),
    .basis_q        (basis_q),
    .basis_first    (basis_first),
    .basis_last     (basis_last),
    .group_lanes    (group_lanes),
    .group_parity   (group_parity),
    .group_lag      (group_lag),
    .group_entry    (group_entry),
    .group_final    (group_final),
    .stream0_i      (stream0_i),
    .stream0_q      (stream0_q),
    .stream1_i      (stream1_i),
    .stream1_q      (stream1_q),
    .retire_valid   (retire_valid),
    .retire_lag     (retire_lag),
    .retire_i       (retire_i),
    .retire_q       (retire_q),
    .retire_entry   (retire_entry),
    .retire_final   (retire_final),
    .busy           (lane_busy),
    .overflow       (lane_overflow)
  );

  logic        list_write;
  logic [7:0]  list_address;
  logic [31:0] list_data;
  logic        insert_valid;
  logic [9:0]  insert_lag;
  logic [13:0] insert_power;
  logic [15:0] insert_amplitude;
  logic        peak_update_valid;
  logic [3:0]  peak_update_index;
  logic [9:0]  peak_update_lag;
  logic [13:0] peak_update_power;
  logic [15:0] peak_update_amplitude;
  logic        r1_index_load;
  logic [3:0]  r1_index;
  logic [39:0] r1_data;

  pimd_peak_unit u_peak_unit (
    .clk              (clk),
    .rst_n            (rst_n),
    .pass_coarse      (pass_coarse),
    .pass_fine        (pass_fine),
    .round_start      (round_start),
    .coarse_threshold (coarse_threshold),
    .retire_valid     (retire_valid),
    .retire_lag       (retire_lag),
    .retire_i         (retire_i),
    .retire_q         (retire_q),
    .retire_entry     (retire_entry),
    .retire_final     (retire_final),
    .list_write       (list_write),
    .list_address     (list_address),
    .list_data        (list_data),
    .hit_count        (hit_count),
    .insert_valid     (insert_valid),
    .insert_lag       (insert_lag),
    .insert_power     (insert_power),
    .insert_amplitude (insert_amplitude),
    .update_valid     (peak_update_valid),
    .update_index     (peak_update_index),
    .update_lag       (peak_update_lag),
    .update_power     (peak_update_power),
    .update_amplitude (peak_update_amplitude),
    .r1_index_load    (r1_index_load),
    .r1_index         (r1_index),
    .r1_data          (r1_data),
    .best_valid       (best_valid),
    .best_index       (best_index),
    .best_lag         (best_lag),
    .best_power       (best_power),
    .best_i           (best_i),
    .best_q           (best_q),
    .busy             (peak_busy)
  );

  logic        subtract_basis_enable;
  logic [8:0]  subtract_basis_address;
  logic        subtract_residual_enable;
  logic        subtract_residual_write;
  logic [8:0]  subtract_residual_address;
  logic [63:0] subtract_residual_write_data;
  logic        r2_index_load;
  logic [3:0]  r2_index;
  logic [39:0] r2_data;
  logic        subtract_update_valid;
  logic [3:0]  subtract_update_index;
  logic [9:0]  subtract_update_lag;
  logic [13:0] subtract_update_power;
  logic [15:0] subtract_update_amplitude;

  pimd_subtract u_subtract (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_enable         (test_enable),
    .start               (subtract_start),
    .best_valid          (best_valid),
    .best_index          (best_index),
    .best_lag            (best_lag),
    .best_power          (best_power),
    .best_i              (best_i),
    .best_q              (best_q),
    .energy_floor        (energy_floor),
    .velocity            (velocity),
    .r2_data             (r2_data),
    .basis_read_data     (full_basis_read_data),
    .residual_read_data  (residual_read_data),
    .basis_enable        (subtract_basis_enable),
    .basis_address       (subtract_basis_address),
    .residual_enable     (subtract_residual_enable),
    .residual_write      (subtract_residual_write),
    .residual_address    (subtract_residual_address),
    .residual_write_data (subtract_residual_write_data),
    .r2_index_load       (r2_index_load),
    .r2_index            (r2_index),
    .update_valid        (subtract_update_valid),
    .update_index        (subtract_update_index),
    .update_lag          (subtract_update_lag),
    .update_power        (subtract_update_power),
    .update_amplitude    (subtract_update_amplitude),
    .report_valid        (report_valid),
    .report_lag          (report_lag),
    .report_amplitude_i  (report_amplitude_i),
    .report_amplitude_q  (report_amplitude_q),
    .report_distance     (report_distance),
    .report_power        (report_power),
    .report_subtracted   (report_subtracted),
    .low_energy          (report_low_energy),
    .done                (subtract_done)
  );

  // Candidate file
  // W0 acts only in COARSE, and W1 belongs to the peak unit in FINE and to the subtraction unit
  // in SUBTRACT, so results still in a unit's pipeline after an ABORT never reach the file.
  logic        file_insert_valid;
  logic        update_valid;
  logic [3:0]  update_index;
  logic [9:0]  update_lag;
  logic [13:0] update_power;
  logic [15:0] update_amplitude;

  assign file_insert_valid = insert_valid && pass_coarse;

  always_comb begin
    update_valid     = 1'b0;
    update_index     = peak_update_index;
    update_lag       = peak_update_lag;
    update_power     = peak_update_power;
    update_amplitude = peak_update_amplitude;
    if (state == FINE) begin
      update_valid = peak_update_valid;
    end else if (state == SUBTRACT) begin
      update_valid     = subtract_update_valid;
      update_index     = subtract_update_index;
      update_lag       = subtract_update_lag;
      update_power     = subtract_update_power;
      update_amplitude = subtract_update_amplitude;
    end
  end

  pimd_candidate_file u_candidate_file (
    .clk              (clk),
    .rst_n            (rst_n),
    .clear            (clear_search),
    .insert_valid     (file_insert_valid),
    .insert_lag       (insert_lag),
    .insert_power     (insert_power),
    .insert_amplitude (insert_amplitude),
    .update_valid     (update_valid),
    .update_index     (update_index),
    .update_lag       (update_lag),
    .update_power     (update_power),
    .update_amplitude (update_amplitude),
    .r0_index_load    (r0_index_load),
    .r0_index         (r0_index),
    .r0_data          (r0_data),
    .r1_index_load    (r1_index_load),
    .r1_index         (r1_index),
    .r1_data          (r1_data),
    .r2_index_load    (r2_index_load),
    .r2_index         (r2_index),
    .r2_data          (r2_data),
    .r3_index_load    (candidate_load),
    .r3_index         (core_address[6:3]),
    .r3_data          (r3_data),
    .live             (live)
  );

  // Memory ports
  // Requests of the APB side come from registers loaded with the request, and it owns every
  // memory while the sequencer is stopped. Refused reads never reach a memory.
  logic        apb_read_full_basis;
  logic        apb_read_full_receive;
  logic        apb_read_residual;
  logic        apb_read_decimated_basis;
  logic        apb_read_decimated_receive;
  logic        apb_read_list;

  assign apb_read_full_basis        = memory_read_q && (memory_select_q == MEMORY_FULL_BASIS);
  assign apb_read_full_receive      = memory_read_q && (memory_select_q == MEMORY_FULL_RECEIVE);
  assign apb_read_residual          = memory_read_q && (memory_select_q == MEMORY_RESIDUAL);
  assign apb_read_decimated_basis   = memory_read_q && (memory_select_q == MEMORY_DECIMATED_BASIS);
  assign apb_read_decimated_receive = memory_read_q && (memory_select_q == MEMORY_DECIMATED_RECEIVE);
  assign apb_read_list              = memory_read_q && (memory_select_q == MEMORY_COARSE_LIST);

  logic        capturing;

  assign capturing = (state == ARMED) || (state == CAPTURE);

  // Full-rate basis
  logic        full_basis_enable;
  logic        full_basis_write;
  logic [8:0]  full_basis_address;

  always_comb begin
    full_basis_enable  = apb_read_full_basis;
    full_basis_write   = 1'b0;
    full_basis_address = memory_address_q;
    case (state)
      ARMED,
      CAPTURE: begin
        full_basis_enable  = full_write;
        full_basis_write   = 1'b1;
        full_basis_address = full_address;
      end
      FINE: begin
        full_basis_enable  = basis_enable;
        full_basis_address = basis_address;
      end
      SUBTRACT: begin
        full_basis_enable  = subtract_basis_enable;
        full_basis_address = subtract_basis_address;
      end
      default: begin
        full_basis_enable = apb_read_full_basis;
      end
    endcase
  end

  pimd_sram_512x64 u_full_basis (
    .clk        (clk),
    .enable     (full_basis_enable),
    .write      (full_basis_write),
    .address    (full_basis_address),
    .write_data (full_basis_data),
    .read_data  (full_basis_read_data)
  );

  // Full-rate receive
  logic        full_receive_enable;
  logic        full_receive_write;
  logic [8:0]  full_receive_address;

  always_comb begin
    full_receive_enable  = apb_read_full_receive;
    full_receive_write   = 1'b0;
    full_receive_address = memory_address_q;
    if (capturing) begin
      full_receive_enable  = full_write;
      full_receive_write   = 1'b1;
      full_receive_address = full_address;
    end else if (state == RESTORE) begin
      full_receive_enable  = restore_read_q;
      full_receive_address = restore_read_address_q;
    end
  end

  pimd_sram_512x64 u_full_receive (
    .clk        (clk),
    .enable     (full_receive_enable),
    .write      (full_receive_write),
    .address    (full_receive_address),
    .write_data (full_receive_data),
    .read_data  (full_receive_read_data)
  );

  // Residual receive
  logic        residual_enable;
  logic        residual_write;
  logic [8:0]  residual_address;
  logic [63:0] residual_write_data;

  always_comb begin
    residual_enable     = apb_read_residual;
    residual_write      = 1'b0;
    residual_address    = memory_address_q;
    residual_write_data = full_receive_data;
    case (state)
      ARMED,
      CAPTURE: begin
        residual_enable  = full_write;
        residual_write   = 1'b1;
        residual_address = full_address;
      end
      RESTORE: begin
        residual_enable     = restore_write;
        residual_write      = 1'b1;
        residual_address    = restore_write_address_q[1];
        residual_write_data = full_receive_read_data;
      end
      FINE: begin
        residual_enable  = receive_enable;
        residual_address = receive_address;
      end
      SUBTRACT: begin
        residual_enable     = subtract_residual_enable;
        residual_write      = subtract_residual_write;
        residual_address    = subtract_residual_address;
        residual_write_data = subtract_residual_write_data;
      end
      default: begin
        residual_enable = apb_read_residual;
      end
    endcase
  end

  pimd_sram_512x64 u_residual (
    .clk        (clk),
    .enable     (residual_enable),
    .write      (residual_write),
    .address    (residual_address),
    .write_data (residual_write_data),
    .read_data  (residual_read_data)
  );

  // Decimated basis
  logic        decimated_basis_enable;
  logic        decimated_basis_write;
  logic [8:0]  decimated_basis_address;

  always_comb begin
    decimated_basis_enable  = apb_read_decimated_basis;
    decimated_basis_write   = 1'b0;
    decimated_basis_address = memory_address_q;
    if (capturing) begin
      decimated_basis_enable  = decimated_write;
      decimated_basis_write   = 1'b1;
      decimated_basis_address = decimated_address;
    end else if (state == COARSE) begin
      decimated_basis_enable  = basis_enable;
      decimated_basis_address = basis_address;
    end
  end

  pimd_sram_512x64 u_decimated_basis (
    .clk        (clk),
    .enable     (decimated_basis_enable),
    .write      (decimated_basis_write),
    .address    (decimated_basis_address),
    .write_data (decimated_basis_data),
    .read_data  (decimated_basis_read_data)
  );

  // Decimated receive
  logic        decimated_receive_enable;
  logic        decimated_receive_write;
  logic [8:0]  decimated_receive_address;

  always_comb begin
    decimated_receive_enable  = apb_read_decimated_receive;
    decimated_receive_write   = 1'b0;
    decimated_receive_address = memory_address_q;
    if (capturing) begin
      decimated_receive_enable  = decimated_write;
      decimated_receive_write   = 1'b1;
      decimated_receive_address = decimated_address;
    end else if (state == COARSE) begin
      decimated_receive_enable  = receive_enable;
      decimated_receive_address = receive_address;
    end
  end

  pimd_sram_512x64 u_decimated_receive (
    .clk        (clk),
    .enable     (decimated_receive_enable),
    .write      (decimated_receive_write),
    .address    (decimated_receive_address),
    .write_data (decimated_receive_data),
    .read_data  (decimated_receive_read_data)
  );

  // Coarse list
  logic        list_enable;
  logic        list_write_enable;
  logic [7:0]  list_memory_address;

  always_comb begin
    list_enable         = apb_read_list;
    list_write_enable   = 1'b0;
    list_memory_address = memory_address_q[7:0];
    if (state == COARSE) begin
      list_enable         = list_write;
      list_write_enable   = 1'b1;
      list_memory_address = list_address;
    end
  end

  pimd_sram_256x32 u_coarse_list (
    .clk        (clk),
    .enable     (list_enable),
    .write      (list_write_enable),
    .address    (list_memory_address),
    .write_data (list_data),
    .read_data  (list_read_data)
  );

endmodule
