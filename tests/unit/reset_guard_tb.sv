// Two copies of the APB register block run from one stimulus until the reset under test falls
// 0.1 ns before a clock edge in copy A and 0.1 ns after it in copy B. Copy A then takes copy B's
// value on some of the bits in which the two differ, a state that the reset can leave when it
// reaches the flops of one edge at different times. After the release copy A must answer every
// transfer in time and with the right data.
module reset_guard_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 2;
  localparam int TRANSFER_LIMIT = 16;
  localparam int PHASES = 3;
  localparam int FULL_SWEEP_BITS = 8;
  localparam int RANDOM_SUBSETS = 64;
  localparam int MESSAGE_LIMIT = 60;
  localparam int EDGE_MESSAGE_LIMIT = 2;
  localparam realtime PCLK_PERIOD = 20.0;
  localparam realtime EDGE_MARGIN = 0.5;

  localparam logic [11:0] CTRL             = 12'h004;
  localparam logic [11:0] STATUS           = 12'h008;
  localparam logic [11:0] IRQ              = 12'h00C;
  localparam logic [11:0] MEM_DATA         = 12'h014;
  localparam logic [11:0] COARSE_THRESHOLD = 12'h020;
  localparam logic [11:0] MEM_ADDR         = 12'h030;

  typedef logic [1023:0] flat_t;

  // Options
  real core_period = 6.510;
  int  response_delay = 3;
  int  mix = 1;

  // Clocks
  // Both clocks stop between runs and restart from one origin, so every run of a case sees the
  // same edges and a split edge found in the reference run can be hit again.
  logic    pclk = 1'b0;
  logic    clk_core = 1'b0;
  bit      clocks_on = 1'b0;
  realtime core_phase = 0.0;
  realtime run_origin = 0.0;

  initial begin
    forever begin
      wait (clocks_on);
      while (clocks_on) begin
        #(PCLK_PERIOD / 2.0) pclk = 1'b1;
        #(PCLK_PERIOD / 2.0) pclk = 1'b0;
      end
    end
  end

  initial begin
    forever begin
      wait (clocks_on);
      #(core_phase);
      while (clocks_on) begin
        #(core_period / 2.0) clk_core = 1'b1;
        #(core_period / 2.0) clk_core = 1'b0;
      end
    end
  end

  // Resets, one pair a copy
  logic presetn [2] = '{1'b1, 1'b1};
  logic rst_core_n [2] = '{1'b1, 1'b1};

  // APB master outputs, shared by both copies
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;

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

  // Requests seen by copy A's core
  typedef struct {
    logic        write;
    logic [11:0] address;
    logic [31:0] write_data;
    logic [18:0] memory_address;
  } request_t;

  request_t requests [$];

  function automatic logic [31:0] stand_in_answer(logic [11:0] address, logic [18:0] memory_address);
    return {memory_address[9:0], 10'h2A5, address};
  endfunction

  // Devices under test
  for (genvar c = 0; c < 2; c++) begin : copy
    logic        pclk_rst_n;
    logic        core_rst_n;
    logic        pclk_domain_ready;
    logic        core_domain_ready;
    logic [31:0] apb_prdata;
    logic        apb_pready;
    logic        apb_pslverr;
    logic [31:0] settings_coarse_threshold;
    logic [31:0] settings_fine_threshold;
    logic [31:0] settings_energy_floor;
    logic [15:0] settings_velocity;
    logic        core_request;
    logic        core_write;
    logic [11:0] core_address;
    logic [31:0] core_write_data;
    logic [18:0] core_memory_address;
    logic        core_response;
    logic [31:0] core_read_data;
    logic        core_error;

    pimd_reset_sync u_core_reset_sync (.clk(clk_core), .rst_n_in(rst_core_n[c]), .test_mode(1'b0), .rst_n_out(core_rst_n));
    pimd_reset_sync u_pclk_reset_sync (.clk(pclk), .rst_n_in(presetn[c]), .test_mode(1'b0), .rst_n_out(pclk_rst_n));
    pimd_reset_sync u_pclk_state_sync (.clk(clk_core), .rst_n_in(presetn[c]), .test_mode(1'b0), .rst_n_out(pclk_domain_ready));
    pimd_reset_sync u_core_state_sync (.clk(pclk), .rst_n_in(rst_core_n[c]), .test_mode(1'b0), .rst_n_out(core_domain_ready));

    pimd_apb_regs #(
      .LANES (LANES)
    ) u_apb_regs (
      .pclk                      (pclk),
      .pclk_rst_n                (pclk_rst_n),
      .core_domain_ready         (core_domain_ready),
      .apb_psel                  (apb_psel),
      .apb_penable               (apb_penable),
      .apb_pwrite                (apb_pwrite),
      .apb_paddr                 (apb_paddr),
      .apb_pwdata                (apb_pwdata),
      .apb_prdata                (apb_prdata),
      .apb_pready                (apb_pready),
      .apb_pslverr               (apb_pslverr),
      .settings_coarse_threshold (settings_coarse_threshold),
      .settings_fine_threshold   (settings_fine_threshold),
      .settings_energy_floor     (settings_energy_floor),
      .settings_velocity         (settings_velocity),
      .clk_core                  (clk_core),
      .core_rst_n                (core_rst_n),
      .pclk_domain_ready         (pclk_domain_ready),
      .core_request              (core_request),
      .core_write                (core_write),
      .core_address              (core_address),
      .core_write_data           (core_write_data),
      .core_memory_address       (core_memory_address),
      .core_response             (core_response),
      .core_read_data            (core_read_data),
      .core_error                (core_error)
    );

    // Stand-in core
    // It answers each request after a fixed number of cycles and checks copy A's core side on
    // every request and answer.
    int          wait_cycles;
    logic [31:0] answer;

    always @(posedge clk_core or negedge core_rst_n) begin
      if (!core_rst_n) begin
        core_response <= 1'b0;
        core_read_data <= 32'd0;
        core_error <= 1'b0;
        wait_cycles = 0;
      end else begin
        core_response <= 1'b0;
        if (c == 0 && core_response && u_apb_regs.core_state_q.name() != "CORE_BUSY") begin
          fail($sformatf("core_response taken in %s", u_apb_regs.core_state_q.name()));
        end
        if (core_request) begin
          if (c == 0) begin
            requests.push_back('{core_write, core_address, core_write_data, core_memory_address});
            if (wait_cycles != 0) begin
              fail("core_request while the core still worked on the last one");
            end
            if (u_apb_regs.core_state_q.name() != "CORE_BUSY") begin
              fail($sformatf("core_request in %s", u_apb_regs.core_state_q.name()));
            end
          end
          wait_cycles = response_delay;
          answer = stand_in_answer(core_address, core_memory_address);
        end
        if (wait_cycles != 0) begin
          wait_cycles--;
          if (wait_cycles == 0) begin
            core_response <= 1'b1;
            core_read_data <= answer;
          end
        end
      end
    end
  end

  // APB outputs of copy A
  always @(negedge pclk) begin
    if (copy[0].pclk_rst_n === 1'b1 && copy[0].apb_pslverr === 1'b1 && copy[0].apb_pready !== 1'b1) begin
      fail("apb_pslverr high with apb_pready low");
    end
  end

  // Register file mirror of copy A
  logic [31:0] mirror_coarse_threshold;
  logic [2:0]  mirror_memory_select;
  logic [9:0]  mirror_memory_index;

  function automatic void mirror_reset();
    mirror_coarse_threshold = 32'd0;
    mirror_memory_select = 3'd0;
    mirror_memory_index = 10'd0;
  endfunction

  function automatic logic [18:0] mirror_memory_address();
    return {mirror_memory_select, 6'd0, mirror_memory_index};
  endfunction

  int presetn_falls = 0;

  always @(negedge presetn[0]) begin
    presetn_falls++;
    mirror_reset();
  end

  // APB master
  // Inputs change at the falling edge of pclk and the outputs are sampled there. A transfer that
  // presetn hits is abandoned.
  typedef enum {COMPLETED, ABANDONED, TIMED_OUT} outcome_t;

  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output outcome_t outcome, output logic [31:0] read_data,
                              output logic error, output int cycles);
    int falls_before;
    @(negedge pclk);
    falls_before = presetn_falls;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    cycles = 1;
    @(negedge pclk);
    apb_penable = 1'b1;
    cycles = 2;
    outcome = TIMED_OUT;
    forever begin
      if (presetn_falls != falls_before || presetn[0] !== 1'b1) begin
        outcome = ABANDONED;
        break;
      end
      if (copy[0].apb_pready === 1'b1) begin
        outcome = COMPLETED;
        break;
      end
      if (cycles == TRANSFER_LIMIT) begin
        break;
      end
      @(negedge pclk);
      cycles++;
    end
    read_data = copy[0].apb_prdata;
    error = copy[0].apb_pslverr;
    if (outcome == COMPLETED) begin
      @(posedge pclk);
      #1;
      if (presetn_falls != falls_before) begin
        outcome = ABANDONED;
      end
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  function automatic string access_name(logic write, logic [11:0] address);
    string name;
    case (address)
      CTRL:             name = "CTRL";
      STATUS:           name = "STATUS";
      IRQ:              name = "IRQ";
      MEM_DATA:         name = "MEM_DATA";
      COARSE_THRESHOLD: name = "COARSE_THRESHOLD";
      MEM_ADDR:         name = "MEM_ADDR";
      default:          name = $sformatf("%h", address);
    endcase
    return {write ? "write of " : "read of ", name};
  endfunction

  // One transfer and its checks
  // error_allowed is set for the transfer under test, which a rst_core_n split may end with PSLVERR.
  task automatic check_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                                input bit error_allowed = 1'b0, output outcome_t outcome);
    logic [31:0] read_data;
    logic [31:0] expected;
    logic [18:0] memory_address;
    logic        error;
    logic        local_access;
    int          cycles;
    int          requests_before;
    string       name;

    name = access_name(write, address);
    local_access = address == COARSE_THRESHOLD || address == MEM_ADDR;
    memory_address = mirror_memory_address();
    requests_before = requests.size();
    apb_transfer(write, address, data, outcome, read_data, error, cycles);

    if (outcome == ABANDONED) begin
      return;
    end
    if (outcome == TIMED_OUT) begin
      fail($sformatf("%s did not complete within %0d pclk cycles", name, TRANSFER_LIMIT));
      return;
    end

    if (local_access) begin
      if (error) begin
        fail($sformatf("%s gave PSLVERR", name));
      end else if (write) begin
        if (address == COARSE_THRESHOLD) begin
          mirror_coarse_threshold = data;
        end else begin
          mirror_memory_select = data[18:16];
          mirror_memory_index = data[9:0];
        end
      end else begin
        expected = address == COARSE_THRESHOLD ? mirror_coarse_threshold : {13'd0, memory_address};
        if (read_data !== expected) begin
          fail($sformatf("%s returned %h, expected %h", name, read_data, expected));
        end
      end
      return;
    end

    if (error) begin
      if (!error_allowed) begin
        fail($sformatf("%s gave PSLVERR", name));
      end
      return;
    end
    if (requests.size() != requests_before + 1) begin
      fail($sformatf("%s completed after %0d core requests", name, requests.size() - requests_before));
      return;
    end
    if (requests[requests_before].write !== write || requests[requests_before].address !== address
        || (write && requests[requests_before].write_data !== data)
        || requests[requests_before].memory_address !== memory_address) begin
      fail($sformatf("%s reached the core as %b %h %h %h", name, requests[requests_before].write,
                     requests[requests_before].address, requests[requests_before].write_data,
                     requests[requests_before].memory_address));
    end
    expected = write ? 32'd0 : stand_in_answer(address, memory_address);
    if (read_data !== expected) begin
      fail($sformatf("%s returned %h, expected %h", name, read_data, expected));
    end
    if (!write && address == MEM_DATA) begin
      mirror_memory_index = mirror_memory_index + 10'd1;
    end
  endtask

  // Reference run
  // The reference run records the edges of both clocks and where the transfer under test stands
  // after each edge of the receiving clock.
  bit      recording = 1'b0;
  bit      watching = 1'b0;
  realtime pclk_edges [$];
  realtime core_edges [$];
  realtime receiving_edges [$];

  always @(pclk) begin
    if (recording) begin
      pclk_edges.push_back($realtime - run_origin);
    end
  end

  always @(clk_core) begin
    if (recording) begin
      core_edges.push_back($realtime - run_origin);
    end
  end

  // Cases
  localparam int CASES = 4;

  function automatic string case_name(int case_index);
    case (case_index)
      0:       return "presetn during a STATUS read";
      1:       return "presetn during a CTRL write";
      2:       return "rst_core_n during a STATUS read";
      default: return "rst_core_n during a MEM_DATA read";
    endcase
  endfunction

  function automatic bit core_receives(int case_index);
    return case_index < 2;
  endfunction

  // Edges of the receiving clock around the transfer under test, with the state and the
  // acknowledge (clk_core) or apb_pready (pclk) that each one leaves
  int      case_index_now = 0;
  string   state_after [$];
  logic    marker_after [$];

  always @(posedge clk_core) begin
    if (watching && core_receives(case_index_now)) begin
      receiving_edges.push_back($realtime - run_origin);
      @(negedge clk_core);
      state_after.push_back(copy[0].u_apb_regs.core_state_q.name());
      marker_after.push_back(copy[0].u_apb_regs.acknowledge_q);
    end
  end

  always @(posedge pclk) begin
    if (watching && !core_receives(case_index_now)) begin
      receiving_edges.push_back($realtime - run_origin);
      @(negedge pclk);
      state_after.push_back(copy[0].u_apb_regs.apb_state_q.name());
      marker_after.push_back(copy[0].u_apb_regs.pready_q);
    end
  end

  // Register lists
  // Copy A's and copy B's values of the receiving side's registers, packed into one vector each.
  // Widths come from the variables, so the lists hold for any width that the RTL gives them.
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
      register_widths.push_back($bits(copy[0].u_apb_regs.name)); \
      state_a |= flat_t'(copy[0].u_apb_regs.name) << packed_width; \
      state_b |= flat_t'(copy[1].u_apb_regs.name) << packed_width; \
      packed_width += $bits(copy[0].u_apb_regs.name); \
    end

  // A released variable keeps the forced value until its flop next loads.
  `define MIX_REGISTER(name) \
    begin \
      if ((((state_a ^ mixed_state) >> packed_width) & ((flat_t'(1) << $bits(copy[0].u_apb_regs.name)) - 1)) != 0) begin \
        force copy[0].u_apb_regs.name = mixed_state >> packed_width; \
        release copy[0].u_apb_regs.name; \
      end \
      packed_width += $bits(copy[0].u_apb_regs.name); \
    end

  `define MIX_STATE(name) \
    begin \
      if ((((state_a ^ mixed_state) >> packed_width) & ((flat_t'(1) << $bits(copy[0].u_apb_regs.name)) - 1)) != 0) begin \
        force copy[0].u_apb_regs.name = type(copy[0].u_apb_regs.name)'(mixed_state >> packed_width); \
        release copy[0].u_apb_regs.name; \
      end \
      packed_width += $bits(copy[0].u_apb_regs.name); \
    end

  function automatic void pack_core_side();
    `PACK_REGISTER(core_state_q)
    `PACK_REGISTER(acknowledge_q)
    `PACK_REGISTER(core_request_q)
    `PACK_REGISTER(core_guard_count_q)
    `PACK_REGISTER(pclk_ready_q)
    `PACK_REGISTER(core_write_q)
    `PACK_REGISTER(core_address_q)
    `PACK_REGISTER(core_write_data_q)
    `PACK_REGISTER(core_memory_address_q)
    `PACK_REGISTER(core_answer_data_q)
    `PACK_REGISTER(core_answer_error_q)
  endfunction

  task automatic mix_core_side();
    packed_width = 0;
    `MIX_STATE(core_state_q)
    `MIX_REGISTER(acknowledge_q)
    `MIX_REGISTER(core_request_q)
    `MIX_REGISTER(core_guard_count_q)
    `MIX_REGISTER(pclk_ready_q)
    `MIX_REGISTER(core_write_q)
    `MIX_REGISTER(core_address_q)
    `MIX_REGISTER(core_write_data_q)
    `MIX_REGISTER(core_memory_address_q)
    `MIX_REGISTER(core_answer_data_q)
    `MIX_REGISTER(core_answer_error_q)
  endtask

  function automatic void pack_pclk_side();
    `PACK_REGISTER(apb_state_q)
    `PACK_REGISTER(pready_q)
    `PACK_REGISTER(pslverr_q)
    `PACK_REGISTER(prdata_q)
    `PACK_REGISTER(request_q)
    `PACK_REGISTER(hold_address_q)
    `PACK_REGISTER(hold_write_q)
    `PACK_REGISTER(hold_write_data_q)
    `PACK_REGISTER(hold_memory_address_q)
    `PACK_REGISTER(answer_error_q)
    `PACK_REGISTER(apb_guard_count_q)
    `PACK_REGISTER(memory_select_q)
    `PACK_REGISTER(memory_index_q)
    `PACK_REGISTER(coarse_threshold_q)
    `PACK_REGISTER(fine_threshold_q)
    `PACK_REGISTER(energy_floor_q)
    `PACK_REGISTER(velocity_q)
  endfunction

  task automatic mix_pclk_side();
    packed_width = 0;
    `MIX_STATE(apb_state_q)
    `MIX_REGISTER(pready_q)
    `MIX_REGISTER(pslverr_q)
    `MIX_REGISTER(prdata_q)
    `MIX_REGISTER(request_q)
    `MIX_REGISTER(hold_address_q)
    `MIX_REGISTER(hold_write_q)
    `MIX_REGISTER(hold_write_data_q)
    `MIX_REGISTER(hold_memory_address_q)
    `MIX_REGISTER(answer_error_q)
    `MIX_REGISTER(apb_guard_count_q)
    `MIX_REGISTER(memory_select_q)
    `MIX_REGISTER(memory_index_q)
    `MIX_REGISTER(coarse_threshold_q)
    `MIX_REGISTER(fine_threshold_q)
    `MIX_REGISTER(energy_floor_q)
    `MIX_REGISTER(velocity_q)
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
  // Copy A's reset falls 0.1 ns before the edge and copy B's 0.1 ns after it. Copy A then takes
  // copy B's value on the chosen bits, and copy B is held in reset for the rest of the run.
  int differing_bits;

  task automatic split_at(int case_index, realtime edge_time, int subset);
    int    positions [$];
    flat_t mask;

    #(run_origin + edge_time - 0.1 - $realtime);
    if (core_receives(case_index)) begin
      presetn[0] = 1'b0;
    end else begin
      rst_core_n[0] = 1'b0;
    end
    #0.2;
    if (core_receives(case_index)) begin
      presetn[1] = 1'b0;
    end else begin
      rst_core_n[1] = 1'b0;
    end
    #0.1;

    state_a = '0;
    state_b = '0;
    packed_width = 0;
    register_names.delete();
    register_offsets.delete();
    register_widths.delete();
    if (core_receives(case_index)) begin
      pack_core_side();
    end else begin
      pack_pclk_side();
    end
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
      if (core_receives(case_index)) begin
        mix_core_side();
      end else begin
        mix_pclk_side();
      end
    end else begin
      context_text = {context_text, $sformatf(", no mixing, %0d differing bits", positions.size())};
    end

    presetn[1] = 1'b0;
    rst_core_n[1] = 1'b0;
    if (core_receives(case_index)) begin
      #(4 * PCLK_PERIOD - 0.3);
      presetn[0] = 1'b1;
    end else begin
      #(4 * core_period - 0.3);
      rst_core_n[0] = 1'b1;
    end
  endtask

  // One run
  // Both copies start from reset with the clocks at the phase of the run. The transfer under test
  // follows a write of MEM_ADDR, and after the split and release come a local write and read and
  // four core accesses.
  int run_number = 0;

  task automatic run_case(int case_index, int phase, int edge_index, int subset);
    logic [11:0] address;
    logic        write;
    outcome_t    outcome;
    int          number;

    clocks_on = 1'b0;
    #(2 * PCLK_PERIOD);
    presetn = '{1'b0, 1'b0};
    rst_core_n = '{1'b0, 1'b0};
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    requests.delete();
    mirror_reset();
    run_failed = 1'b0;
    case_index_now = case_index;
    run_number++;
    number = run_number;
    core_phase = phase * core_period / PHASES;
    #1;
    run_origin = $realtime;
    clocks_on = 1'b1;
    recording = edge_index < 0;
    if (recording) begin
      pclk_edges.delete();
      core_edges.delete();
      receiving_edges.delete();
      state_after.delete();
      marker_after.delete();
    end
    if (edge_index < 0) begin
      context_text = $sformatf("%s, phase %0d, reference run", case_name(case_index), phase);
    end else begin
      context_text = $sformatf("%s, phase %0d, edge %0d at %0.3f ns", case_name(case_index), phase,
                               edge_index, receiving_edges[edge_index]);
    end

    // Watchdog
    fork
      begin
        #20us;
        if (run_number == number) begin
          $fatal(1, "reset_guard_tb: %s: run hangs", context_text);
        end
      end
    join_none

    // Reset release
    #41.3;
    presetn = '{1'b1, 1'b1};
    #4.1;
    rst_core_n = '{1'b1, 1'b1};
    repeat (6) @(negedge pclk);
    check_transfer(1'b1, MEM_ADDR, 32'h0001_0005, 1'b0, outcome);

    // Transfer under test
    case (case_index)
      0, 2:    begin write = 1'b0; address = STATUS; end
      1:       begin write = 1'b1; address = CTRL; end
      default: begin write = 1'b0; address = MEM_DATA; end
    endcase
    fork
      begin
        @(negedge pclk);
        watching = recording;
        check_transfer(write, address, 32'h0000_0001, edge_index >= 0, outcome);
        watching = 1'b0;
        if (!core_receives(case_index) && address == MEM_DATA) begin
          check_transfer(1'b0, MEM_ADDR, '0, 1'b0, outcome);
        end
      end
      begin
        if (edge_index >= 0) begin
          split_at(case_index, receiving_edges[edge_index], subset);
        end
      end
    join

    // After the release
    check_transfer(1'b1, COARSE_THRESHOLD, 32'h1357_9BDF, 1'b0, outcome);
    check_transfer(1'b0, COARSE_THRESHOLD, '0, 1'b0, outcome);
    check_transfer(1'b0, STATUS, '0, 1'b0, outcome);
    check_transfer(1'b1, CTRL, 32'h0000_0001, 1'b0, outcome);
    check_transfer(1'b0, MEM_DATA, '0, 1'b0, outcome);
    check_transfer(1'b0, MEM_ADDR, '0, 1'b0, outcome);
    check_transfer(1'b1, IRQ, 32'h0000_0001, 1'b0, outcome);
    repeat (2) @(negedge pclk);
    recording = 1'b0;
    runs++;
  endtask

  // Split edges
  // The window runs from the edge before the request's arrival in clk_core to the edge after the
  // acknowledge for a presetn split, and from the setup phase to the edge after the one that
  // raises apb_pready for a rst_core_n split.
  int window_first;
  int window_last;

  function automatic void find_window(int case_index);
    window_first = core_receives(case_index) ? -1 : 0;
    window_last = -1;
    foreach (state_after[i]) begin
      if (window_first < 0 && state_after[i] == "CORE_GUARD") begin
        window_first = i > 0 ? i - 1 : 0;
      end else if (window_first >= 0 && window_last < 0 && marker_after[i] === 1'b1) begin
        window_last = i + 1;
      end
    end
    if (window_last >= receiving_edges.size()) begin
      window_last = receiving_edges.size() - 1;
    end
  endfunction

  function automatic realtime other_edge_distance(int case_index, realtime edge_time);
    realtime distance = 1.0e9;
    if (core_receives(case_index)) begin
      foreach (pclk_edges[i]) begin
        if ((pclk_edges[i] - edge_time < distance) && (edge_time - pclk_edges[i] < distance)) begin
          distance = pclk_edges[i] > edge_time ? pclk_edges[i] - edge_time : edge_time - pclk_edges[i];
        end
      end
    end else begin
      foreach (core_edges[i]) begin
        if ((core_edges[i] - edge_time < distance) && (edge_time - core_edges[i] < distance)) begin
          distance = core_edges[i] > edge_time ? core_edges[i] - edge_time : edge_time - core_edges[i];
        end
      end
    end
    return distance;
  endfunction

  // Sweep
  // Each case runs at three phases of clk_core against pclk, so that an edge left out at one
  // phase for lying within 0.5 ns of the other clock is hit at another.
  int split_edges = 0;
  int skipped_edges = 0;

  initial begin
    int differing_first;
    int count;

    if ($value$plusargs("period_ns=%f", core_period)) begin
      $display("reset_guard_tb: clk_core period %0.3f ns", core_period);
    end
    void'($value$plusargs("delay=%d", response_delay));
    void'($value$plusargs("mix=%d", mix));
    if (response_delay < 1 || response_delay > 4) begin
      $fatal(1, "reset_guard_tb: +delay=%0d is outside 1 to 4", response_delay);
    end

    for (int case_index = 0; case_index < CASES; case_index++) begin
      for (int phase = 0; phase < PHASES; phase++) begin
        edge_messages_left = EDGE_MESSAGE_LIMIT;
        run_case(case_index, phase, -1, 0);
        find_window(case_index);
        if (window_first < 0 || window_last < 0) begin
          $fatal(1, "reset_guard_tb: %s, phase %0d: no window found in the reference run",
                 case_name(case_index), phase);
        end
        $display("reset_guard_tb: %s, phase %0d: edges %0d to %0d, %0.3f to %0.3f ns", case_name(case_index),
                 phase, window_first, window_last, receiving_edges[window_first], receiving_edges[window_last]);
        for (int edge_index = window_first; edge_index <= window_last; edge_index++) begin
          if (other_edge_distance(case_index, receiving_edges[edge_index]) < EDGE_MARGIN) begin
            skipped_edges++;
            continue;
          end
          split_edges++;
          edge_messages_left = EDGE_MESSAGE_LIMIT;
          run_case(case_index, phase, edge_index, 0);
          differing_first = differing_bits;
          count = mix ? subset_count(differing_bits) : 1;
          for (int subset = 1; subset < count; subset++) begin
            run_case(case_index, phase, edge_index, subset);
            if (differing_bits != differing_first) begin
              $fatal(1, "reset_guard_tb: %s: %0d differing bits where the first run had %0d",
                     context_text, differing_bits, differing_first);
            end
          end
        end
      end
    end

    $display("reset_guard_tb: %0d runs on %0d split edges, %0d edges within %0.1f ns of the other clock left out, mixing %s",
             runs, split_edges, skipped_edges, EDGE_MARGIN, mix ? "on" : "off");
    if (failed_runs != 0) begin
      $display("reset_guard_tb: first failure: %s", first_failure);
      $fatal(1, "reset_guard_tb: FAIL, %0d of %0d runs failed", failed_runs, runs);
    end
    $display("reset_guard_tb: PASS, %0d runs", runs);
    $finish;
  end

endmodule
