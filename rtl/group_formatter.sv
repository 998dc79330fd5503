// ============================================================================
// group_formatter.sv : group memory build, read and fix ports
// ============================================================================

module group_formatter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         gp_valid,
  output logic         gp_ack,
  input  logic [7:0]   gp_index,
  input  logic [7:0]   gp_count,
  input  logic [7:0]   gp_frame_count,
  input  logic [6:0]   gp_columns,
  input  logic [1:0]   gp_parity,
  input  logic [1:0]   gp_rates,

  input  logic         sccc_valid,
  input  logic [7:0]   sccc_data,
  output logic         sccc_ready,

  output logic         group_ready,
  input  logic         group_release,
  output logic [23:0]  build_cycles,

  input  logic         rd_req,
  input  logic [11:0]  rd_word,
  output logic [63:0]  rd_data,
  output logic         rd_valid,

  input  logic         fix_valid,
  input  logic [6:0]   fix_packet,
  input  logic [7:0]   fix_index,
  input  logic [7:0]   fix_data,

  input  logic         bist_en,
  input  logic         bist_men,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic [9:0]   bist_addr,
  input  logic [63:0]  bist_din,
  input  logic [63:0]  bist_bm,
  output logic [191:0] bist_dout
);

  // ==========================================================================
  // Group state
  // ==========================================================================
  typedef enum logic [1:0] {
    GROUP_EMPTY = 2'd0,
    GROUP_BUILD = 2'd1,
    GROUP_READY = 2'd2
  } group_state_t;

  group_state_t state;
  logic         build_start;
  logic         build_finish;
  logic         building;

  group_state_t state_next;

  assign build_start = (state == GROUP_EMPTY) & gp_valid;
  assign building    = (state == GROUP_BUILD);

  always_comb begin
    case (state)
      GROUP_EMPTY: state_next = gp_valid      ? GROUP_BUILD : GROUP_EMPTY;
      GROUP_BUILD: state_next = build_finish  ? GROUP_READY : GROUP_BUILD;
      GROUP_READY: state_next = group_release ? GROUP_EMPTY : GROUP_READY;
      default:     state_next = GROUP_EMPTY;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= GROUP_EMPTY;
    end else begin
      state <= state_next;
    end
  end

  assign gp_ack      = build_start;
  assign group_ready = (state == GROUP_READY);

  // Every gate below also opens while reset is asserted, so that the
  // registers behind it are cleared when reset is held from power-up
  // without an edge. The checks on the gated clocks therefore accept the
  // edge that releases reset, at which the gate is still open.

  // ==========================================================================
  // Position walk
  // ==========================================================================
  logic [11:0] walk_word;
  logic [2:0]  walk_lane;
  logic        walk_header;
  logic        walk_slot;
  logic        walk_init;
  logic        walk_train;
  logic        walk_last;
  logic [7:0]  walk_header_byte;
  logic [7:0]  walk_train_byte;
  logic        walk_step;

  group_address u_address (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .restart     (build_start),
    .advance     (walk_step),
    .word        (walk_word),
    .lane        (walk_lane),
    .is_header   (walk_header),
    .is_slot     (walk_slot),
    .is_init     (walk_init),
    .is_train    (walk_train),
    .is_last     (walk_last),
    .header_byte (walk_header_byte),
    .train_byte  (walk_train_byte)
  );

  // ==========================================================================
  // Slot contents
  // ==========================================================================
  logic [7:0] sig_group;
  logic [7:0] sig_groups;
  logic [7:0] sig_frames;
  logic [6:0] sig_columns;
  logic [1:0] sig_parity;
  logic [1:0] sig_rates;
  logic [9:0] sig_count;
  logic       sig_done;
  logic       walk_done;
  logic       slot_other;
  logic       slot_data;
  logic       need_write;
  logic [7:0] sig_byte;
  logic [7:0] slot_byte;

  assign sig_done   = (sig_count == 10'd920);
  assign slot_other = walk_slot & ~walk_init & ~walk_train;
  assign slot_data  = slot_other & sig_done;
  assign need_write = walk_header | walk_slot;

  always_comb begin
    case (sig_count[2:0])
      3'd0:    sig_byte = 8'hA5;
      3'd1:    sig_byte = sig_group;
      3'd2:    sig_byte = sig_frames;
      3'd3:    sig_byte = {1'b0, sig_columns};
      3'd4:    sig_byte = {6'd0, sig_parity};
      3'd5:    sig_byte = {6'd0, sig_rates};
      3'd6:    sig_byte = sig_groups;
      default: sig_byte = 8'h5A;
    endcase
  end

  always_comb begin
    if (walk_header) begin
      slot_byte = walk_header_byte;
    end else if (walk_init) begin
      slot_byte = 8'h00;
    end else if (walk_train) begin
      slot_byte = walk_train_byte;
    end else if (!sig_done) begin
      slot_byte = sig_byte;
    end else begin
      slot_byte = sccc_data;
    end
  end

  // ==========================================================================
  // Build write stage
  // ==========================================================================
  logic        write_valid;
  logic [11:0] write_word;
  logic [2:0]  write_lane;
  logic [7:0]  write_byte;
  logic        write_grant;
  logic        write_free;

  assign write_free = ~write_valid | write_grant;
  assign walk_step  = building & ~walk_done
                    & (~need_write | (write_free & (~slot_data | sccc_valid)));
  assign sccc_ready = building & ~walk_done & slot_data & write_free;

  logic [9:0]  sig_count_next;
  logic        walk_done_next;
  logic        write_valid_next;
  logic [11:0] write_word_next;
  logic [2:0]  write_lane_next;
  logic [7:0]  write_byte_next;

  always_comb begin
    sig_count_next   = sig_count;
    walk_done_next   = walk_done;
    write_valid_next = write_valid;
    write_word_next  = write_word;
    write_lane_next  = write_lane;
    write_byte_next  = write_byte;
    if (build_start) begin
      sig_count_next   = 10'd0;
      walk_done_next   = 1'b0;
      write_valid_next = 1'b0;
    end else begin
      if (walk_step & slot_other & ~sig_done) begin
        sig_count_next = sig_count + 10'd1;
      end
      if (walk_step & walk_last) begin
        walk_done_next = 1'b1;
      end
      if (walk_step & need_write) begin
        write_valid_next = 1'b1;
        write_word_next  = walk_word;
        write_lane_next  = walk_lane;
        write_byte_next  = slot_byte;
      end else if (write_grant) begin
        write_valid_next = 1'b0;
      end
    end
  end

  // Build gate
  logic build_clk;
  logic build_enable;
  logic build_change;

  assign build_enable = build_start | (walk_step & (need_write | walk_last)) | write_grant;

  clock_gate u_build_gate (
    .clk         (clk),
    .enable      (build_enable | ~rst_n),
    .test_enable (scan_en),
    .gclk        (build_clk)
  );

  always_ff @(posedge build_clk or negedge rst_n) begin
    if (!rst_n) begin
      sig_count   <= 10'd0;
      walk_done   <= 1'b0;
      write_valid <= 1'b0;
      write_word  <= 12'd0;
      write_lane  <= 3'd0;
      write_byte  <= 8'd0;
    end else begin
      sig_count   <= sig_count_next;
      walk_done   <= walk_done_next;
      write_valid <= write_valid_next;
      write_word  <= write_word_next;
      write_lane  <= write_lane_next;
      write_byte  <= write_byte_next;
    end
  end

  assign build_change = {sig_count_next, walk_done_next, write_valid_next, write_word_next, write_lane_next,
                         write_byte_next}
                     != {sig_count, walk_done, write_valid, write_word, write_lane, write_byte};

  // The first build after a reset starts from the reset values.
  build_gate_necessary : assert property (@(posedge clk) disable iff (!rst_n)
    build_change |-> build_enable);
  build_gate_sufficient : assert property (@(posedge build_clk) disable iff (!rst_n)
    scan_en || !rst_n || build_change || (state_next != state));

  assign build_finish = building & walk_done & write_free;

  // ==========================================================================
  // Group record and build time
  // ==========================================================================
  // The signaling fields load at the build start, the build time at its end.
  logic [23:0] build_count;

  logic [7:0]  sig_group_next;
  logic [7:0]  sig_groups_next;
  logic [7:0]  sig_frames_next;
  logic [6:0]  sig_columns_next;
  logic [1:0]  sig_parity_next;
  logic [1:0]  sig_rates_next;
  logic [23:0] build_cycles_next;

  always_comb begin
    sig_group_next    = sig_group;
    sig_groups_next   = sig_groups;
    sig_frames_next   = sig_frames;
    sig_columns_next  = sig_columns;
    sig_parity_next   = sig_parity;
    sig_rates_next    = sig_rates;
    build_cycles_next = build_cycles;
    if (build_start) begin
      sig_group_next   = gp_index;
      sig_groups_next  = gp_count;
      sig_frames_next  = gp_frame_count;
      sig_columns_next = gp_columns;
      sig_parity_next  = (gp_parity == 2'd3) ? 2'd2 : gp_parity;
      sig_rates_next   = gp_rates;
    end
    if (build_finish) begin
      build_cycles_next = (build_count == 24'hFFFFFF) ? build_count : build_count + 24'd1;
    end
  end

  // Record gate
  logic record_clk;
  logic record_enable;
  logic record_change;

  assign record_enable = build_start | build_finish;

  clock_gate u_record_gate (
    .clk         (clk),
    .enable      (record_enable | ~rst_n),
    .test_enable (scan_en),
    .gclk        (record_clk)
  );

  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      sig_group    <= 8'd0;
      sig_groups   <= 8'd0;
      sig_frames   <= 8'd0;
      sig_columns  <= 7'd0;
      sig_parity   <= 2'd0;
      sig_rates    <= 2'd0;
      build_cycles <= 24'd0;
    end else begin
      sig_group    <= sig_group_next;
      sig_groups   <= sig_groups_next;
      sig_frames   <= sig_frames_next;
      sig_columns  <= sig_columns_next;
      sig_parity   <= sig_parity_next;
      sig_rates    <= sig_rates_next;
      build_cycles <= build_cycles_next;
    end
  end

  assign record_change = {sig_group_next, sig_groups_next, sig_frames_next, sig_columns_next, sig_parity_next,
                          sig_rates_next, build_cycles_next}
                      != {sig_group, sig_groups, sig_frames, sig_columns, sig_parity,
                          sig_rates, build_cycles};

  // A group may carry the fields of the one before, and a build may take
  // as long, but the group state moves on at both loads.
  record_gate_necessary : assert property (@(posedge clk) disable iff (!rst_n)
    record_change |-> record_enable);
  record_gate_sufficient : assert property (@(posedge record_clk) disable iff (!rst_n)
    scan_en || !rst_n || record_change || (state_next != state));

  // The build time counts only while a group is built and stops at its
  // largest value.
  logic [23:0] build_count_next;

  always_comb begin
    build_count_next = build_count;
    if (build_start) begin
      build_count_next = 24'd1;
    end else if (building && build_count != 24'hFFFFFF) begin
      build_count_next = build_count + 24'd1;
    end
  end

  // Timer gate
  logic timer_clk;
  logic timer_enable;

  assign timer_enable = build_start | (building & (build_count != 24'hFFFFFF));

  clock_gate u_timer_gate (
    .clk         (clk),
    .enable      (timer_enable | ~rst_n),
    .test_enable (scan_en),
    .gclk        (timer_clk)
  );

  always_ff @(posedge timer_clk or negedge rst_n) begin
    if (!rst_n) begin
      build_count <= 24'd0;
    end else begin
      build_count <= build_count_next;
    end
  end

  timer_gate_necessary : assert property (@(posedge clk) disable iff (!rst_n)
    (build_count_next != build_count) |-> timer_enable);
  timer_gate_sufficient : assert property (@(posedge timer_clk) disable iff (!rst_n)
    scan_en || !rst_n || (build_count_next != build_count));

  // ==========================================================================
  // Read request stage
  // ==========================================================================
  logic        read_valid;
  logic [11:0] read_word;
  logic [1:0]  read_macro_1;
  logic [1:0]  read_macro_2;
  logic        read_valid_1;
  logic        read_valid_2;

  logic        read_valid_next;
  logic [11:0] read_word_next;
  logic [1:0]  read_macro_1_next;
  logic [1:0]  read_macro_2_next;
  logic        read_valid_1_next;
  logic        read_valid_2_next;
  logic        rd_valid_next;

  always_comb begin
    read_valid_next   = rd_req;
    read_valid_1_next = read_valid;
    read_valid_2_next = read_valid_1;
    rd_valid_next     = read_valid_2;
    read_word_next    = rd_req ? rd_word : read_word;
    read_macro_1_next = read_valid ? read_word[11:10] : read_macro_1;
    read_macro_2_next = read_valid_1 ? read_macro_1 : read_macro_2;
  end

  // Read gate
  logic read_clk;
  logic read_enable;
  logic read_change;

  assign read_enable = rd_req | read_valid | read_valid_1 | read_valid_2 | rd_valid;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable | ~rst_n),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid   <= 1'b0;
      read_word    <= 12'd0;
      read_valid_1 <= 1'b0;
      read_valid_2 <= 1'b0;
      read_macro_1 <= 2'd0;
      read_macro_2 <= 2'd0;
      rd_valid     <= 1'b0;
    end else begin
      read_valid   <= read_valid_next;
      read_word    <= read_word_next;
      read_valid_1 <= read_valid_1_next;
      read_valid_2 <= read_valid_2_next;
      read_macro_1 <= read_macro_1_next;
      read_macro_2 <= read_macro_2_next;
      rd_valid     <= rd_valid_next;
    end
  end

  assign read_change = {read_valid_next, read_word_next, read_valid_1_next, read_valid_2_next,
                        read_macro_1_next, read_macro_2_next, rd_valid_next}
                    != {read_valid, read_word, read_valid_1, read_valid_2,
                        read_macro_1, read_macro_2, rd_valid};

  // Back-to-back reads of one word leave the stage as it is.
  read_gate_necessary : assert property (@(posedge clk) disable iff (!rst_n)
    read_change |-> read_enable);
  read_gate_sufficient : assert property (@(posedge read_clk) disable iff (!rst_n)
    scan_en || !rst_n || read_change || (read_valid && read_valid_1 && read_valid_2 && rd_valid));

  // ==========================================================================
  // Fix queue
  // ==========================================================================
  logic        fix_in_valid;
  logic [6:0]  fix_in_packet;
  logic [7:0]  fix_in_index;
  logic [7:0]  fix_in_data;
  logic [14:0] fix_in_position;

  assign fix_in_position = 15'(fix_in_packet * 15'd207) + 15'(fix_in_index);

  logic [14:0] fix_position [8];
  logic [7:0]  fix_byte [8];
  logic [2:0]  fix_head;
  logic [2:0]  fix_tail;
  logic [3:0]  fix_count;
  logic        fix_pending;
  logic        fix_grant;
  logic [11:0] fix_word;
  logic [2:0]  fix_lane;
  logic [7:0]  fix_value;

  assign fix_pending = (fix_count != 4'd0);
  assign fix_word    = fix_position[fix_head][14:3];
  assign fix_lane    = fix_position[fix_head][2:0];
  assign fix_value   = fix_byte[fix_head];

  logic        fix_in_valid_next;
  logic [6:0]  fix_in_packet_next;
  logic [7:0]  fix_in_index_next;
  logic [7:0]  fix_in_data_next;
  logic [14:0] fix_position_next [8];
  logic [7:0]  fix_byte_next [8];
  logic [2:0]  fix_head_next;
  logic [2:0]  fix_tail_next;
  logic [3:0]  fix_count_next;

  always_comb begin
    fix_in_valid_next  = fix_valid;
    fix_in_packet_next = fix_in_packet;
    fix_in_index_next  = fix_in_index;
    fix_in_data_next   = fix_in_data;
    if (fix_valid) begin
      fix_in_packet_next = fix_packet;
      fix_in_index_next  = fix_index;
      fix_in_data_next   = fix_data;
    end

    fix_position_next = fix_position;
    fix_byte_next     = fix_byte;
    fix_tail_next     = fix_tail;
    if (fix_in_valid) begin
      fix_position_next[fix_tail] = fix_in_position;
      fix_byte_next[fix_tail]     = fix_in_data;
      fix_tail_next               = fix_tail + 3'd1;
    end
    fix_head_next  = fix_grant ? fix_head + 3'd1 : fix_head;
    fix_count_next = fix_count + {3'd0, fix_in_valid} - {3'd0, fix_grant};
  end

  // Fix gate
  logic fix_clk;
  logic fix_enable;
  logic fix_change;

  assign fix_enable = fix_valid | fix_in_valid | fix_grant;

  clock_gate u_fix_gate (
    .clk         (clk),
    .enable      (fix_enable | ~rst_n),
    .test_enable (scan_en),
    .gclk        (fix_clk)
  );

  always_ff @(posedge fix_clk or negedge rst_n) begin
    if (!rst_n) begin
      fix_in_valid  <= 1'b0;
      fix_in_packet <= 7'd0;
      fix_in_index  <= 8'd0;
      fix_in_data   <= 8'd0;
      fix_head      <= 3'd0;
      fix_tail      <= 3'd0;
      fix_count     <= 4'd0;
      for (int i = 0; i < 8; i++) begin
        fix_position[i] <= 15'd0;
        fix_byte[i]     <= 8'd0;
      end
    end else begin
      fix_in_valid  <= fix_in_valid_next;
      fix_in_packet <= fix_in_packet_next;
      fix_in_index  <= fix_in_index_next;
      fix_in_data   <= fix_in_data_next;
      fix_head      <= fix_head_next;
      fix_tail      <= fix_tail_next;
      fix_count     <= fix_count_next;
      fix_position  <= fix_position_next;
      fix_byte      <= fix_byte_next;
    end
  end

  always_comb begin
    fix_change = {fix_in_valid_next, fix_in_packet_next, fix_in_index_next, fix_in_data_next,
                  fix_head_next, fix_tail_next, fix_count_next}
              != {fix_in_valid, fix_in_packet, fix_in_index, fix_in_data,
                  fix_head, fix_tail, fix_count};
    for (int i = 0; i < 8; i++) begin
      fix_change |= (fix_position_next[i] != fix_position[i]) | (fix_byte_next[i] != fix_byte[i]);
    end
  end

  // Back-to-back fixes with equal fields leave the input register as it is.
  fix_gate_necessary : assert property (@(posedge clk) disable iff (!rst_n)
    fix_change |-> fix_enable);
  fix_gate_sufficient : assert property (@(posedge fix_clk) disable iff (!rst_n)
    scan_en || !rst_n || fix_change || (fix_valid && fix_in_valid));

  // The queue absorbs the cycles in which reads hold a macro. A burst of
  // twelve initialization bytes meets at most four reads of its macro, so
  // eight entries give twice the room needed.
  fix_queue_bound: assert property (@(posedge clk) disable iff (!rst_n)
                                    !(fix_in_valid & (fix_count == 4'd8) & ~fix_grant));

  // ==========================================================================
  // Port arbitration
  // ==========================================================================
  // Reads win over both writes, unlike the usual write-first order: the read
  // port has a fixed latency and no back-pressure, and the packet formatter
  // issues at most one read per cycle. Fixes wait in their queue, and build
  // writes stall the walk. In normal operation a build never overlaps reads
  // or fixes, because the next group is built only after the release.
  logic [2:0]  read_hit;
  logic [2:0]  fix_hit;
  logic [2:0]  write_hit;
  logic [2:0]  macro_men;
  logic [2:0]  macro_wen;
  logic [2:0]  macro_ren;
  logic [9:0]  macro_addr [3];
  logic [63:0] macro_din [3];
  logic [63:0] macro_bm [3];
  logic [63:0] macro_dout [3];
  logic [63:0] fix_mask;
  logic [63:0] write_mask;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      fix_mask[8*i +: 8]   = {8{fix_lane == 3'(i)}};
      write_mask[8*i +: 8] = {8{write_lane == 3'(i)}};
    end
  end

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      read_hit[i]  = read_valid & (read_word[11:10] == 2'(i));
      fix_hit[i]   = fix_pending & (fix_word[11:10] == 2'(i)) & ~read_hit[i];
      write_hit[i] = write_valid & (write_word[11:10] == 2'(i)) & ~read_hit[i] & ~fix_hit[i];

      macro_men[i] = read_hit[i] | fix_hit[i] | write_hit[i];
      macro_wen[i] = fix_hit[i] | write_hit[i];
      macro_ren[i] = read_hit[i];

      if (read_hit[i]) begin
        macro_addr[i] = read_word[9:0];
      end else if (fix_hit[i]) begin
        macro_addr[i] = fix_word[9:0];
      end else begin
        macro_addr[i] = write_word[9:0];
      end

      macro_din[i] = fix_hit[i] ? {8{fix_value}} : {8{write_byte}};
      macro_bm[i]  = fix_hit[i] ? fix_mask : write_mask;
    end
  end

  assign fix_grant   = |fix_hit;
  assign write_grant = |write_hit;

  // ==========================================================================
  // Group memory macros
  // ==========================================================================
  sram_1p_1024x64 u_gm0 (
    .clk       (clk),
    .bist_en   (bist_en),
    .men       (macro_men[0]),
    .wen       (macro_wen[0]),
    .ren       (macro_ren[0]),
    .addr      (macro_addr[0]),
    .din       (macro_din[0]),
    .bm        (macro_bm[0]),
    .dout      (macro_dout[0]),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   (bist_bm)
  );

  sram_1p_1024x64 u_gm1 (
    .clk       (clk),
    .bist_en   (bist_en),
    .men       (macro_men[1]),
    .wen       (macro_wen[1]),
    .ren       (macro_ren[1]),
    .addr      (macro_addr[1]),
    .din       (macro_din[1]),
    .bm        (macro_bm[1]),
    .dout      (macro_dout[1]),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   (bist_bm)
  );

  sram_1p_1024x64 u_gm2 (
    .clk       (clk),
    .bist_en   (bist_en),
    .men       (macro_men[2]),
    .wen       (macro_wen[2]),
    .ren       (macro_ren[2]),
    .addr      (macro_addr[2]),
    .din       (macro_din[2]),
    .bm        (macro_bm[2]),
    .dout      (macro_dout[2]),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   (bist_bm)
  );

  assign bist_dout = {macro_dout[2], macro_dout[1], macro_dout[0]};

  // ==========================================================================
  // Read data
  // ==========================================================================
  logic [63:0] rd_data_next;

  always_comb begin
    rd_data_next = rd_data;
    if (read_valid_2) begin
      case (read_macro_2)
        2'd0:    rd_data_next = macro_dout[0];
        2'd1:    rd_data_next = macro_dout[1];
        default: rd_data_next = macro_dout[2];
      endcase
    end
  end

  logic data_clk;
  logic data_enable;

  assign data_enable = read_valid_2;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_enable | ~rst_n),
    .test_enable (scan_en),
    .gclk        (data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_data <= 64'd0;
    end else begin
      rd_data <= rd_data_next;
    end
  end

  // A word equal to the last one leaves the register as it is.
  data_gate_necessary : assert property (@(posedge clk) disable iff (!rst_n)
    (rd_data_next != rd_data) |-> data_enable);
  data_gate_sufficient : assert property (@(posedge data_clk) disable iff (!rst_n)
    scan_en || !rst_n || (rd_data_next != rd_data) || read_valid_2);

endmodule
