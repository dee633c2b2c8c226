// APB3 slave with the pclk register file and the crossing of core accesses into clk_core.
// Local registers answer with no wait state. A core access is held in pclk registers and
// crosses as a four-phase handshake (request level out, acknowledge level back), and each side
// checks the other's reset-state synchronizer for two cycles after it samples the crossed data.
// Both handshake synchronizers reset to 1, so each side waits for the other's level to fall
// after its own reset and never acts on a request or answer from before it.
module pimd_apb_regs #(
  parameter int LANES = 2
) (
  input  logic        pclk,
  input  logic        pclk_rst_n,
  input  logic        core_domain_ready,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic [31:0] settings_coarse_threshold,
  output logic [31:0] settings_fine_threshold,
  output logic [31:0] settings_energy_floor,
  output logic [15:0] settings_velocity,

  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        pclk_domain_ready,

  output logic        core_request,
  output logic        core_write,
  output logic [11:0] core_address,
  output logic [31:0] core_write_data,
  output logic [18:0] core_memory_address,
  input  logic        core_response,
  input  logic [31:0] core_read_data,
  input  logic        core_error
);

  localparam logic [15:0] ID_CODE = 16'h5049;
  localparam logic [7:0]  VERSION = 8'h01;

  localparam logic [11:0] ADDRESS_ID               = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL             = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS           = 12'h008;
  localparam logic [11:0] ADDRESS_IRQ              = 12'h00C;
  localparam logic [11:0] ADDRESS_COARSE_CYCLES    = 12'h010;
  localparam logic [11:0] ADDRESS_MEM_DATA         = 12'h014;
  localparam logic [11:0] ADDRESS_COARSE_THRESHOLD = 12'h020;
  localparam logic [11:0] ADDRESS_FINE_THRESHOLD   = 12'h024;
  localparam logic [11:0] ADDRESS_ENERGY_FLOOR     = 12'h028;
  localparam logic [11:0] ADDRESS_VELOCITY         = 12'h02C;
  localparam logic [11:0] ADDRESS_MEM_ADDR         = 12'h030;

  typedef enum logic [1:0] {
    APB_IDLE,
    APB_REQUEST,
    APB_GUARD
  } apb_state_t;

  typedef enum logic [1:0] {
    CORE_WAIT_LOW,
    CORE_IDLE,
    CORE_GUARD,
    CORE_BUSY
  } core_state_t;

  // pclk side state
  apb_state_t  apb_state_q;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;

  logic [31:0] coarse_threshold_q;
  logic [31:0] fine_threshold_q;
  logic [31:0] energy_floor_q;
  logic [15:0] velocity_q;
  logic [2:0]  memory_select_q;
  logic [9:0]  memory_index_q;
  logic [18:0] memory_address;

  logic        request_q;
  logic [11:0] hold_address_q;
  logic        hold_write_q;
  logic [31:0] hold_write_data_q;
  logic [18:0] hold_memory_address_q;
  logic        answer_error_q;
  logic        apb_guard_count_q;
  logic        acknowledge_sync;

  // clk_core side state
  core_state_t core_state_q;
  logic        request_sync;
  logic        acknowledge_q;
  logic        core_request_q;
  logic        core_guard_count_q;
  logic        pclk_ready_q;
  logic        core_write_q;
  logic [11:0] core_address_q;
  logic [31:0] core_write_data_q;
  logic [18:0] core_memory_address_q;
  logic [31:0] core_answer_data_q;
  logic        core_answer_error_q;
  logic        pclk_ready_held;

  assign memory_address = {memory_select_q, 6'd0, memory_index_q};

  // Address decode
  logic transfer_start;
  logic transfer_end;
  logic aligned;
  logic select_id;
  logic select_local_rw;
  logic select_core_rw;
  logic select_core_read;
  logic local_access;
  logic local_write;
  logic core_access;
  logic [31:0] local_read_data;

  assign transfer_start = apb_psel && !pready_q && apb_state_q == APB_IDLE;
  assign transfer_end = pready_q && (apb_penable || !apb_psel);
  assign aligned = apb_paddr[1:0] == 2'b00;

  assign select_id = apb_paddr == ADDRESS_ID;

  assign select_local_rw = apb_paddr == ADDRESS_COARSE_THRESHOLD
                        || apb_paddr == ADDRESS_FINE_THRESHOLD
                        || apb_paddr == ADDRESS_ENERGY_FLOOR
                        || apb_paddr == ADDRESS_VELOCITY
                        || apb_paddr == ADDRESS_MEM_ADDR;

  assign select_core_rw = apb_paddr == ADDRESS_CTRL
                       || apb_paddr == ADDRESS_IRQ;

  assign select_core_read = apb_paddr == ADDRESS_STATUS
                         || apb_paddr == ADDRESS_COARSE_CYCLES
                         || apb_paddr == ADDRESS_MEM_DATA
                         || (apb_paddr[11:7] == 5'b00010 && aligned)
                         || (apb_paddr[11:7] == 5'b00100 && aligned);

  assign local_access = select_local_rw || (select_id && !apb_pwrite);
  assign local_write = transfer_start && select_local_rw && apb_pwrite;
  assign core_access = select_core_rw || (select_core_read && !apb_pwrite);

  always_comb begin
    local_read_data = 32'd0;
    case (apb_paddr)
      ADDRESS_ID:               local_read_data = {ID_CODE, VERSION, 8'(LANES)};
      ADDRESS_COARSE_THRESHOLD: local_read_data = coarse_threshold_q;
      ADDRESS_FINE_THRESHOLD:   local_read_data = fine_threshold_q;
      ADDRESS_ENERGY_FLOOR:     local_read_data = energy_floor_q;
      ADDRESS_VELOCITY:         local_read_data = {16'd0, velocity_q};
      ADDRESS_MEM_ADDR:         local_read_data = {13'd0, memory_address};
      default:                  local_read_data = 32'd0;
    endcase
  end

  // Register file
  logic memory_index_increment;

  always_ff @(posedge pclk or negedge pclk_rst_n) begin
    if (!pclk_rst_n) begin
      coarse_threshold_q <= 32'd0;
      fine_threshold_q <= 32'd0;
      energy_floor_q <= 32'd1;
      velocity_q <= 16'd0;
      memory_select_q <= 3'd0;
      memory_index_q <= 10'd0;
    end else begin
      if (local_write && apb_paddr == ADDRESS_COARSE_THRESHOLD) begin
        coarse_threshold_q <= apb_pwdata;
      end
      if (local_write && apb_paddr == ADDRESS_FINE_THRESHOLD) begin
        fine_threshold_q <= apb_pwdata;
      end
      if (local_write && apb_paddr == ADDRESS_ENERGY_FLOOR) begin
        energy_floor_q <= apb_pwdata;
      end
      if (local_write && apb_paddr == ADDRESS_VELOCITY) begin
        velocity_q <= apb_pwdata[15:0];
      end
      if (local_write && apb_paddr == ADDRESS_MEM_ADDR) begin
        memory_select_q <= apb_pwdata[18:16];
        memory_index_q <= apb_pwdata[9:0];
      end else if (memory_index_increment) begin
        memory_index_q <= memory_index_q + 10'd1;
      end
    end
  end

  assign settings_coarse_threshold = coarse_threshold_q;
  assign settings_fine_threshold = fine_threshold_q;
  assign settings_energy_floor = energy_floor_q;
  assign settings_velocity = velocity_q;

  // Transfer control
  logic guard_passed;

  assign guard_passed = apb_state_q == APB_GUARD && apb_guard_count_q && core_domain_ready;
  assign memory_index_increment = guard_passed
                               && !answer_error_q
                               && !hold_write_q
                               && hold_address_q == ADDRESS_MEM_DATA;

  always_ff @(posedge pclk or negedge pclk_rst_n) begin
    if (!pclk_rst_n) begin
      apb_state_q <= APB_IDLE;
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q <= 32'd0;
      request_q <= 1'b0;
      hold_address_q <= 12'd0;
      hold_write_q <= 1'b0;
      hold_write_data_q <= 32'd0;
      hold_memory_address_q <= 19'd0;
      answer_error_q <= 1'b0;
      apb_guard_count_q <= 1'b0;
    end else begin
      if (transfer_end) begin
        pready_q <= 1'b0;
        pslverr_q <= 1'b0;
      end

      case (apb_state_q)
        APB_IDLE: begin
          if (transfer_start) begin
            prdata_q <= 32'd0;
            if (local_access) begin
              pready_q <= 1'b1;
              prdata_q <= apb_pwrite ? 32'd0 : local_read_data;
            end else if (core_access && core_domain_ready) begin
              hold_address_q <= apb_paddr;
              hold_write_q <= apb_pwrite;
              hold_write_data_q <= apb_pwdata;
              hold_memory_address_q <= memory_address;
              request_q <= !acknowledge_sync;
              apb_state_q <= APB_REQUEST;
            end else begin
              pready_q <= 1'b1;
              pslverr_q <= 1'b1;
            end
          end
        end

        APB_REQUEST: begin
          if (!core_domain_ready) begin
            request_q <= 1'b0;
            pready_q <= 1'b1;
            pslverr_q <= 1'b1;
            apb_state_q <= APB_IDLE;
          end else if (!request_q) begin
            request_q <= !acknowledge_sync;
          end else if (acknowledge_sync) begin
            request_q <= 1'b0;
            prdata_q <= hold_write_q ? 32'd0 : core_answer_data_q;
            answer_error_q <= core_answer_error_q;
            apb_guard_count_q <= 1'b0;
            apb_state_q <= APB_GUARD;
          end
        end

        APB_GUARD: begin
          apb_guard_count_q <= 1'b1;
          if (!core_domain_ready) begin
            pready_q <= 1'b1;
            pslverr_q <= 1'b1;
            prdata_q <= 32'd0;
            apb_state_q <= APB_IDLE;
          end else if (apb_guard_count_q) begin
            pready_q <= 1'b1;
            pslverr_q <= answer_error_q;
            if (answer_error_q) begin
              prdata_q <= 32'd0;
            end
            apb_state_q <= APB_IDLE;
          end
        end

        default: begin
          apb_state_q <= APB_IDLE;
        end
      endcase
    end
  end

  assign apb_pready = pready_q;
  assign apb_pslverr = pslverr_q;
  assign apb_prdata = prdata_q;

  // Acknowledge into pclk
  pimd_sync2 #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (pclk_rst_n),
    .d     (acknowledge_q),
    .q     (acknowledge_sync)
  );

  // Request into clk_core
  pimd_sync2 #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (request_q),
    .q     (request_sync)
  );

  assign pclk_ready_held = pclk_ready_q && pclk_domain_ready;

  // A drop returns to idle without an acknowledge. A request still seen there is sampled
  // again and dropped again, because the pclk reset that caused the drop also cleared it.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_state_q <= CORE_WAIT_LOW;
      acknowledge_q <= 1'b1;
      core_request_q <= 1'b0;
      core_guard_count_q <= 1'b0;
      pclk_ready_q <= 1'b0;
      core_write_q <= 1'b0;
      core_address_q <= 12'd0;
      core_write_data_q <= 32'd0;
      core_memory_address_q <= 19'd0;
      core_answer_data_q <= 32'd0;
      core_answer_error_q <= 1'b0;
    end else begin
      core_request_q <= 1'b0;

      case (core_state_q)
        CORE_WAIT_LOW: begin
          if (!request_sync) begin
            acknowledge_q <= 1'b0;
            core_state_q <= CORE_IDLE;
          end
        end

        CORE_IDLE: begin
          if (request_sync) begin
            core_write_q <= hold_write_q;
            core_address_q <= hold_address_q;
            core_write_data_q <= hold_write_data_q;
            core_memory_address_q <= hold_memory_address_q;
            pclk_ready_q <= pclk_domain_ready;
            core_guard_count_q <= 1'b0;
            core_state_q <= CORE_GUARD;
          end
        end

        CORE_GUARD: begin
          pclk_ready_q <= pclk_ready_held;
          core_guard_count_q <= 1'b1;
          if (core_guard_count_q) begin
            core_request_q <= pclk_ready_held;
            core_state_q <= pclk_ready_held ? CORE_BUSY : CORE_IDLE;
          end
        end

        CORE_BUSY: begin
          pclk_ready_q <= pclk_ready_held;
          if (core_response) begin
            core_answer_data_q <= core_read_data;
            core_answer_error_q <= core_error;
            acknowledge_q <= pclk_ready_held;
            core_state_q <= pclk_ready_held ? CORE_WAIT_LOW : CORE_IDLE;
          end
        end
      endcase
    end
  end

  assign core_request = core_request_q;
  assign core_write = core_write_q;
  assign core_address = core_address_q;
  assign core_write_data = core_write_data_q;
  assign core_memory_address = core_memory_address_q;

  core_answers_once: assert property (@(posedge clk_core) disable iff (!core_rst_n) core_response |-> core_state_q == CORE_BUSY);

endmodule
