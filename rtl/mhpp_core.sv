// ============================================================================
// mhpp_core.sv : core logic under the pads
// ============================================================================

module mhpp_core (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en,

  input  logic       ts_main_clk,
  input  logic [7:0] ts_main_data,
  input  logic       ts_main_valid,
  input  logic       ts_main_sync,

  input  logic       ts_ens_clk,
  input  logic [7:0] ts_ens_data,
  input  logic       ts_ens_valid,
  input  logic       ts_ens_sync,

  output logic       ts_out_clk,
  output logic [7:0] ts_out_data,
  output logic       ts_out_valid,
  output logic       ts_out_sync,
  output logic       frame_pulse,

  input  logic       spi_sclk,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,

  output logic       irq,
  output logic       status,

  output logic       tx_rst_n,
  output logic [7:0] tx_in_data,
  output logic       tx_in_valid,
  input  logic       tx_in_ready,
  output logic       tx_in_sop,
  output logic       tx_in_field_start,
  output logic       tx_in_mhe,
  output logic       tx_in_group_start,
  output logic       tx_in_init,
  input  logic       tx_fix_valid,
  input  logic [6:0] tx_fix_packet,
  input  logic [7:0] tx_fix_index,
  input  logic [7:0] tx_fix_data,
  output logic       tx_cfg_enable,
  input  logic [7:0] tx_sts_fixes,
  input  logic       tx_sts_clearing,
  output logic       tx_bist_start,
  input  logic       tx_bist_done,
  input  logic       tx_bist_fail
);

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  logic ts_main_clk_muxed;
  logic ts_ens_clk_muxed;
  logic spi_sclk_muxed;
  logic control_rst_n;
  logic core_rst_n;
  logic main_rst_n;
  logic ens_rst_n;
  logic out_phase;

  logic soft_core_reset;
  logic soft_main_reset;
  logic soft_ens_reset;
  logic bist_hold_core;
  logic bist_hold_tx;

  clock_reset u_clock_reset (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .ts_main_clk       (ts_main_clk),
    .ts_ens_clk        (ts_ens_clk),
    .spi_sclk          (spi_sclk),
    .soft_core_reset   (soft_core_reset),
    .soft_main_reset   (soft_main_reset),
    .soft_ens_reset    (soft_ens_reset),
    .bist_hold         (bist_hold_core),
    .bist_tx_hold      (bist_hold_tx),
    .ts_main_clk_muxed (ts_main_clk_muxed),
    .ts_ens_clk_muxed  (ts_ens_clk_muxed),
    .spi_sclk_muxed    (spi_sclk_muxed),
    .control_rst_n     (control_rst_n),
    .core_rst_n        (core_rst_n),
    .tx_rst_n          (tx_rst_n),
    .main_rst_n        (main_rst_n),
    .ens_rst_n         (ens_rst_n),
    .ts_out_clk        (ts_out_clk),
    .out_phase         (out_phase)
  );

  // --------------------------------------------------------------------------
  // Receivers
  // --------------------------------------------------------------------------
  logic [7:0] main_rx_data;
  logic       main_rx_valid;
  logic       main_rx_sop;
  logic       main_rx_abort;
  logic       main_rx_in_sync;
  logic       main_rx_sync_lost;
  logic       main_rx_overflow;

  logic [7:0] ens_rx_data;
  logic       ens_rx_valid;
  logic       ens_rx_sop;
  logic       ens_rx_abort;
  logic       ens_rx_fault;
  logic       ens_rx_in_sync;
  logic       ens_rx_sync_lost;
  logic       ens_rx_overflow;

  ts_receiver u_rx_main (
    .ts_clk       (ts_main_clk_muxed),
    .ts_rst_n     (main_rst_n),
    .ts_data      (ts_main_data),
    .ts_valid     (ts_main_valid),
    .ts_sync      (ts_main_sync),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .clk          (clk),
    .rst_n        (core_rst_n),
    .rx_data      (main_rx_data),
    .rx_valid     (main_rx_valid),
    .rx_sop       (main_rx_sop),
    .rx_abort     (main_rx_abort),
    .rx_fault     (),
    .rx_in_sync   (main_rx_in_sync),
    .rx_sync_lost (main_rx_sync_lost),
    .rx_overflow  (main_rx_overflow)
  );

  ts_receiver u_rx_ens (
    .ts_clk       (ts_ens_clk_muxed),
    .ts_rst_n     (ens_rst_n),
    .ts_data      (ts_ens_data),
    .ts_valid     (ts_ens_valid),
    .ts_sync      (ts_ens_sync),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .clk          (clk),
    .rst_n        (core_rst_n),
    .rx_data      (ens_rx_data),
    .rx_valid     (ens_rx_valid),
    .rx_sop       (ens_rx_sop),
    .rx_abort     (ens_rx_abort),
    .rx_fault     (ens_rx_fault),
    .rx_in_sync   (ens_rx_in_sync),
    .rx_sync_lost (ens_rx_sync_lost),
    .rx_overflow  (ens_rx_overflow)
  );

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------
  logic [6:0]  cfg_columns;
  logic [1:0]  cfg_parity;
  logic [1:0]  cfg_rates;
  logic [15:0] cfg_slot_map;

  // --------------------------------------------------------------------------
  // BIST buses
  // --------------------------------------------------------------------------
  logic         fs_bist_en;
  logic         fs_bist_men;
  logic         fs_bist_wen;
  logic         fs_bist_ren;
  logic [10:0]  fs_bist_addr;
  logic [63:0]  fs_bist_din;
  logic [63:0]  fs_bist_bm;
  logic [255:0] fs_bist_dout;

  logic         gm_bist_en;
  logic         gm_bist_men;
  logic         gm_bist_wen;
  logic         gm_bist_ren;
  logic [9:0]   gm_bist_addr;
  logic [63:0]  gm_bist_din;
  logic [63:0]  gm_bist_bm;
  logic [191:0] gm_bist_dout;

  logic         sb_bist_en;
  logic         sb_bist_a_men;
  logic         sb_bist_a_wen;
  logic         sb_bist_a_ren;
  logic [9:0]   sb_bist_a_addr;
  logic [31:0]  sb_bist_a_din;
  logic [31:0]  sb_bist_a_bm;
  logic         sb_bist_b_men;
  logic         sb_bist_b_wen;
  logic         sb_bist_b_ren;
  logic [9:0]   sb_bist_b_addr;
  logic [31:0]  sb_bist_b_din;
  logic [31:0]  sb_bist_b_bm;
  logic [31:0]  sb_bist_a_dout;
  logic [31:0]  sb_bist_b_dout;

  // --------------------------------------------------------------------------
  // Frame builder
  // --------------------------------------------------------------------------
  logic        drain_ready;
  logic        drain_valid;
  logic [7:0]  drain_data;
  logic        drain_last;
  logic        fi_valid;
  logic [6:0]  fi_columns;
  logic [1:0]  fi_parity;
  logic [1:0]  fi_rates;
  logic [15:0] fi_bytes;
  logic [7:0]  fi_count;
  logic [1:0]  buf_busy;
  logic [15:0] enc_cycles;
  logic [7:0]  frames_done;
  logic        ev_dropped;
  logic        ev_aborted;

  frame_builder #(
    .LANES (2)
  ) u_frame_builder (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .rx_data     (ens_rx_data),
    .rx_valid    (ens_rx_valid),
    .rx_sop      (ens_rx_sop),
    .rx_abort    (ens_rx_abort),
    .rx_fault    (ens_rx_fault),
    .cfg_columns (cfg_columns),
    .cfg_parity  (cfg_parity),
    .cfg_rates   (cfg_rates),
    .drain_ready (drain_ready),
    .drain_valid (drain_valid),
    .drain_data  (drain_data),
    .drain_last  (drain_last),
    .fi_valid    (fi_valid),
    .fi_columns  (fi_columns),
    .fi_parity   (fi_parity),
    .fi_rates    (fi_rates),
    .fi_bytes    (fi_bytes),
    .fi_count    (fi_count),
    .buf_busy    (buf_busy),
    .enc_cycles  (enc_cycles),
    .frames_done (frames_done),
    .ev_dropped  (ev_dropped),
    .ev_aborted  (ev_aborted),
    .bist_en     (fs_bist_en),
    .bist_men    (fs_bist_men),
    .bist_wen    (fs_bist_wen),
    .bist_ren    (fs_bist_ren),
    .bist_addr   (fs_bist_addr),
    .bist_din    (fs_bist_din),
    .bist_bm     (fs_bist_bm),
    .bist_dout   (fs_bist_dout)
  );

  // --------------------------------------------------------------------------
  // SCCC encoder
  // --------------------------------------------------------------------------
  logic       sccc_ready;
  logic       sccc_valid;
  logic [7:0] sccc_data;
  logic       gp_valid;
  logic       gp_ack;
  logic [7:0] gp_index;
  logic [7:0] gp_count;
  logic [7:0] gp_frame_count;
  logic [6:0] gp_columns;
  logic [1:0] gp_parity;
  logic [1:0] gp_rates;

  sccc_encoder u_sccc (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .drain_ready    (drain_ready),
    .drain_valid    (drain_valid),
    .drain_data     (drain_data),
    .drain_last     (drain_last),
    .fi_valid       (fi_valid),
    .fi_columns     (fi_columns),
    .fi_parity      (fi_parity),
    .fi_rates       (fi_rates),
    .fi_bytes       (fi_bytes),
    .fi_count       (fi_count),
    .out_ready      (sccc_ready),
    .out_valid      (sccc_valid),
    .out_data       (sccc_data),
    .gp_valid       (gp_valid),
    .gp_ack         (gp_ack),
    .gp_index       (gp_index),
    .gp_count       (gp_count),
    .gp_frame_count (gp_frame_count),
    .gp_columns     (gp_columns),
    .gp_parity      (gp_parity),
    .gp_rates       (gp_rates),
    .bist_en        (sb_bist_en),
    .bist_a_men     (sb_bist_a_men),
    .bist_a_wen     (sb_bist_a_wen),
    .bist_a_ren     (sb_bist_a_ren),
    .bist_a_addr    (sb_bist_a_addr),
    .bist_a_din     (sb_bist_a_din),
    .bist_a_bm      (sb_bist_a_bm),
    .bist_b_men     (sb_bist_b_men),
    .bist_b_wen     (sb_bist_b_wen),
    .bist_b_ren     (sb_bist_b_ren),
    .bist_b_addr    (sb_bist_b_addr),
    .bist_b_din     (sb_bist_b_din),
    .bist_b_bm      (sb_bist_b_bm),
    .bist_a_dout    (sb_bist_a_dout),
    .bist_b_dout    (sb_bist_b_dout)
  );

  // --------------------------------------------------------------------------
  // Group formatter
  // --------------------------------------------------------------------------
  logic        group_ready;
  logic        group_release;
  logic [23:0] build_cycles;
  logic        rd_req;
  logic [11:0] rd_word;
  logic [63:0] rd_data;
  logic        rd_valid;
  logic        fix_valid;
  logic [6:0]  fix_packet;
  logic [7:0]  fix_index;
  logic [7:0]  fix_data;

  group_formatter u_group_formatter (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .gp_valid       (gp_valid),
    .gp_ack         (gp_ack),
    .gp_index       (gp_index),
    .gp_count       (gp_count),
    .gp_frame_count (gp_frame_count),
    .gp_columns     (gp_columns),
    .gp_parity      (gp_parity),
    .gp_rates       (gp_rates),
    .sccc_valid     (sccc_valid),
    .sccc_data      (sccc_data),
    .sccc_ready     (sccc_ready),
    .group_ready    (group_ready),
    .group_release  (group_release),
    .build_cycles   (build_cycles),
    .rd_req         (rd_req),
    .rd_word        (rd_word),
    .rd_data        (rd_data),
    .rd_valid       (rd_valid),
    .fix_valid      (fix_valid),
    .fix_packet     (fix_packet),
    .fix_index      (fix_index),
    .fix_data       (fix_data),
    .bist_en        (gm_bist_en),
    .bist_men       (gm_bist_men),
    .bist_wen       (gm_bist_wen),
    .bist_ren       (gm_bist_ren),
    .bist_addr      (gm_bist_addr),
    .bist_din       (gm_bist_din),
    .bist_bm        (gm_bist_bm),
    .bist_dout      (gm_bist_dout)
  );

  // --------------------------------------------------------------------------
  // Slot scheduler
  // --------------------------------------------------------------------------
  logic       dec_valid;
  logic       dec_ready;
  logic [1:0] dec_kind;
  logic       dec_frame_start;
  logic       dec_field_start;
  logic       dec_mirror;
  logic       dec_last;
  logic [7:0] main_data;
  logic       main_avail;
  logic       main_pop;
  logic       mhe_request;
  logic [6:0] mhe_packet;
  logic       pass_start;
  logic       pass_field_start;
  logic       release_sent;
  logic       count_running;
  logic [7:0] groups_sent;
  logic       ev_overflow;
  logic       ev_no_group;
  logic       ev_mismatch;

  slot_scheduler u_slot_scheduler (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .rx_data          (main_rx_data),
    .rx_valid         (main_rx_valid),
    .rx_sop           (main_rx_sop),
    .rx_abort         (main_rx_abort),
    .cfg_slot_map     (cfg_slot_map),
    .group_ready      (group_ready),
    .dec_valid        (dec_valid),
    .dec_ready        (dec_ready),
    .dec_kind         (dec_kind),
    .dec_frame_start  (dec_frame_start),
    .dec_field_start  (dec_field_start),
    .dec_mirror       (dec_mirror),
    .dec_last         (dec_last),
    .main_data        (main_data),
    .main_avail       (main_avail),
    .main_pop         (main_pop),
    .mhe_request      (mhe_request),
    .mhe_packet       (mhe_packet),
    .pass_start       (pass_start),
    .pass_field_start (pass_field_start),
    .release_sent     (release_sent),
    .group_release    (group_release),
    .count_running    (count_running),
    .mark_enable      (~tx_sts_clearing),
    .groups_sent      (groups_sent),
    .ev_overflow      (ev_overflow),
    .ev_no_group      (ev_no_group),
    .ev_mismatch      (ev_mismatch)
  );

  assign tx_cfg_enable = count_running;

  // --------------------------------------------------------------------------
  // Packet formatter
  // --------------------------------------------------------------------------
  logic [7:0] mhe_data;
  logic       mhe_valid;
  logic       mhe_pop;
  logic [7:0] mirror_data;
  logic       mirror_valid;
  logic       mirror_sop;
  logic       mirror_field_start;
  logic       mirror_busy;
  logic       mirror_ready;

  packet_formatter u_packet_formatter (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .mhe_request        (mhe_request),
    .mhe_packet         (mhe_packet),
    .pass_start         (pass_start),
    .pass_field_start   (pass_field_start),
    .mhe_data           (mhe_data),
    .mhe_valid          (mhe_valid),
    .mhe_pop            (mhe_pop),
    .mirror_data        (mirror_data),
    .mirror_valid       (mirror_valid),
    .mirror_sop         (mirror_sop),
    .mirror_field_start (mirror_field_start),
    .mirror_busy        (mirror_busy),
    .mirror_ready       (mirror_ready),
    .rd_req             (rd_req),
    .rd_word            (rd_word),
    .rd_data            (rd_data),
    .rd_valid           (rd_valid),
    .fix_valid          (fix_valid),
    .fix_packet         (fix_packet),
    .fix_index          (fix_index),
    .fix_data           (fix_data),
    .tx_in_data         (tx_in_data),
    .tx_in_valid        (tx_in_valid),
    .tx_in_ready        (tx_in_ready),
    .tx_in_sop          (tx_in_sop),
    .tx_in_field_start  (tx_in_field_start),
    .tx_in_mhe          (tx_in_mhe),
    .tx_in_group_start  (tx_in_group_start),
    .tx_in_init         (tx_in_init),
    .tx_fix_valid       (tx_fix_valid),
    .tx_fix_packet      (tx_fix_packet),
    .tx_fix_index       (tx_fix_index),
    .tx_fix_data        (tx_fix_data)
  );

  // --------------------------------------------------------------------------
  // Output formatter
  // --------------------------------------------------------------------------
  output_formatter u_output_formatter (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .pins_rst_n         (control_rst_n),
    .scan_en            (scan_en),
    .out_phase          (out_phase),
    .dec_valid          (dec_valid),
    .dec_ready          (dec_ready),
    .dec_kind           (dec_kind),
    .dec_frame_start    (dec_frame_start),
    .dec_field_start    (dec_field_start),
    .dec_mirror         (dec_mirror),
    .dec_last           (dec_last),
    .main_data          (main_data),
    .main_avail         (main_avail),
    .main_pop           (main_pop),
    .mhe_data           (mhe_data),
    .mhe_valid          (mhe_valid),
    .mhe_pop            (mhe_pop),
    .mirror_data        (mirror_data),
    .mirror_valid       (mirror_valid),
    .mirror_sop         (mirror_sop),
    .mirror_field_start (mirror_field_start),
    .mirror_busy        (mirror_busy),
    .mirror_ready       (mirror_ready),
    .release_sent       (release_sent),
    .ts_out_data        (ts_out_data),
    .ts_out_valid       (ts_out_valid),
    .ts_out_sync        (ts_out_sync),
    .frame_pulse        (frame_pulse)
  );

  // --------------------------------------------------------------------------
  // Register port
  // --------------------------------------------------------------------------
  logic       bist_start;
  logic       bist_running;
  logic       bist_failed;
  logic       bist_done;
  logic [7:0] status_bits;
  logic [7:0] event_pulses;

  assign status_bits = {
    bist_failed,
    bist_running,
    count_running,
    group_ready,
    buf_busy[1],
    buf_busy[0],
    ens_rx_in_sync,
    main_rx_in_sync
  };

  assign event_pulses = {
    ev_mismatch,
    ev_no_group,
    bist_done,
    ev_overflow,
    ens_rx_sync_lost | ens_rx_overflow,
    main_rx_sync_lost | main_rx_overflow,
    ev_aborted,
    ev_dropped
  };

  spi_port u_spi (
    .clk             (clk),
    .rst_n           (control_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .spi_sclk        (spi_sclk_muxed),
    .spi_cs_n        (spi_cs_n),
    .spi_mosi        (spi_mosi),
    .spi_miso        (spi_miso),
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
    .tx_fixes        (tx_sts_fixes),
    .irq             (irq),
    .status_pin      (status)
  );

  // --------------------------------------------------------------------------
  // Memory BIST
  // --------------------------------------------------------------------------
  memory_bist u_bist (
    .clk            (clk),
    .rst_n          (control_rst_n),
    .scan_en        (scan_en),
    .start          (bist_start),
    .running        (bist_running),
    .failed         (bist_failed),
    .done           (bist_done),
    .hold_core      (bist_hold_core),
    .hold_tx        (bist_hold_tx),
    .tx_bist_start  (tx_bist_start),
    .tx_bist_done   (tx_bist_done),
    .tx_bist_fail   (tx_bist_fail),
    .fs_bist_en     (fs_bist_en),
    .fs_bist_men    (fs_bist_men),
    .fs_bist_wen    (fs_bist_wen),
    .fs_bist_ren    (fs_bist_ren),
    .fs_bist_addr   (fs_bist_addr),
    .fs_bist_din    (fs_bist_din),
    .fs_bist_bm     (fs_bist_bm),
    .fs_bist_dout   (fs_bist_dout),
    .gm_bist_en     (gm_bist_en),
    .gm_bist_men    (gm_bist_men),
    .gm_bist_wen    (gm_bist_wen),
    .gm_bist_ren    (gm_bist_ren),
    .gm_bist_addr   (gm_bist_addr),
    .gm_bist_din    (gm_bist_din),
    .gm_bist_bm     (gm_bist_bm),
    .gm_bist_dout   (gm_bist_dout),
    .sb_bist_en     (sb_bist_en),
    .sb_bist_a_men  (sb_bist_a_men),
    .sb_bist_a_wen  (sb_bist_a_wen),
    .sb_bist_a_ren  (sb_bist_a_ren),
    .sb_bist_a_addr (sb_bist_a_addr),
    .sb_bist_a_din  (sb_bist_a_din),
    .sb_bist_a_bm   (sb_bist_a_bm),
    .sb_bist_b_men  (sb_bist_b_men),
    .sb_bist_b_wen  (sb_bist_b_wen),
    .sb_bist_b_ren  (sb_bist_b_ren),
    .sb_bist_b_addr (sb_bist_b_addr),
    .sb_bist_b_din  (sb_bist_b_din),
    .sb_bist_b_bm   (sb_bist_b_bm),
    .sb_bist_a_dout (sb_bist_a_dout),
    .sb_bist_b_dout (sb_bist_b_dout)
  );

endmodule
