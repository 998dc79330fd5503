// ============================================================================
// spi_port.sv : SPI mode 0 slave with its register file
// ============================================================================

module spi_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  output logic [6:0]  cfg_columns,
  output logic [1:0]  cfg_parity,
  output logic [1:0]  cfg_rates,
  output logic [15:0] cfg_slot_map,
  output logic        soft_core_reset,
  output logic        soft_main_reset,
  output logic        soft_ens_reset,
  output logic        bist_start,

  input  logic [7:0]  status_bits,
  input  logic [7:0]  event_pulses,
  input  logic [15:0] enc_cycles,
  input  logic [7:0]  frames_done,
  input  logic [7:0]  groups_sent,
  input  logic [23:0] build_cycles,
  input  logic [7:0]  tx_fixes,

  output logic        irq,
  output logic        status_pin
);

  // --------------------------------------------------------------------------
  // Serial clear
  // --------------------------------------------------------------------------
  // The select clears the serial side only in functional mode. In test mode
  // the pad reset takes its place, so shifting leaves the chain intact.
  // After a chip reset the serial side stays clear until the select has been
  // seen high on clk, so that the rest of a transfer begun during the reset
  // is not taken as a transfer of its own.
  logic serial_clear_n;
  logic select_clear_n;
  logic select_high;
  logic serial_allowed;

  sync_cell u_select_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (spi_cs_n),
    .q     (select_high)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      serial_allowed <= 1'b0;
    end else if (select_high) begin
      serial_allowed <= 1'b1;
    end
  end

  assign select_clear_n = ~spi_cs_n & serial_allowed;

  reset_mux u_clear_bypass (
    .functional_rst_n (select_clear_n),
    .test_rst_n       (rst_n),
    .test_mode        (test_mode),
    .rst_n_out        (serial_clear_n)
  );

  // --------------------------------------------------------------------------
  // Serial side
  // --------------------------------------------------------------------------
  logic [6:0]  read_address;
  logic        read_toggle;
  logic [7:0]  read_data;
  logic [14:0] write_word;
  logic        write_toggle;

  spi_shift u_shift (
    .sclk         (spi_sclk),
    .clear_n      (serial_clear_n),
    .rst_n        (rst_n),
    .mosi         (spi_mosi),
    .miso         (spi_miso),
    .read_address (read_address),
    .read_toggle  (read_toggle),
    .read_data    (read_data),
    .write_word   (write_word),
    .write_toggle (write_toggle)
  );

  // --------------------------------------------------------------------------
  // Register file
  // --------------------------------------------------------------------------
  register_file u_registers (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .read_address    (read_address),
    .read_toggle     (read_toggle),
    .read_data       (read_data),
    .write_word      (write_word),
    .write_toggle    (write_toggle),
    .cfg_columns     (cfg_columns),
    .cfg_parity      (cfg_parity),
    .cfg_rates       (cfg_rates),
    .cfg_slot_map    (cfg_slot_map),
    .soft_core_reset (soft_core_reset),
    .soft_main_reset (soft_main_reset),
    .soft_ens_reset  (soft_ens_reset),
    .bist_start      (bist_start),
    .status_bits     (status_bits),
    .event_pulses    (event_pulses),
    .enc_cycles      (enc_cycles),
    .frames_done     (frames_done),
    .groups_sent     (groups_sent),
    .build_cycles    (build_cycles),
    .tx_fixes        (tx_fixes),
    .irq             (irq),
    .status_pin      (status_pin)
  );

endmodule
