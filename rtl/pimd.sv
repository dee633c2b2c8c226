// Pterosaur-PIMD top
module pimd #(
  parameter int LANES = 2
) (
  input  logic        clk_core,
  input  logic        pclk,
  input  logic        rst_core_n,
  input  logic        presetn,

  input  logic [15:0] cap_tx_i,
  input  logic [15:0] cap_tx_q,
  input  logic [15:0] cap_rx_i,
  input  logic [15:0] cap_rx_q,
  input  logic        cap_valid,
  input  logic        cap_trigger,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        irq_done,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  logic        core_rst_n;
  logic        pclk_rst_n;
  logic        pclk_domain_ready;
  logic        core_domain_ready;

  logic        core_request;
  logic        core_write;
  logic [11:0] core_address;
  logic [31:0] core_write_data;
  logic [18:0] core_memory_address;
  logic        core_response;
  logic [31:0] core_read_data;
  logic        core_error;

  logic [31:0] settings_coarse_threshold;
  logic [31:0] settings_fine_threshold;
  logic [31:0] settings_energy_floor;
  logic [15:0] settings_velocity;

  // Reset synchronizers
  pimd_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  pimd_reset_sync u_pclk_reset_sync (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (pclk_rst_n)
  );

  // Reset-state synchronizers
  pimd_reset_sync u_pclk_state_sync (
    .clk       (clk_core),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (pclk_domain_ready)
  );

  pimd_reset_sync u_core_state_sync (
    .clk       (pclk),
    .rst_n_in  (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (core_domain_ready)
  );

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

  pimd_core #(
    .LANES (LANES)
  ) u_core (
    .clk                       (clk_core),
    .rst_n                     (core_rst_n),
    .test_enable               (scan_en),
    .cap_tx_i                  (cap_tx_i),
    .cap_tx_q                  (cap_tx_q),
    .cap_rx_i                  (cap_rx_i),
    .cap_rx_q                  (cap_rx_q),
    .cap_valid                 (cap_valid),
    .cap_trigger               (cap_trigger),
    .core_request              (core_request),
    .core_write                (core_write),
    .core_address              (core_address),
    .core_write_data           (core_write_data),
    .core_memory_address       (core_memory_address),
    .core_response             (core_response),
    .core_read_data            (core_read_data),
    .core_error                (core_error),
    .settings_coarse_threshold (settings_coarse_threshold),
    .settings_fine_threshold   (settings_fine_threshold),
    .settings_energy_floor     (settings_energy_floor),
    .settings_velocity         (settings_velocity),
    .pclk_domain_ready         (pclk_domain_ready),
    .irq_done                  (irq_done)
  );

  // Scan chains are stitched in the layout flow
  assign scan_out = 4'b0000;

endmodule
