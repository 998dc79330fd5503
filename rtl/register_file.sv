// ============================================================================
// register_file.sv : control and status registers in the core clock
// ============================================================================

module register_file (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [6:0]  read_address,
  input  logic        read_toggle,
  output logic [7:0]  read_data,
  input  logic [14:0] write_word,
  input  logic        write_toggle,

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
  // Address map
  // --------------------------------------------------------------------------
  localparam logic [6:0] ADDR_ID           = 7'h00;
  localparam logic [6:0] ADDR_VERSION      = 7'h01;
  localparam logic [6:0] ADDR_CONTROL      = 7'h02;
  localparam logic [6:0] ADDR_COLUMNS      = 7'h03;
  localparam logic [6:0] ADDR_PARITY       = 7'h04;
  localparam logic [6:0] ADDR_RATES        = 7'h05;
  localparam logic [6:0] ADDR_SLOT_MAP_LO  = 7'h06;
  localparam logic [6:0] ADDR_SLOT_MAP_HI  = 7'h07;
  localparam logic [6:0] ADDR_STATUS       = 7'h08;
  localparam logic [6:0] ADDR_EVENTS       = 7'h09;
  localparam logic [6:0] ADDR_IRQ_MASK     = 7'h0A;
  localparam logic [6:0] ADDR_ENC_LO       = 7'h0B;
  localparam logic [6:0] ADDR_ENC_HI       = 7'h0C;
  localparam logic [6:0] ADDR_FRAMES_DONE  = 7'h0D;
  localparam logic [6:0] ADDR_GROUPS_SENT  = 7'h0E;
  localparam logic [6:0] ADDR_BUILD_0      = 7'h0F;
  localparam logic [6:0] ADDR_BUILD_1      = 7'h10;
  localparam logic [6:0] ADDR_BUILD_2      = 7'h11;
  localparam logic [6:0] ADDR_TX_FIXES     = 7'h12;

  localparam logic [7:0] ID_VALUE          = 8'h48;
  localparam logic [7:0] VERSION_VALUE     = 8'h11;
  localparam logic [6:0] COLUMNS_MAX       = 7'd120;

  // --------------------------------------------------------------------------
  // Transfer synchronizers
  // --------------------------------------------------------------------------
  logic read_toggle_sync;
  logic write_toggle_sync;
  logic read_toggle_seen;
  logic write_toggle_seen;
  logic read_request;
  logic write_request;

  sync_cell u_read_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (read_toggle),
    .q     (read_toggle_sync)
  );

  sync_cell u_write_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_toggle),
    .q     (write_toggle_sync)
  );

  assign read_request  = read_toggle_sync ^ read_toggle_seen;
  assign write_request = write_toggle_sync ^ write_toggle_seen;

  // --------------------------------------------------------------------------
  // Captured transfer words
  // --------------------------------------------------------------------------
  // The serial side holds address and write word unchanged for at least
  // eight bit times after its toggle, far longer than the synchronizer.
  logic [6:0] read_address_held;
  logic [6:0] read_address_next;
  logic       read_load;
  logic [6:0] write_address;
  logic [6:0] write_address_next;
  logic [7:0] write_data;
  logic [7:0] write_data_next;
  logic       write_strobe;

  assign read_address_next  = read_request  ? read_address      : read_address_held;
  assign write_address_next = write_request ? write_word[14:8]  : write_address;
  assign write_data_next    = write_request ? write_word[7:0]   : write_data;

  // Transfer clock, open from a synchronized toggle to the load it causes
  logic transfer_enable;
  logic transfer_clk;

  assign transfer_enable = read_request | write_request | read_load | write_strobe | ~rst_n;

  clock_gate u_transfer_gate (
    .clk         (clk),
    .enable      (transfer_enable),
    .test_enable (scan_en),
    .gclk        (transfer_clk)
  );

  always_ff @(posedge transfer_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_toggle_seen  <= 1'b0;
      write_toggle_seen <= 1'b0;
      read_address_held <= 7'd0;
      read_load         <= 1'b0;
      write_address     <= 7'd0;
      write_data        <= 8'd0;
      write_strobe      <= 1'b0;
    end else begin
      read_toggle_seen  <= read_toggle_sync;
      write_toggle_seen <= write_toggle_sync;
      read_address_held <= read_address_next;
      read_load         <= read_request;
      write_address     <= write_address_next;
      write_data        <= write_data_next;
      write_strobe      <= write_request;
    end
  end

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------
  logic [2:0]  soft_resets;
  logic [2:0]  soft_resets_next;
  logic        irq_active_low;
  logic        irq_active_low_next;
  logic [7:0]  irq_mask;
  logic [7:0]  irq_mask_next;
  logic [6:0]  columns_written;
  logic [6:0]  cfg_columns_next;
  logic [1:0]  cfg_parity_next;
  logic [1:0]  cfg_rates_next;
  logic [15:0] cfg_slot_map_next;
  logic        bist_start_next;

  always_comb begin
    if (write_data == 8'd0) begin
      columns_written = 7'd1;
    end else if (write_data > {1'b0, COLUMNS_MAX}) begin
      columns_written = COLUMNS_MAX;
    end else begin
      columns_written = write_data[6:0];
    end
  end

  always_comb begin
    soft_resets_next    = soft_resets;
    irq_active_low_next = irq_active_low;
    cfg_columns_next    = cfg_columns;
    cfg_parity_next     = cfg_parity;
    cfg_rates_next      = cfg_rates;
    cfg_slot_map_next   = cfg_slot_map;
    irq_mask_next       = irq_mask;
    bist_start_next     = 1'b0;
    if (write_strobe) begin
      case (write_address)
        ADDR_CONTROL: begin
          soft_resets_next    = write_data[2:0];
          bist_start_next     = write_data[3];
          irq_active_low_next = write_data[4];
        end
        ADDR_COLUMNS:     cfg_columns_next        = columns_written;
        ADDR_PARITY:      cfg_parity_next         = write_data[1:0];
        ADDR_RATES:       cfg_rates_next          = write_data[1:0];
        ADDR_SLOT_MAP_LO: cfg_slot_map_next[7:0]  = write_data;
        ADDR_SLOT_MAP_HI: cfg_slot_map_next[15:8] = write_data;
        ADDR_IRQ_MASK:    irq_mask_next           = write_data;
        default: ;
      endcase
    end
  end

  // Configuration clock, open for a write of a read-write register and for
  // the cycle after BIST start, which clears the start pulse
  logic config_write;
  logic config_enable;
  logic config_clk;

  assign config_write  = write_strobe && ((write_address >= ADDR_CONTROL && write_address <= ADDR_SLOT_MAP_HI)
                                          || write_address == ADDR_IRQ_MASK);
  assign config_enable = config_write | bist_start | ~rst_n;

  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_enable),
    .test_enable (scan_en),
    .gclk        (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_resets    <= 3'd0;
      irq_active_low <= 1'b0;
      cfg_columns    <= COLUMNS_MAX;
      cfg_parity     <= 2'd2;
      cfg_rates      <= 2'd0;
      cfg_slot_map   <= 16'h0001;
      irq_mask       <= 8'd0;
      bist_start     <= 1'b0;
    end else begin
      soft_resets    <= soft_resets_next;
      irq_active_low <= irq_active_low_next;
      cfg_columns    <= cfg_columns_next;
      cfg_parity     <= cfg_parity_next;
      cfg_rates      <= cfg_rates_next;
      cfg_slot_map   <= cfg_slot_map_next;
      irq_mask       <= irq_mask_next;
      bist_start     <= bist_start_next;
    end
  end

  assign soft_core_reset = soft_resets[0];
  assign soft_main_reset = soft_resets[1];
  assign soft_ens_reset  = soft_resets[2];

  // --------------------------------------------------------------------------
  // Events, interrupt and status pin
  // --------------------------------------------------------------------------
  // An event arriving in the cycle of its clearing write stays set. These
  // registers follow hardware on any cycle, so they stay on the free clock.
  logic [7:0] events;
  logic [7:0] events_clear;

  assign events_clear = (write_strobe && write_address == ADDR_EVENTS) ? write_data : 8'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      events     <= 8'd0;
      irq        <= 1'b0;
      status_pin <= 1'b0;
    end else begin
      events     <= (events & ~events_clear) | event_pulses;
      irq        <= (|(events & irq_mask)) ^ irq_active_low;
      status_pin <= status_bits[0] & status_bits[1];
    end
  end

  // --------------------------------------------------------------------------
  // Read holding register
  // --------------------------------------------------------------------------
  // Loaded once per read transfer and then left alone until the serial side
  // picks it up at bit 16.
  logic [7:0] read_value;
  logic [7:0] read_data_next;

  always_comb begin
    case (read_address_held)
      ADDR_ID:          read_value = ID_VALUE;
      ADDR_VERSION:     read_value = VERSION_VALUE;
      ADDR_CONTROL:     read_value = {3'd0, irq_active_low, 1'b0, soft_resets};
      ADDR_COLUMNS:     read_value = {1'b0, cfg_columns};
      ADDR_PARITY:      read_value = {6'd0, cfg_parity};
      ADDR_RATES:       read_value = {6'd0, cfg_rates};
      ADDR_SLOT_MAP_LO: read_value = cfg_slot_map[7:0];
      ADDR_SLOT_MAP_HI: read_value = cfg_slot_map[15:8];
      ADDR_STATUS:      read_value = status_bits;
      ADDR_EVENTS:      read_value = events;
      ADDR_IRQ_MASK:    read_value = irq_mask;
      ADDR_ENC_LO:      read_value = enc_cycles[7:0];
      ADDR_ENC_HI:      read_value = enc_cycles[15:8];
      ADDR_FRAMES_DONE: read_value = frames_done;
      ADDR_GROUPS_SENT: read_value = groups_sent;
      ADDR_BUILD_0:     read_value = build_cycles[7:0];
      ADDR_BUILD_1:     read_value = build_cycles[15:8];
      ADDR_BUILD_2:     read_value = build_cycles[23:16];
      ADDR_TX_FIXES:    read_value = tx_fixes;
      default:          read_value = 8'd0;
    endcase
  end

  assign read_data_next = read_load ? read_value : read_data;

  always_ff @(posedge transfer_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= 8'd0;
    end else begin
      read_data <= read_data_next;
    end
  end

  // --------------------------------------------------------------------------
  // Clock gate checks
  // --------------------------------------------------------------------------
  // Each gate must be open whenever a register behind it would take a new
  // value, and open only when one does or a read-write register is written.
  // A gated clock pulses only with its enable or scan enable.
  // The open checks also sample the reset, because disable iff acts on the
  // current reset while the enable was sampled with the reset still low.
  logic [33:0] transfer_now;
  logic [33:0] transfer_after;
  logic [39:0] config_now;
  logic [39:0] config_after;
  logic        register_written;

  assign transfer_now   = {read_toggle_seen, write_toggle_seen, read_address_held, read_load,
                           write_address, write_data, write_strobe, read_data};
  assign transfer_after = {read_toggle_sync, write_toggle_sync, read_address_next, read_request,
                           write_address_next, write_data_next, write_request, read_data_next};

  assign config_now     = {soft_resets, irq_active_low, cfg_columns, cfg_parity, cfg_rates,
                           cfg_slot_map, irq_mask, bist_start};
  assign config_after   = {soft_resets_next, irq_active_low_next, cfg_columns_next, cfg_parity_next,
                           cfg_rates_next, cfg_slot_map_next, irq_mask_next, bist_start_next};

  assign register_written = write_strobe && (write_address == ADDR_CONTROL  || write_address == ADDR_COLUMNS ||
                                             write_address == ADDR_PARITY   || write_address == ADDR_RATES   ||
                                             write_address == ADDR_SLOT_MAP_LO ||
                                             write_address == ADDR_SLOT_MAP_HI ||
                                             write_address == ADDR_IRQ_MASK);

  transfer_gate_needed : assert property (@(posedge clk) disable iff (!rst_n)
    (transfer_after != transfer_now) |-> transfer_enable);

  transfer_gate_used : assert property (@(posedge clk) disable iff (!rst_n)
    rst_n && transfer_enable |-> (transfer_after != transfer_now));

  config_gate_needed : assert property (@(posedge clk) disable iff (!rst_n)
    (config_after != config_now) |-> config_enable);

  config_gate_used : assert property (@(posedge clk) disable iff (!rst_n)
    rst_n && config_enable |-> (config_after != config_now) || register_written);

  transfer_clock_shut : assert property (@(posedge transfer_clk) disable iff (!rst_n)
    transfer_enable || scan_en);

  config_clock_shut : assert property (@(posedge config_clk) disable iff (!rst_n)
    config_enable || scan_en);

endmodule
