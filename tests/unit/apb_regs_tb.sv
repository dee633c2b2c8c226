// APB register and crossing unit testbench with a small core responder
module apb_regs_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 4;
  localparam int RANDOM_TRANSFERS = 4000;
  localparam int TIMEOUT_CYCLES = 200;
  localparam int CORE_ACCESS_LIMIT = 13;

  localparam logic [11:0] ID               = 12'h000;
  localparam logic [11:0] CTRL             = 12'h004;
  localparam logic [11:0] STATUS           = 12'h008;
  localparam logic [11:0] IRQ              = 12'h00C;
  localparam logic [11:0] COARSE_CYCLES    = 12'h010;
  localparam logic [11:0] MEM_DATA         = 12'h014;
  localparam logic [11:0] COARSE_THRESHOLD = 12'h020;
  localparam logic [11:0] FINE_THRESHOLD   = 12'h024;
  localparam logic [11:0] ENERGY_FLOOR     = 12'h028;
  localparam logic [11:0] VELOCITY         = 12'h02C;
  localparam logic [11:0] MEM_ADDR         = 12'h030;

  // Clocks and resets
  logic pclk = 1'b0;
  logic clk_core = 1'b0;
  logic presetn = 1'b1;
  logic rst_core_n = 1'b1;

  initial begin
    #1;
    presetn = 1'b0;
    rst_core_n = 1'b0;
  end

  always #10.0 pclk = ~pclk;

  initial begin
    #3.3;
    forever #4.069 clk_core = ~clk_core;
  end

  logic pclk_rst_n;
  logic core_rst_n;
  logic pclk_domain_ready;
  logic core_domain_ready;

  pimd_reset_sync u_core_reset_sync (.clk(clk_core), .rst_n_in(rst_core_n), .test_mode(1'b0), .rst_n_out(core_rst_n));
  pimd_reset_sync u_pclk_reset_sync (.clk(pclk), .rst_n_in(presetn), .test_mode(1'b0), .rst_n_out(pclk_rst_n));
  pimd_reset_sync u_pclk_state_sync (.clk(clk_core), .rst_n_in(presetn), .test_mode(1'b0), .rst_n_out(pclk_domain_ready));
  pimd_reset_sync u_core_state_sync (.clk(pclk), .rst_n_in(rst_core_n), .test_mode(1'b0), .rst_n_out(core_domain_ready));

  // Device under test
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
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

  int errors = 0;
  int checks = 0;

  task automatic fail(string message);
    errors++;
    $error("%s", message);
  endtask

  // Core responder
  function automatic logic [31:0] core_answer(logic [11:0] address, logic [18:0] memory_address);
    return {memory_address[18:16], memory_address[9:0], 7'h55, address};
  endfunction

  function automatic logic core_refuses(logic write, logic [11:0] address, logic [18:0] memory_address);
    return !write && address == MEM_DATA && memory_address[18:16] > 3'd5;
  endfunction

  // The transfer in progress, as the master sees it
  logic        active = 1'b0;
  logic        active_write;
  logic [11:0] active_address;
  logic [31:0] active_write_data;
  logic [18:0] active_memory_address;
  int          active_commands = 0;
  int          transfer_number = 0;
  int          commands = 0;

  int  response_delay = -1;
  int  min_delay = 0;
  int  max_delay = 7;

  always @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_response <= 1'b0;
      core_read_data <= '0;
      core_error <= 1'b0;
      response_delay = -1;
    end else begin
      core_response <= 1'b0;
      if (core_request) begin
        commands++;
        if (response_delay >= 0) begin
          fail("request while the responder was busy");
        end
        if (!active) begin
          fail($sformatf("command %s %h with no transfer in progress", core_write ? "write" : "read", core_address));
        end else if (core_write !== active_write || core_address !== active_address
                     || (core_write && core_write_data !== active_write_data)
                     || core_memory_address !== active_memory_address) begin
          fail($sformatf("command %b %h %h %h does not match transfer %b %h %h %h",
                         core_write, core_address, core_write_data, core_memory_address,
                         active_write, active_address, active_write_data, active_memory_address));
        end
        active_commands++;
        response_delay = $urandom_range(min_delay, max_delay);
      end
      if (response_delay == 0) begin
        core_response <= 1'b1;
        core_read_data <= core_write ? 32'hdead_0000 : core_answer(core_address, core_memory_address);
        core_error <= core_refuses(core_write, core_address, core_memory_address);
      end
      if (response_delay >= 0) begin
        response_delay--;
      end
    end
  end

  // Register mirror
  logic [31:0] mirror_coarse_threshold;
  logic [31:0] mirror_fine_threshold;
  logic [31:0] mirror_energy_floor;
  logic [15:0] mirror_velocity;
  logic [18:0] mirror_memory_address;

  function automatic void mirror_reset();
    mirror_coarse_threshold = 32'd0;
    mirror_fine_threshold = 32'd0;
    mirror_energy_floor = 32'd1;
    mirror_velocity = 16'd0;
    mirror_memory_address = 19'd0;
  endfunction

  always @(negedge presetn) begin
    mirror_reset();
  end

  function automatic logic is_local(logic [11:0] address);
    return address == ID || address == COARSE_THRESHOLD || address == FINE_THRESHOLD
        || address == ENERGY_FLOOR || address == VELOCITY || address == MEM_ADDR;
  endfunction

  function automatic logic is_core(logic [11:0] address);
    return address == CTRL || address == STATUS || address == IRQ || address == COARSE_CYCLES
        || address == MEM_DATA
        || (address >= 12'h100 && address <= 12'h17C && address[1:0] == 2'b00)
        || (address >= 12'h200 && address <= 12'h27C && address[1:0] == 2'b00);
  endfunction

  function automatic logic is_writable(logic [11:0] address);
    return (is_local(address) && address != ID) || address == CTRL || address == IRQ;
  endfunction

  function automatic logic [31:0] local_value(logic [11:0] address);
    case (address)
      ID:               return {16'h5049, 8'h01, 8'(LANES)};
      COARSE_THRESHOLD: return mirror_coarse_threshold;
      FINE_THRESHOLD:   return mirror_fine_threshold;
      ENERGY_FLOOR:     return mirror_energy_floor;
      VELOCITY:         return {16'd0, mirror_velocity};
      MEM_ADDR:         return {13'd0, mirror_memory_address};
      default:          return 32'd0;
    endcase
  endfunction

  function automatic void mirror_write(logic [11:0] address, logic [31:0] data);
    case (address)
      COARSE_THRESHOLD: mirror_coarse_threshold = data;
      FINE_THRESHOLD:   mirror_fine_threshold = data;
      ENERGY_FLOOR:     mirror_energy_floor = data;
      VELOCITY:         mirror_velocity = data[15:0];
      MEM_ADDR:         mirror_memory_address = {data[18:16], 6'd0, data[9:0]};
      default:          ;
    endcase
  endfunction

  // APB master. Inputs change and outputs are sampled at the falling edge of pclk.
  int core_reset_events = 0;
  int core_cycles_max = 0;
  int core_cycles_sum = 0;
  int core_cycles_count = 0;

  int pclk_reset_events = 0;

  realtime last_reset_edge = 0.0;

  always @(negedge rst_core_n) begin
    core_reset_events++;
  end

  always @(negedge presetn) begin
    pclk_reset_events++;
  end

  always @(posedge rst_core_n or negedge rst_core_n or posedge presetn or negedge presetn) begin
    last_reset_edge = $realtime;
  end

  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error, output logic aborted,
                              output int cycles, output logic core_ready,
                              output logic slave_ready);
    int resets_before;
    aborted = 1'b0;
    read_data = 'x;
    error = 1'bx;
    active_write = write;
    active_address = address;
    active_write_data = data;
    active_memory_address = mirror_memory_address;
    active_commands = 0;
    active = 1'b1;
    transfer_number++;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    resets_before = pclk_reset_events;
    cycles = 1;
    #9;
    core_ready = core_domain_ready === 1'b1;
    slave_ready = pclk_rst_n === 1'b1;
    @(negedge pclk);
    apb_penable = 1'b1;
    cycles++;
    forever begin
      if (presetn !== 1'b1 || pclk_reset_events != resets_before) begin
        aborted = 1'b1;
        break;
      end
      if (apb_pready === 1'b1) begin
        break;
      end
      if (apb_pready !== 1'b0) begin
        fail("apb_pready is X");
      end
      if (cycles > TIMEOUT_CYCLES) begin
        fail($sformatf("transfer to %h timed out", address));
        aborted = 1'b1;
        break;
      end
      @(negedge pclk);
      cycles++;
    end
    if (!aborted) begin
      read_data = apb_prdata;
      error = apb_pslverr;
      @(posedge pclk);
      #1;
      aborted = pclk_reset_events != resets_before;
    end
    if (!aborted) begin
      active = 1'b0;
    end else begin
      // The master is reset with the slave. A command issued just before
      // presetn may still reach the responder.
      fork
        begin
          automatic int number = transfer_number;
          #10;
          if (transfer_number == number) begin
            active = 1'b0;
          end
        end
      join_none
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Runs one transfer and checks it. A core access may fail only across a core reset.
  task automatic check_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                                input logic expect_error = 1'b0);
    logic [31:0] read_data;
    logic [31:0] expected;
    logic        error;
    logic        aborted;
    logic        local_access;
    logic        core_access;
    logic        allowed_error;
    logic        good_memory_read;
    logic [18:0] memory_address;
    int          cycles;
    int          resets_before;
    realtime     start_time;
    logic        core_ready;
    logic        slave_ready;

    @(negedge pclk);
    local_access = is_local(address) && (write ? is_writable(address) : 1'b1);
    core_access = is_core(address) && (write ? is_writable(address) : 1'b1);
    memory_address = mirror_memory_address;
    resets_before = core_reset_events;
    allowed_error = core_domain_ready !== 1'b1 || rst_core_n !== 1'b1;
    expected = local_value(address);
    start_time = $realtime;

    apb_transfer(write, address, data, read_data, error, aborted, cycles, core_ready, slave_ready);
    if (aborted) begin
      return;
    end
    checks++;

    allowed_error = allowed_error || core_reset_events != resets_before || rst_core_n !== 1'b1;
    if (core_access && !allowed_error && !expect_error && core_refuses(write, address, memory_address)) begin
      fail("test asked for a refused access without expecting the error");
    end

    if (slave_ready && (!core_access || !core_ready) && cycles != 2) begin
      fail($sformatf("access to %h took %0d cycles where no wait state was due", address, cycles));
    end

    if (error === 1'bx || (!write && ^read_data === 1'bx)) begin
      fail($sformatf("X in the answer to %h: data %h error %b", address, read_data, error));
    end else if (local_access) begin
      if (error) begin
        fail($sformatf("local access to %h gave PSLVERR", address));
      end else if (write) begin
        mirror_write(address, data);
      end else if (read_data !== expected) begin
        fail($sformatf("local read %h gave %h, expected %h", address, read_data, expected));
      end
    end else if (core_access) begin
      good_memory_read = !write && address == MEM_DATA && !error;
      if (error && !(allowed_error || expect_error)) begin
        fail($sformatf("core access to %h gave PSLVERR with the core ready", address));
      end
      if (!error && expect_error) begin
        fail($sformatf("core access to %h gave no PSLVERR", address));
      end
      if (!error && active_commands != 1) begin
        fail($sformatf("core access to %h completed after %0d commands", address, active_commands));
      end
      if (error && allowed_error == 1'b0 && active_commands != 1) begin
        fail($sformatf("refused core access to %h reached the core %0d times", address, active_commands));
      end
      if (!error && !write && read_data !== core_answer(address, memory_address)) begin
        fail($sformatf("core read %h gave %h, expected %h", address, read_data, core_answer(address, memory_address)));
      end
      if (!error && write && read_data !== 32'd0) begin
        fail($sformatf("core write %h returned data %h", address, read_data));
      end
      if (good_memory_read) begin
        mirror_memory_address[9:0] = mirror_memory_address[9:0] + 10'd1;
      end
      // Latency counts only where both domains have been out of reset for a while
      if (!error && !allowed_error && start_time - last_reset_edge > 300.0) begin
        core_cycles_sum += cycles;
        core_cycles_count++;
        if (cycles > core_cycles_max) begin
          core_cycles_max = cycles;
        end
        if (cycles > CORE_ACCESS_LIMIT) begin
          $display("slow access to %h: %0d cycles ending at %t", address, cycles, $realtime);
        end
      end
    end else begin
      if (!error) begin
        fail($sformatf("%s of %h gave no PSLVERR", write ? "write" : "read", address));
      end
      if (active_commands != 0) begin
        fail($sformatf("refused access to %h reached the core", address));
      end
      if (!write && read_data !== 32'd0) begin
        fail($sformatf("refused read of %h returned %h", address, read_data));
      end
    end
  endtask

  task automatic read_all_local();
    check_transfer(1'b0, ID, '0);
    check_transfer(1'b0, COARSE_THRESHOLD, '0);
    check_transfer(1'b0, FINE_THRESHOLD, '0);
    check_transfer(1'b0, ENERGY_FLOOR, '0);
    check_transfer(1'b0, VELOCITY, '0);
    check_transfer(1'b0, MEM_ADDR, '0);
  endtask

  // Settings outputs follow the register file
  always @(posedge pclk) begin
    if (presetn === 1'b1 && pclk_rst_n === 1'b1) begin
      if (settings_coarse_threshold !== mirror_coarse_threshold || settings_fine_threshold !== mirror_fine_threshold
          || settings_energy_floor !== mirror_energy_floor || settings_velocity !== mirror_velocity) begin
        if (!(apb_psel && apb_pwrite)) begin
          fail("settings outputs differ from the register file");
        end
      end
    end
  end

  // Known values after reset and pready low during presetn
  int pready_in_reset = 0;

  always @(posedge pclk) begin
    #0.1;
    if (presetn === 1'b0 && apb_pready !== 1'b0) begin
      pready_in_reset++;
      fail("apb_pready not low during presetn");
    end
    if (pclk_rst_n === 1'b1 && (apb_pready === 1'bx || apb_pslverr === 1'bx || ^apb_prdata === 1'bx)) begin
      fail("X on an APB output after reset");
    end
  end

  always @(posedge clk_core) begin
    if (core_rst_n === 1'b1 && (core_request === 1'bx || ^core_address === 1'bx || core_write === 1'bx)) begin
      fail("X on a core interface output after reset");
    end
  end

  // Resets
  task automatic pulse_presetn(realtime width);
    presetn = 1'b0;
    #(width);
    presetn = 1'b1;
  endtask

  task automatic pulse_rst_core_n(realtime width);
    rst_core_n = 1'b0;
    #(width);
    rst_core_n = 1'b1;
  endtask

  // A core read with the longest response, and a reset at an offset into it
  task automatic core_read_with_reset(logic core_side, realtime offset, realtime width);
    fork
      check_transfer(1'b0, STATUS, '0);
      begin
        @(negedge pclk);
        #(offset);
        if (core_side) begin
          pulse_rst_core_n(width);
        end else begin
          pulse_presetn(width);
        end
      end
    join
    repeat (6) @(negedge pclk);
  endtask

  // Random traffic
  function automatic logic [11:0] random_address();
    int pick;
    pick = $urandom_range(0, 99);
    if (pick < 25) begin
      return 12'h020 + 12'(4 * $urandom_range(0, 4));
    end
    if (pick < 30) begin
      return ID;
    end
    if (pick < 50) begin
      return 12'(4 * $urandom_range(1, 5));
    end
    if (pick < 65) begin
      return 12'h100 + 12'(4 * $urandom_range(0, 31));
    end
    if (pick < 80) begin
      return 12'h200 + 12'(4 * $urandom_range(0, 31));
    end
    if (pick < 90) begin
      return 12'($urandom);
    end
    return MEM_DATA;
  endfunction

  int random_resets = 0;
  logic random_phase = 1'b0;

  initial begin
    mirror_reset();

    // Both resets, released apart
    #95;
    presetn = 1'b1;
    #133;
    rst_core_n = 1'b1;
    repeat (4) @(negedge pclk);

    read_all_local();

    // Register file
    check_transfer(1'b1, COARSE_THRESHOLD, 32'h8000_0001);
    check_transfer(1'b1, FINE_THRESHOLD, 32'h1234_5678);
    check_transfer(1'b1, ENERGY_FLOOR, 32'hffff_fffe);
    check_transfer(1'b1, VELOCITY, 32'habcd_9876);
    check_transfer(1'b1, MEM_ADDR, 32'hffff_ffff);
    read_all_local();
    check_transfer(1'b1, MEM_ADDR, 32'h0002_03fe);
    check_transfer(1'b0, MEM_ADDR, '0);

    // Refused without reaching the core
    check_transfer(1'b1, ID, 32'h1111_1111);
    check_transfer(1'b1, STATUS, 32'h1);
    check_transfer(1'b1, COARSE_CYCLES, 32'h1);
    check_transfer(1'b1, MEM_DATA, 32'h1);
    check_transfer(1'b1, 12'h100, 32'h1);
    check_transfer(1'b1, 12'h27C, 32'h1);
    check_transfer(1'b0, 12'h018, '0);
    check_transfer(1'b0, 12'h01C, '0);
    check_transfer(1'b0, 12'h034, '0);
    check_transfer(1'b0, 12'h0FC, '0);
    check_transfer(1'b0, 12'h300, '0);
    check_transfer(1'b0, 12'h800, '0);
    check_transfer(1'b0, 12'h002, '0);
    check_transfer(1'b0, 12'h101, '0);
    check_transfer(1'b0, 12'h180, '0);
    check_transfer(1'b0, 12'h1FC, '0);
    check_transfer(1'b0, 12'h280, '0);
    check_transfer(1'b0, 12'hFFC, '0);
    check_transfer(1'b1, 12'h034, 32'h5);
    check_transfer(1'b1, 12'h0FF, 32'h5);
    read_all_local();

    // Core accesses, with the index stepping after good MEM_DATA reads and wrapping
    check_transfer(1'b1, CTRL, 32'h1);
    check_transfer(1'b0, CTRL, '0);
    check_transfer(1'b0, STATUS, '0);
    check_transfer(1'b1, IRQ, 32'h1);
    check_transfer(1'b0, IRQ, '0);
    check_transfer(1'b0, COARSE_CYCLES, '0);
    check_transfer(1'b0, 12'h100, '0);
    check_transfer(1'b0, 12'h17C, '0);
    check_transfer(1'b0, 12'h200, '0);
    check_transfer(1'b0, 12'h27C, '0);
    check_transfer(1'b0, MEM_DATA, '0);
    check_transfer(1'b0, MEM_DATA, '0);
    check_transfer(1'b0, MEM_DATA, '0);
    check_transfer(1'b0, MEM_ADDR, '0);
    check_transfer(1'b1, MEM_ADDR, 32'h0006_0005);
    check_transfer(1'b0, MEM_DATA, '0, 1'b1);
    check_transfer(1'b0, MEM_ADDR, '0);
    check_transfer(1'b1, MEM_ADDR, 32'h0005_0000);
    repeat (5) begin
      check_transfer(1'b0, MEM_DATA, '0);
    end
    check_transfer(1'b0, MEM_ADDR, '0);

    // Longest answers
    max_delay = 7;
    repeat (20) begin
      check_transfer(1'b0, STATUS, '0);
    end

    // Core reset alone, at offsets across a core access
    for (int offset = 0; offset < 260; offset += 7) begin
      core_read_with_reset(1'b1, realtime'(offset), 3.0 + realtime'(offset % 40));
      check_transfer(1'b0, COARSE_THRESHOLD, '0);
      check_transfer(1'b0, STATUS, '0);
    end

    // While the core is in reset only local registers answer, and the first
    // access after the reset ends is still refused
    @(negedge pclk);
    rst_core_n = 1'b0;
    repeat (3) @(negedge pclk);
    check_transfer(1'b0, STATUS, '0, 1'b1);
    check_transfer(1'b1, CTRL, 32'h1, 1'b1);
    check_transfer(1'b1, COARSE_THRESHOLD, 32'h0000_0777);
    check_transfer(1'b0, COARSE_THRESHOLD, '0);
    check_transfer(1'b0, MEM_DATA, '0, 1'b1);
    wait (apb_psel == 1'b0);
    @(posedge pclk);
    #2;
    rst_core_n = 1'b1;
    check_transfer(1'b1, CTRL, 32'h4, 1'b1);
    check_transfer(1'b1, CTRL, 32'h4);
    check_transfer(1'b0, MEM_DATA, '0);

    // A request left behind by a short core reset must not run afterwards
    for (int offset = 0; offset < 120; offset += 3) begin
      automatic int commands_before;
      fork
        check_transfer(1'b1, CTRL, 32'h2);
        begin
          @(negedge pclk);
          #(realtime'(offset));
          pulse_rst_core_n(1.0);
        end
      join
      commands_before = commands;
      repeat (40) @(negedge pclk);
      if (commands != commands_before) begin
        fail("a command ran after its transfer had ended");
      end
    end

    // The shortest core reset just after a pclk edge, while a request waits for
    // the core. The request must not survive into the core after its reset.
    min_delay = 7;
    for (int n = 0; n < 300; n++) begin
      automatic int commands_before;
      fork
        check_transfer(1'b1, CTRL, 32'h2);
        begin
          repeat (3) @(posedge pclk);
          #(realtime'($urandom_range(0, 300)) / 100.0);
          pulse_rst_core_n(0.5);
        end
      join
      commands_before = commands;
      repeat (10) @(negedge pclk);
      if (commands != commands_before) begin
        fail("a command ran after its transfer had ended");
      end
    end

    // presetn while the core works on a long answer, with the next core read
    // starting at once. The old answer must not complete the new read.
    for (int n = 0; n < 200; n++) begin
      fork
        begin
          check_transfer(1'b0, STATUS, '0);
          check_transfer(1'b0, IRQ, '0);
        end
        begin
          @(posedge core_request);
          #(realtime'($urandom_range(0, 6000)) / 100.0);
          pulse_presetn(0.5);
        end
      join
      repeat (4) @(negedge pclk);
    end
    min_delay = 0;

    // presetn alone, at offsets across a core access, then an access in the
    // first cycle after it ends
    for (int offset = 0; offset < 260; offset += 7) begin
      check_transfer(1'b1, VELOCITY, 32'h0000_1234);
      core_read_with_reset(1'b0, realtime'(offset), 2.0 + realtime'(offset % 50));
      read_all_local();
      check_transfer(1'b0, STATUS, '0);
    end
    @(negedge pclk);
    presetn = 1'b0;
    repeat (3) @(posedge pclk);
    #2;
    presetn = 1'b1;
    check_transfer(1'b0, STATUS, '0);
    @(negedge pclk);
    presetn = 1'b0;
    repeat (2) @(posedge pclk);
    #2;
    presetn = 1'b1;
    check_transfer(1'b0, ENERGY_FLOOR, '0);
    check_transfer(1'b1, CTRL, 32'h1);

    // Both resets released together with a core read in the first cycle, over
    // many phases of the two clocks. The core keeps its acknowledge high until
    // it has seen the request low, and an acknowledge from before either reset
    // must not complete the read.
    for (int n = 0; n < 400; n++) begin
      @(negedge pclk);
      presetn = 1'b0;
      rst_core_n = 1'b0;
      repeat (2 + n % 3) @(negedge pclk);
      fork
        begin
          #(10.0 - realtime'($urandom_range(0, 100)) / 100.0);
          rst_core_n = 1'b1;
        end
      join_none
      presetn = 1'b1;
      check_transfer(1'b0, STATUS, '0);
      repeat (3) @(negedge pclk);
    end

    // Random traffic with resets of either domain at random times
    random_phase = 1'b1;
    fork
      begin
        for (int n = 0; n < RANDOM_TRANSFERS; n++) begin
          automatic logic write = $urandom_range(0, 3) == 0;
          automatic logic [11:0] address = random_address();
          if (address == MEM_ADDR && write) begin
            check_transfer(1'b1, address, {13'd0, 3'($urandom_range(0, 5)), 6'd0, 10'($urandom)});
          end else begin
            check_transfer(write, address, $urandom);
          end
        end
        random_phase = 1'b0;
      end
      begin
        while (random_phase) begin
          #(realtime'($urandom_range(200, 3000)) + 0.37);
          if (random_phase) begin
            random_resets++;
            if ($urandom_range(0, 1) == 0) begin
              pulse_rst_core_n(realtime'($urandom_range(1, 120)));
            end else begin
              pulse_presetn(realtime'($urandom_range(1, 120)));
            end
          end
        end
      end
    join

    $display("apb_regs_tb: core accesses took %0d pclk cycles at most, %0.1f on average (limit %0d)",
             core_cycles_max, real'(core_cycles_sum) / real'(core_cycles_count), CORE_ACCESS_LIMIT);
    $display("apb_regs_tb: %0d commands reached the core, %0d random resets", commands, random_resets);
    if (core_cycles_max > CORE_ACCESS_LIMIT) begin
      fail("a core access took too long");
    end
    if (errors != 0) begin
      $fatal(1, "apb_regs_tb: FAIL, %0d errors in %0d transfers", errors, checks);
    end
    $display("apb_regs_tb: PASS, %0d transfers", checks);
    $finish;
  end

endmodule
