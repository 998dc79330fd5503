// ============================================================================
// output_formatter.sv : output TS bytes, frame pulse, model mirror
// ============================================================================

module output_formatter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       pins_rst_n,
  input  logic       scan_en,

  input  logic       out_phase,

  input  logic       dec_valid,
  output logic       dec_ready,
  input  logic [1:0] dec_kind,
  input  logic       dec_frame_start,
  input  logic       dec_field_start,
  input  logic       dec_mirror,
  input  logic       dec_last,

  input  logic [7:0] main_data,
  input  logic       main_avail,
  output logic       main_pop,

  input  logic [7:0] mhe_data,
  input  logic       mhe_valid,
  output logic       mhe_pop,

  output logic [7:0] mirror_data,
  output logic       mirror_valid,
  output logic       mirror_sop,
  output logic       mirror_field_start,
  output logic       mirror_busy,
  input  logic       mirror_ready,

  output logic       release_sent,

  output logic [7:0] ts_out_data,
  output logic       ts_out_valid,
  output logic       ts_out_sync,
  output logic       frame_pulse
);

  localparam logic [1:0] KIND_PASS = 2'd0;
  localparam logic [1:0] KIND_MHE  = 2'd2;

  // Every gate below also opens while reset is asserted, so that the
  // registers behind it are cleared when reset is held from power-up
  // without an edge. The checks on the gated clocks therefore accept the
  // edge that releases reset, at which the gate is still open.

  // ==========================================================================
  // Packet in progress
  // ==========================================================================
  logic       active;
  logic [1:0] kind;
  logic [7:0] position;
  logic       packet_frame;
  logic       packet_field;
  logic       packet_mirror;
  logic       packet_last;
  logic       stage_full;
  logic       start;
  logic       source_ready;
  logic       stage;
  logic [7:0] null_byte;
  logic [7:0] next_byte;

  assign start     = ~active & dec_valid & ((dec_kind != KIND_MHE) | mhe_valid);
  assign dec_ready = start;

  always_comb begin
    case (kind)
      KIND_PASS: source_ready = main_avail;
      KIND_MHE:  source_ready = (position == 8'd0) | mhe_valid;
      default:   source_ready = 1'b1;
    endcase
  end

  // A passed packet that runs dry waits here with valid low. The input
  // spacing rule keeps the FIFO ahead of the output, so this does not
  // happen with conforming input.
  assign stage    = active & ~stage_full & source_ready;
  assign main_pop = stage & (kind == KIND_PASS);
  assign mhe_pop  = stage & (kind == KIND_MHE) & (position != 8'd0);

  always_comb begin
    case (position)
      8'd0:    null_byte = 8'h47;
      8'd1:    null_byte = 8'h1F;
      8'd3:    null_byte = 8'h10;
      default: null_byte = 8'hFF;
    endcase
  end

  always_comb begin
    case (kind)
      KIND_PASS: next_byte = main_data;
      KIND_MHE:  next_byte = (position == 8'd0) ? 8'h47 : mhe_data;
      default:   next_byte = null_byte;
    endcase
  end

  logic       active_next;
  logic [1:0] kind_next;
  logic [7:0] position_next;
  logic       packet_frame_next;
  logic       packet_field_next;
  logic       packet_mirror_next;
  logic       packet_last_next;

  always_comb begin
    active_next        = active;
    kind_next          = kind;
    position_next      = position;
    packet_frame_next  = packet_frame;
    packet_field_next  = packet_field;
    packet_mirror_next = packet_mirror;
    packet_last_next   = packet_last;
    if (start) begin
      active_next        = 1'b1;
      kind_next          = dec_kind;
      position_next      = 8'd0;
      packet_frame_next  = dec_frame_start;
      packet_field_next  = dec_field_start;
      packet_mirror_next = dec_mirror;
      packet_last_next   = dec_last;
    end else if (stage) begin
      position_next = position + 8'd1;
      if (position == 8'd187) begin
        active_next = 1'b0;
      end
    end
  end

  // Packet gate
  logic packet_clk;
  logic packet_enable;
  logic packet_change;

  assign packet_enable = start | stage;

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (packet_enable | ~rst_n),
    .test_enable (scan_en),
    .gclk        (packet_clk)
  );

  always_ff @(posedge packet_clk or negedge rst_n) begin
    if (!rst_n) begin
      active        <= 1'b0;
      kind          <= KIND_PASS;
      position      <= 8'd0;
      packet_frame  <= 1'b0;
      packet_field  <= 1'b0;
      packet_mirror <= 1'b0;
      packet_last   <= 1'b0;
    end else begin
      active        <= active_next;
      kind          <= kind_next;
      position      <= position_next;
      packet_frame  <= packet_frame_next;
      packet_field  <= packet_field_next;
      packet_mirror <= packet_mirror_next;
      packet_last   <= packet_last_next;
    end
  end

  assign packet_change = {active_next, kind_next, position_next, packet_frame_next, packet_field_next,
                          packet_mirror_next, packet_last_next}
                      != {active, kind, position, packet_frame, packet_field, packet_mirror, packet_last};

  packet_gate_necessary : assert property (@(posedge clk) disable iff (!rst_n)
    packet_change |-> packet_enable);
  packet_gate_sufficient : assert property (@(posedge packet_clk) disable iff (!rst_n)
    scan_en || !rst_n || packet_change);

  // ==========================================================================
  // Staging register
  // ==========================================================================
  logic [7:0] stage_data;
  logic       stage_sync;
  logic       stage_frame;
  logic       stage_mirror;
  logic       stage_mirror_sop;
  logic       stage_mirror_field;
  logic       stage_end;
  logic       stage_release;

  logic       stage_full_next;
  logic [7:0] stage_data_next;
  logic       stage_sync_next;
  logic       stage_frame_next;
  logic       stage_mirror_next;
  logic       stage_mirror_sop_next;
  logic       stage_mirror_field_next;
  logic       stage_end_next;
  logic       stage_release_next;

  always_comb begin
    stage_full_next         = stage_full;
    stage_data_next         = stage_data;
    stage_sync_next         = stage_sync;
    stage_frame_next        = stage_frame;
    stage_mirror_next       = stage_mirror;
    stage_mirror_sop_next   = stage_mirror_sop;
    stage_mirror_field_next = stage_mirror_field;
    stage_end_next          = stage_end;
    stage_release_next      = stage_release;
    if (stage) begin
      stage_full_next         = 1'b1;
      stage_data_next         = next_byte;
      stage_sync_next         = (position == 8'd0);
      stage_frame_next        = (position == 8'd0) & packet_frame;
      stage_mirror_next       = packet_mirror & (position != 8'd0);
      stage_mirror_sop_next   = (position == 8'd1);
      stage_mirror_field_next = (position == 8'd1) & packet_field;
      stage_end_next          = (position == 8'd187);
      stage_release_next      = (position == 8'd187) & packet_last;
    end else if (out_phase) begin
      stage_full_next = 1'b0;
    end
  end

  // Staging gate
  logic stage_clk;
  logic stage_enable;
  logic stage_change;

  assign stage_enable = stage | (out_phase & stage_full);

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_enable | ~rst_n),
    .test_enable (scan_en),
    .gclk        (stage_clk)
  );

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_full         <= 1'b0;
      stage_data         <= 8'd0;
      stage_sync         <= 1'b0;
      stage_frame        <= 1'b0;
      stage_mirror       <= 1'b0;
      stage_mirror_sop   <= 1'b0;
      stage_mirror_field <= 1'b0;
      stage_end          <= 1'b0;
      stage_release      <= 1'b0;
    end else begin
      stage_full         <= stage_full_next;
      stage_data         <= stage_data_next;
      stage_sync         <= stage_sync_next;
      stage_frame        <= stage_frame_next;
      stage_mirror       <= stage_mirror_next;
      stage_mirror_sop   <= stage_mirror_sop_next;
      stage_mirror_field <= stage_mirror_field_next;
      stage_end          <= stage_end_next;
      stage_release      <= stage_release_next;
    end
  end

  assign stage_change = {stage_full_next, stage_data_next, stage_sync_next, stage_frame_next, stage_mirror_next,
                         stage_mirror_sop_next, stage_mirror_field_next, stage_end_next, stage_release_next}
                     != {stage_full, stage_data, stage_sync, stage_frame, stage_mirror,
                         stage_mirror_sop, stage_mirror_field, stage_end, stage_release};

  stage_gate_necessary : assert property (@(posedge clk) disable iff (!rst_n)
    stage_change |-> stage_enable);
  stage_gate_sufficient : assert property (@(posedge stage_clk) disable iff (!rst_n)
    scan_en || !rst_n || stage_change);

  // ==========================================================================
  // Output registers
  // ==========================================================================
  // These load only in the cycle after ts_out_clk rises, so the pins change
  // one core cycle after the forwarded clock edge. While nothing is staged
  // and the pins are idle, a load would write the idle values again, so the
  // gate stays closed. Only the chip reset clears them. A datapath reset
  // empties the stage, and the pins then go idle in the next such cycle,
  // keeping their phase.
  logic [7:0] ts_out_data_next;
  logic       ts_out_valid_next;
  logic       ts_out_sync_next;
  logic       frame_pulse_next;

  always_comb begin
    ts_out_data_next  = ts_out_data;
    ts_out_valid_next = ts_out_valid;
    ts_out_sync_next  = ts_out_sync;
    frame_pulse_next  = frame_pulse;
    if (out_phase) begin
      ts_out_data_next  = stage_full ? stage_data : 8'd0;
      ts_out_valid_next = stage_full;
      ts_out_sync_next  = stage_full & stage_sync;
      frame_pulse_next  = stage_full & stage_frame;
    end
  end

  // Output gate
  logic pins_clk;
  logic pins_enable;
  logic pins_change;

  assign pins_enable = out_phase & (stage_full | ts_out_valid);

  clock_gate u_pins_gate (
    .clk         (clk),
    .enable      (pins_enable | ~pins_rst_n),
    .test_enable (scan_en),
    .gclk        (pins_clk)
  );

  always_ff @(posedge pins_clk or negedge pins_rst_n) begin
    if (!pins_rst_n) begin
      ts_out_data  <= 8'd0;
      ts_out_valid <= 1'b0;
      ts_out_sync  <= 1'b0;
      frame_pulse  <= 1'b0;
    end else begin
      ts_out_data  <= ts_out_data_next;
      ts_out_valid <= ts_out_valid_next;
      ts_out_sync  <= ts_out_sync_next;
      frame_pulse  <= frame_pulse_next;
    end
  end

  assign pins_change = {ts_out_data_next, ts_out_valid_next, ts_out_sync_next, frame_pulse_next}
                    != {ts_out_data, ts_out_valid, ts_out_sync, frame_pulse};

  // Two equal bytes in a row leave the pins as they are.
  pins_gate_necessary : assert property (@(posedge clk) disable iff (!pins_rst_n)
    pins_change |-> pins_enable);
  pins_gate_sufficient : assert property (@(posedge pins_clk) disable iff (!pins_rst_n)
    scan_en || !pins_rst_n || pins_change || (stage_full && ts_out_valid));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_sent <= 1'b0;
    end else begin
      release_sent <= out_phase & stage_full & stage_release;
    end
  end

  // ==========================================================================
  // Mirror to the transmitter model
  // ==========================================================================
  // The next packet starts before the last byte of the previous one leaves,
  // so up to two mirrored packets can be open at once.
  logic       mirror_last;
  logic [1:0] mirror_packets;
  logic       mirror_load;
  logic       mirror_take;

  logic       mirror_valid_next;
  logic [7:0] mirror_data_next;
  logic       mirror_sop_next;
  logic       mirror_field_start_next;
  logic       mirror_last_next;
  logic [1:0] mirror_packets_next;

  assign mirror_load = out_phase & stage_full & stage_mirror;
  assign mirror_take = mirror_valid & mirror_ready;

  always_comb begin
    mirror_valid_next       = mirror_valid;
    mirror_data_next        = mirror_data;
    mirror_sop_next         = mirror_sop;
    mirror_field_start_next = mirror_field_start;
    mirror_last_next        = mirror_last;
    if (mirror_load) begin
      mirror_valid_next       = 1'b1;
      mirror_data_next        = stage_data;
      mirror_sop_next         = stage_mirror_sop;
      mirror_field_start_next = stage_mirror_field;
      mirror_last_next        = stage_end;
    end else if (mirror_ready) begin
      mirror_valid_next = 1'b0;
    end
    mirror_packets_next = mirror_packets + {1'b0, start & dec_mirror} - {1'b0, mirror_take & mirror_last};
  end

  // Mirror gate
  logic mirror_clk;
  logic mirror_enable;
  logic mirror_change;

  assign mirror_enable = mirror_load | mirror_take | (start & dec_mirror);

  clock_gate u_mirror_gate (
    .clk         (clk),
    .enable      (mirror_enable | ~rst_n),
    .test_enable (scan_en),
    .gclk        (mirror_clk)
  );

  always_ff @(posedge mirror_clk or negedge rst_n) begin
    if (!rst_n) begin
      mirror_valid       <= 1'b0;
      mirror_data        <= 8'd0;
      mirror_sop         <= 1'b0;
      mirror_field_start <= 1'b0;
      mirror_last        <= 1'b0;
      mirror_packets     <= 2'd0;
    end else begin
      mirror_valid       <= mirror_valid_next;
      mirror_data        <= mirror_data_next;
      mirror_sop         <= mirror_sop_next;
      mirror_field_start <= mirror_field_start_next;
      mirror_last        <= mirror_last_next;
      mirror_packets     <= mirror_packets_next;
    end
  end

  assign mirror_change = {mirror_valid_next, mirror_data_next, mirror_sop_next, mirror_field_start_next,
                          mirror_last_next, mirror_packets_next}
                      != {mirror_valid, mirror_data, mirror_sop, mirror_field_start, mirror_last, mirror_packets};

  // A byte equal to the one just taken, or a packet opened as another
  // closes, leaves the registers as they are.
  mirror_gate_necessary : assert property (@(posedge clk) disable iff (!rst_n)
    mirror_change |-> mirror_enable);
  mirror_gate_sufficient : assert property (@(posedge mirror_clk) disable iff (!rst_n)
    scan_en || !rst_n || mirror_change || mirror_take);

  assign mirror_busy = (mirror_packets != 2'd0);

  // The mirror queue in the packet formatter stops only during a group pass,
  // which ends long before the first main packet after the group is emitted.
  mirror_not_overrun: assert property (@(posedge clk) disable iff (!rst_n)
                                       !(mirror_load & mirror_valid & ~mirror_ready));

endmodule
