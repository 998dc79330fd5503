// ============================================================================
// packet_formatter.sv : group reads for output and model feed
// ============================================================================

module packet_formatter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        mhe_request,
  input  logic [6:0]  mhe_packet,
  input  logic        pass_start,
  input  logic        pass_field_start,

  output logic [7:0]  mhe_data,
  output logic        mhe_valid,
  input  logic        mhe_pop,

  input  logic [7:0]  mirror_data,
  input  logic        mirror_valid,
  input  logic        mirror_sop,
  input  logic        mirror_field_start,
  input  logic        mirror_busy,
  output logic        mirror_ready,

  output logic        rd_req,
  output logic [11:0] rd_word,
  input  logic [63:0] rd_data,
  input  logic        rd_valid,

  output logic        fix_valid,
  output logic [6:0]  fix_packet,
  output logic [7:0]  fix_index,
  output logic [7:0]  fix_data,

  output logic [7:0]  tx_in_data,
  output logic        tx_in_valid,
  input  logic        tx_in_ready,
  output logic        tx_in_sop,
  output logic        tx_in_field_start,
  output logic        tx_in_mhe,
  output logic        tx_in_group_start,
  output logic        tx_in_init,

  input  logic        tx_fix_valid,
  input  logic [6:0]  tx_fix_packet,
  input  logic [7:0]  tx_fix_index,
  input  logic [7:0]  tx_fix_data
);

  // Every gate below also opens while reset is asserted, so that the
  // registers behind it are cleared when reset is held from power-up
  // without an edge. The checks on the gated clocks therefore accept the
  // edge that releases reset, at which the gate is still open.

  // ==========================================================================
  // Read port and return routing
  // ==========================================================================
  // The group formatter answers every read exactly four cycles after rd_req,
  // so a shift register of the requesting stream routes the returned word.
  logic        emit_issue;
  logic        pass_issue;
  logic [11:0] emit_word;
  logic [11:0] pass_word;
  logic        read_pass;
  logic [3:0]  return_pass;
  logic        emit_return;
  logic        pass_return;

  logic        rd_req_next;
  logic [11:0] rd_word_next;
  logic        read_pass_next;
  logic [3:0]  return_pass_next;

  always_comb begin
    rd_req_next      = emit_issue | pass_issue;
    read_pass_next   = pass_issue;
    return_pass_next = {return_pass[2:0], read_pass};
    rd_word_next     = rd_word;
    if (emit_issue) begin
      rd_word_next = emit_word;
    end else if (pass_issue) begin
      rd_word_next = pass_word;
    end
  end

  // Port gate
  logic port_clk;
  logic port_enable;
  logic port_change;

  assign port_enable = emit_issue | pass_issue | rd_req | (return_pass != 4'd0);

  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_enable | ~rst_n),
    .test_enable (scan_en),
    .gclk        (port_clk)
  );

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_req      <= 1'b0;
      rd_word     <= 12'd0;
      read_pass   <= 1'b0;
      return_pass <= 4'd0;
    end else begin
      rd_req      <= rd_req_next;
      rd_word     <= rd_word_next;
      read_pass   <= read_pass_next;
      return_pass <= return_pass_next;
    end
  end

  assign port_change = {rd_req_next, rd_word_next, read_pass_next, return_pass_next}
                    != {rd_req, rd_word, read_pass, return_pass};

  // Back-to-back reads of one word leave the port as it is.
  port_gate_necessary : assert property (@(posedge clk) disable iff (!rst_n)
    port_change |-> port_enable);
  port_gate_sufficient : assert property (@(posedge port_clk) disable iff (!rst_n)
    scan_en || !rst_n || port_change || rd_req);

  assign emit_return = rd_valid & ~return_pass[3];
  assign pass_return = rd_valid & return_pass[3];

  // ==========================================================================
  // Output stream: packet requests
  // ==========================================================================
  logic        emit_pending;
  logic [14:0] emit_pending_base;
  logic        emit_active;
  logic        emit_first;
  logic [2:0]  emit_first_lane;
  logic [11:0] emit_end_word;
  logic [2:0]  emit_last_lane;
  logic [14:0] emit_end;
  logic        emit_begin;
  logic        emit_space;

  assign emit_begin = emit_pending & ~emit_active;
  assign emit_end   = emit_pending_base + 15'd186;
  assign emit_issue = emit_active & emit_space;

  // Requests come one packet ahead of the output at most.
  emit_request_bound: assert property (@(posedge clk) disable iff (!rst_n)
                                       !(mhe_request & emit_pending & ~emit_begin));

  logic        emit_pending_next;
  logic [14:0] emit_pending_base_next;
  logic        emit_active_next;
  logic        emit_first_next;
  logic [11:0] emit_word_next;
  logic [2:0]  emit_first_lane_next;
  logic [11:0] emit_end_word_next;
  logic [2:0]  emit_last_lane_next;

  always_comb begin
    emit_pending_next      = emit_pending;
    emit_pending_base_next = emit_pending_base;
    if (mhe_request) begin
      emit_pending_next      = 1'b1;
      emit_pending_base_next = 15'(mhe_packet * 15'd207);
    end else if (emit_begin) begin
      emit_pending_next = 1'b0;
    end

    emit_active_next     = emit_active;
    emit_first_next      = emit_first;
    emit_word_next       = emit_word;
    emit_first_lane_next = emit_first_lane;
    emit_end_word_next   = emit_end_word;
    emit_last_lane_next  = emit_last_lane;
    if (emit_begin) begin
      emit_active_next     = 1'b1;
      emit_first_next      = 1'b1;
      emit_word_next       = emit_pending_base[14:3];
      emit_first_lane_next = emit_pending_base[2:0];
      emit_end_word_next   = emit_end[14:3];
      emit_last_lane_next  = emit_end[2:0];
    end else if (emit_issue) begin
      emit_first_next = 1'b0;
      emit_word_next  = emit_word + 12'd1;
      if (emit_word == emit_end_word) begin
        emit_active_next = 1'b0;
      end
    end
  end

  // Request gate
  logic request_clk;
  logic request_enable;
  logic request_change;

  assign request_enable = mhe_request | emit_begin | emit_issue;

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_enable | ~rst_n),
    .test_enable (scan_en),
    .gclk        (request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      emit_pending      <= 1'b0;
      emit_pending_base <= 15'd0;
      emit_active       <= 1'b0;
      emit_first        <= 1'b0;
      emit_word         <= 12'd0;
      emit_first_lane   <= 3'd0;
      emit_end_word     <= 12'd0;
      emit_last_lane    <= 3'd0;
    end else begin
      emit_pending      <= emit_pending_next;
      emit_pending_base <= emit_pending_base_next;
      emit_active       <= emit_active_next;
      emit_first        <= emit_first_next;
      emit_word         <= emit_word_next;
      emit_first_lane   <= emit_first_lane_next;
      emit_end_word     <= emit_end_word_next;
      emit_last_lane    <= emit_last_lane_next;
    end
  end

  assign request_change = {emit_pending_next, emit_pending_base_next, emit_active_next, emit_first_next,
                           emit_word_next, emit_first_lane_next, emit_end_word_next, emit_last_lane_next}
                       != {emit_pending, emit_pending_base, emit_active, emit_first,
                           emit_word, emit_first_lane, emit_end_word, emit_last_lane};

  request_gate_necessary : assert property (@(posedge clk) disable iff (!rst_n)
    request_change |-> request_enable);
  request_gate_sufficient : assert property (@(posedge request_clk) disable iff (!rst_n)
    scan_en || !rst_n || request_change);

  // ==========================================================================
  // Output stream: word buffer
  // ==========================================================================
  logic [63:0] emit_data [2];
  logic [2:0]  emit_low [2];
  logic [2:0]  emit_high [2];
  logic [1:0]  emit_filled;
  logic        emit_alloc_slot;
  logic        emit_fill_slot;
  logic        emit_read_slot;
  logic [1:0]  emit_count;
  logic        emit_free;
  logic        emit_take;
  logic [2:0]  emit_lane;

  assign emit_space = (emit_count != 2'd2);
  assign emit_lane  = emit_low[emit_read_slot];
  assign mhe_valid  = emit_filled[emit_read_slot];
  assign mhe_data   = emit_data[emit_read_slot][8*emit_lane +: 8];
  assign emit_take  = mhe_pop & mhe_valid;
  assign emit_free  = emit_take & (emit_lane == emit_high[emit_read_slot]);

  logic [63:0] emit_data_next [2];
  logic [2:0]  emit_low_next [2];
  logic [2:0]  emit_high_next [2];
  logic [1:0]  emit_filled_next;
  logic        emit_alloc_slot_next;
  logic        emit_fill_slot_next;
  logic        emit_read_slot_next;
  logic [1:0]  emit_count_next;

  always_comb begin
    emit_data_next       = emit_data;
    emit_low_next        = emit_low;
    emit_high_next       = emit_high;
    emit_filled_next     = emit_filled;
    emit_alloc_slot_next = emit_alloc_slot;
    emit_fill_slot_next  = emit_fill_slot;
    emit_read_slot_next  = emit_read_slot;
    if (emit_issue) begin
      emit_low_next[emit_alloc_slot]  = emit_first ? emit_first_lane : 3'd0;
      emit_high_next[emit_alloc_slot] = (emit_word == emit_end_word) ? emit_last_lane : 3'd7;
      emit_alloc_slot_next            = ~emit_alloc_slot;
    end
    if (emit_return) begin
      emit_data_next[emit_fill_slot]   = rd_data;
      emit_filled_next[emit_fill_slot] = 1'b1;
      emit_fill_slot_next              = ~emit_fill_slot;
    end
    if (emit_take) begin
      if (emit_free) begin
        emit_filled_next[emit_read_slot] = 1'b0;
        emit_read_slot_next              = ~emit_read_slot;
      end else begin
        emit_low_next[emit_read_slot] = emit_lane + 3'd1;
      end
    end
    emit_count_next = emit_count + {1'b0, emit_issue} - {1'b0, emit_free};
  end

  // Buffer control gate
  logic emit_clk;
  logic emit_enable;
  logic emit_change;

  assign emit_enable = emit_issue | emit_return | emit_take;

  clock_gate u_emit_gate (
    .clk         (clk),
    .enable      (emit_enable | ~rst_n),
    .test_enable (scan_en),
    .gclk        (emit_clk)
  );

  always_ff @(posedge emit_clk or negedge rst_n) begin
    if (!rst_n) begin
      emit_filled     <= 2'd0;
      emit_alloc_slot <= 1'b0;
      emit_fill_slot  <= 1'b0;
      emit_read_slot  <= 1'b0;
      emit_count      <= 2'd0;
      for (int i = 0; i < 2; i++) begin
        emit_low[i]  <= 3'd0;
        emit_high[i] <= 3'd0;
      end
    end else begin
      emit_filled     <= emit_filled_next;
      emit_alloc_slot <= emit_alloc_slot_next;
      emit_fill_slot  <= emit_fill_slot_next;
      emit_read_slot  <= emit_read_slot_next;
      emit_count      <= emit_count_next;
      emit_low        <= emit_low_next;
      emit_high       <= emit_high_next;
    end
  end

  assign emit_change = {emit_filled_next, emit_alloc_slot_next, emit_fill_slot_next, emit_read_slot_next,
                        emit_count_next, emit_low_next[0], emit_low_next[1], emit_high_next[0], emit_high_next[1]}
                    != {emit_filled, emit_alloc_slot, emit_fill_slot, emit_read_slot,
                        emit_count, emit_low[0], emit_low[1], emit_high[0], emit_high[1]};

  emit_gate_necessary : assert property (@(posedge clk) disable iff (!rst_n)
    emit_change |-> emit_enable);
  emit_gate_sufficient : assert property (@(posedge emit_clk) disable iff (!rst_n)
    scan_en || !rst_n || emit_change);

  // Word gate
  logic emit_word_clk;
  logic emit_word_enable;
  logic emit_word_change;

  assign emit_word_enable = emit_return;

  clock_gate u_emit_word_gate (
    .clk         (clk),
    .enable      (emit_word_enable | ~rst_n),
    .test_enable (scan_en),
    .gclk        (emit_word_clk)
  );

  always_ff @(posedge emit_word_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 2; i++) begin
        emit_data[i] <= 64'd0;
      end
    end else begin
      emit_data <= emit_data_next;
    end
  end

  assign emit_word_change = {emit_data_next[0], emit_data_next[1]} != {emit_data[0], emit_data[1]};

  // A word equal to the slot's old one leaves it as it is, but the slot is
  // always marked filled.
  emit_word_gate_necessary : assert property (@(posedge clk) disable iff (!rst_n)
    emit_word_change |-> emit_word_enable);
  emit_word_gate_sufficient : assert property (@(posedge emit_word_clk) disable iff (!rst_n)
    scan_en || !rst_n || emit_word_change || (emit_filled_next != emit_filled));

  // ==========================================================================
  // Model feed: pass control
  // ==========================================================================
  // A pass begins only after the last byte of the packet before the group has
  // left the mirror queue, and mirrored bytes wait while the pass runs, so the
  // two sources never mix inside a packet. A start that comes during a pass is
  // kept and served after it.
  logic pass_pending;
  logic pass_mode;
  logic pass_begin;
  logic pass_finish;
  logic pass_field;
  logic mirror_empty;

  logic pass_mode_next;

  assign pass_begin     = pass_pending & ~pass_mode & ~mirror_busy & ~mirror_valid & mirror_empty;
  assign pass_mode_next = pass_begin | (pass_mode & ~pass_finish);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_pending <= 1'b0;
      pass_mode    <= 1'b0;
      pass_field   <= 1'b0;
    end else begin
      if (pass_start) begin
        pass_pending <= 1'b1;
        pass_field   <= pass_field_start;
      end else if (pass_begin) begin
        pass_pending <= 1'b0;
      end
      pass_mode <= pass_mode_next;
    end
  end

  // ==========================================================================
  // Model feed: pass reads
  // ==========================================================================
  logic        pass_gen_active;
  logic        pass_first;
  logic [6:0]  pass_gen_packet;
  logic [14:0] pass_gen_base;
  logic [14:0] pass_next_base;
  logic [14:0] pass_gen_end;
  logic [2:0]  pass_first_lane;
  logic [11:0] pass_end_word;
  logic [2:0]  pass_last_lane;
  logic        pass_space;
  logic        pass_gen_last;

  assign pass_gen_end    = pass_gen_base + 15'd186;
  assign pass_next_base  = pass_gen_base + 15'd207;
  assign pass_end_word   = pass_gen_end[14:3];
  assign pass_last_lane  = pass_gen_end[2:0];
  assign pass_first_lane = pass_gen_base[2:0];
  assign pass_issue      = pass_gen_active & pass_space & ~emit_issue;
  assign pass_gen_last   = (pass_word == pass_end_word);

  logic        pass_gen_active_next;
  logic        pass_first_next;
  logic [6:0]  pass_gen_packet_next;
  logic [14:0] pass_gen_base_next;
  logic [11:0] pass_word_next;

  always_comb begin
    pass_gen_active_next = pass_gen_active;
    pass_first_next      = pass_first;
    pass_gen_packet_next = pass_gen_packet;
    pass_gen_base_next   = pass_gen_base;
    pass_word_next       = pass_word;
    if (pass_begin) begin
      pass_gen_active_next = 1'b1;
      pass_first_next      = 1'b1;
      pass_gen_packet_next = 7'd0;
      pass_gen_base_next   = 15'd0;
      pass_word_next       = 12'd0;
    end else if (pass_issue) begin
      if (pass_gen_last) begin
        pass_first_next      = 1'b1;
        pass_gen_packet_next = pass_gen_packet + 7'd1;
        pass_gen_base_next   = pass_next_base;
        pass_word_next       = pass_next_base[14:3];
        if (pass_gen_packet == 7'd117) begin
          pass_gen_active_next = 1'b0;
        end
      end else begin
        pass_first_next = 1'b0;
        pass_word_next  = pass_word + 12'd1;
      end
    end
  end

  // Pass read gate
  logic pass_clk;
  logic pass_enable;
  logic pass_change;

  assign pass_enable = pass_begin | pass_issue;

  clock_gate u_pass_gate (
    .clk         (clk),
    .enable      (pass_enable | ~rst_n),
    .test_enable (scan_en),
    .gclk        (pass_clk)
  );

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_gen_active <= 1'b0;
      pass_first      <= 1'b0;
      pass_gen_packet <= 7'd0;
      pass_gen_base   <= 15'd0;
      pass_word       <= 12'd0;
    end else begin
      pass_gen_active <= pass_gen_active_next;
      pass_first      <= pass_first_next;
      pass_gen_packet <= pass_gen_packet_next;
      pass_gen_base   <= pass_gen_base_next;
      pass_word       <= pass_word_next;
    end
  end

  assign pass_change = {pass_gen_active_next, pass_first_next, pass_gen_packet_next, pass_gen_base_next,
                        pass_word_next}
                    != {pass_gen_active, pass_first, pass_gen_packet, pass_gen_base, pass_word};

  pass_gate_necessary : assert property (@(posedge clk) disable iff (!rst_n)
    pass_change |-> pass_enable);
  pass_gate_sufficient : assert property (@(posedge pass_clk) disable iff (!rst_n)
    scan_en || !rst_n || pass_change);

  // ==========================================================================
  // Model feed: pass word buffer and byte tags
  // ==========================================================================
  logic [63:0] pass_data [2];
  logic [2:0]  pass_low [2];
  logic [2:0]  pass_high [2];
  logic [1:0]  pass_filled;
  logic        pass_alloc_slot;
  logic        pass_fill_slot;
  logic        pass_read_slot;
  logic [1:0]  pass_count;
  logic        pass_avail;
  logic        pass_pop;
  logic        pass_free;
  logic [2:0]  pass_lane;
  logic [7:0]  pass_byte;
  logic [7:0]  pass_index;
  logic [6:0]  pass_packet;
  logic        pass_init;

  assign pass_space = (pass_count != 2'd2);
  assign pass_lane  = pass_low[pass_read_slot];
  assign pass_avail = pass_filled[pass_read_slot];
  assign pass_byte  = pass_data[pass_read_slot][8*pass_lane +: 8];
  assign pass_free  = pass_pop & (pass_lane == pass_high[pass_read_slot]);

  // Initialization slots: packets 51..62 at byte 10, 64..75 at byte 23 and
  // 103..114 at byte 62. They are fed as zero whatever the memory holds, so a
  // group taken again after a frame restart is predicted from the same input.
  assign pass_init = ((pass_packet >= 7'd51)  & (pass_packet <= 7'd62)  & (pass_index == 8'd10))
                   | ((pass_packet >= 7'd64)  & (pass_packet <= 7'd75)  & (pass_index == 8'd23))
                   | ((pass_packet >= 7'd103) & (pass_packet <= 7'd114) & (pass_index == 8'd62));

  assign pass_finish = pass_pop & (pass_packet == 7'd117) & (pass_index == 8'd186);

  // Init count per pass
  // Each pass feeds exactly the 36 initialization positions of the three
  // training sequences. The count serves only the check below.
  logic [5:0] pass_inits;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_inits <= 6'd0;
    end else if (pass_begin) begin
      pass_inits <= 6'd0;
    end else if (pass_pop & pass_init) begin
      pass_inits <= pass_inits + 6'd1;
    end
  end

  pass_init_count : assert property (@(posedge clk) disable iff (!rst_n)
    pass_finish |-> (pass_inits == 6'd36));

  logic [63:0] pass_data_next [2];
  logic [2:0]  pass_low_next [2];
  logic [2:0]  pass_high_next [2];
  logic [1:0]  pass_filled_next;
  logic        pass_alloc_slot_next;
  logic        pass_fill_slot_next;
  logic        pass_read_slot_next;
  logic [1:0]  pass_count_next;
  logic [7:0]  pass_index_next;
  logic [6:0]  pass_packet_next;

  always_comb begin
    pass_data_next       = pass_data;
    pass_low_next        = pass_low;
    pass_high_next       = pass_high;
    pass_filled_next     = pass_filled;
    pass_alloc_slot_next = pass_alloc_slot;
    pass_fill_slot_next  = pass_fill_slot;
    pass_read_slot_next  = pass_read_slot;
    if (pass_issue) begin
      pass_low_next[pass_alloc_slot]  = pass_first ? pass_first_lane : 3'd0;
      pass_high_next[pass_alloc_slot] = pass_gen_last ? pass_last_lane : 3'd7;
      pass_alloc_slot_next            = ~pass_alloc_slot;
    end
    if (pass_return) begin
      pass_data_next[pass_fill_slot]   = rd_data;
      pass_filled_next[pass_fill_slot] = 1'b1;
      pass_fill_slot_next              = ~pass_fill_slot;
    end
    if (pass_pop) begin
      if (pass_free) begin
        pass_filled_next[pass_read_slot] = 1'b0;
        pass_read_slot_next              = ~pass_read_slot;
      end else begin
        pass_low_next[pass_read_slot] = pass_lane + 3'd1;
      end
    end
    pass_count_next = pass_count + {1'b0, pass_issue} - {1'b0, pass_free};

    pass_index_next  = pass_index;
    pass_packet_next = pass_packet;
    if (pass_begin) begin
      pass_index_next  = 8'd0;
      pass_packet_next = 7'd0;
    end else if (pass_pop) begin
      if (pass_index == 8'd186) begin
        pass_index_next  = 8'd0;
        pass_packet_next = pass_packet + 7'd1;
      end else begin
        pass_index_next = pass_index + 8'd1;
      end
    end
  end

  // Buffer control and tag gate
  logic feed_clk;
  logic feed_enable;
  logic feed_change;

  assign feed_enable = pass_begin | pass_issue | pass_return | pass_pop;

  clock_gate u_feed_gate (
    .clk         (clk),
    .enable      (feed_enable | ~rst_n),
    .test_enable (scan_en),
    .gclk        (feed_clk)
  );

  always_ff @(posedge feed_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_filled     <= 2'd0;
      pass_alloc_slot <= 1'b0;
      pass_fill_slot  <= 1'b0;
      pass_read_slot  <= 1'b0;
      pass_count      <= 2'd0;
      pass_index      <= 8'd0;
      pass_packet     <= 7'd0;
      for (int i = 0; i < 2; i++) begin
        pass_low[i]  <= 3'd0;
        pass_high[i] <= 3'd0;
      end
    end else begin
      pass_filled     <= pass_filled_next;
      pass_alloc_slot <= pass_alloc_slot_next;
      pass_fill_slot  <= pass_fill_slot_next;
      pass_read_slot  <= pass_read_slot_next;
      pass_count      <= pass_count_next;
      pass_index      <= pass_index_next;
      pass_packet     <= pass_packet_next;
      pass_low        <= pass_low_next;
      pass_high       <= pass_high_next;
    end
  end

  assign feed_change = {pass_filled_next, pass_alloc_slot_next, pass_fill_slot_next, pass_read_slot_next,
                        pass_count_next, pass_index_next, pass_packet_next,
                        pass_low_next[0], pass_low_next[1], pass_high_next[0], pass_high_next[1]}
                    != {pass_filled, pass_alloc_slot, pass_fill_slot, pass_read_slot,
                        pass_count, pass_index, pass_packet,
                        pass_low[0], pass_low[1], pass_high[0], pass_high[1]};

  // The first pass after a reset starts from the tags' reset values.
  feed_gate_necessary : assert property (@(posedge clk) disable iff (!rst_n)
    feed_change |-> feed_enable);
  feed_gate_sufficient : assert property (@(posedge feed_clk) disable iff (!rst_n)
    scan_en || !rst_n || feed_change || (pass_mode_next != pass_mode));

  // Word gate
  logic pass_word_clk;
  logic pass_word_enable;
  logic pass_word_change;

  assign pass_word_enable = pass_return;

  clock_gate u_pass_word_gate (
    .clk         (clk),
    .enable      (pass_word_enable | ~rst_n),
    .test_enable (scan_en),
    .gclk        (pass_word_clk)
  );

  always_ff @(posedge pass_word_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 2; i++) begin
        pass_data[i] <= 64'd0;
      end
    end else begin
      pass_data <= pass_data_next;
    end
  end

  assign pass_word_change = {pass_data_next[0], pass_data_next[1]} != {pass_data[0], pass_data[1]};

  // A word equal to the slot's old one leaves it as it is, but the slot is
  // always marked filled.
  pass_word_gate_necessary : assert property (@(posedge clk) disable iff (!rst_n)
    pass_word_change |-> pass_word_enable);
  pass_word_gate_sufficient : assert property (@(posedge pass_word_clk) disable iff (!rst_n)
    scan_en || !rst_n || pass_word_change || (pass_filled_next != pass_filled));

  // ==========================================================================
  // Model feed: mirror queue
  // ==========================================================================
  // The model takes no input for 21 cycles after each packet while it
  // appends the parity, which is five output bytes, so mirrored bytes wait
  // here. Eight entries also cover the last packet before a group pass.
  logic [9:0] mirror_queue [8];
  logic [2:0] mirror_head;
  logic [2:0] mirror_tail;
  logic [3:0] mirror_count;
  logic       mirror_push;
  logic       mirror_take;
  logic [9:0] mirror_entry;
  logic       feed_free;

  assign mirror_empty = (mirror_count == 4'd0);
  assign mirror_ready = (mirror_count != 4'd8);
  assign mirror_entry = mirror_queue[mirror_head];
  assign mirror_push  = mirror_valid & mirror_ready;

  logic [9:0] mirror_queue_next [8];
  logic [2:0] mirror_head_next;
  logic [2:0] mirror_tail_next;
  logic [3:0] mirror_count_next;

  always_comb begin
    mirror_queue_next = mirror_queue;
    mirror_tail_next  = mirror_tail;
    mirror_head_next  = mirror_head;
    if (mirror_push) begin
      mirror_queue_next[mirror_tail] = {mirror_field_start, mirror_sop, mirror_data};
      mirror_tail_next               = mirror_tail + 3'd1;
    end
    if (mirror_take) begin
      mirror_head_next = mirror_head + 3'd1;
    end
    mirror_count_next = mirror_count + {3'd0, mirror_push} - {3'd0, mirror_take};
  end

  // Mirror queue gate
  logic mirror_clk;
  logic mirror_enable;
  logic mirror_change;

  assign mirror_enable = mirror_push | mirror_take;

  clock_gate u_mirror_gate (
    .clk         (clk),
    .enable      (mirror_enable | ~rst_n),
    .test_enable (scan_en),
    .gclk        (mirror_clk)
  );

  always_ff @(posedge mirror_clk or negedge rst_n) begin
    if (!rst_n) begin
      mirror_head  <= 3'd0;
      mirror_tail  <= 3'd0;
      mirror_count <= 4'd0;
      for (int i = 0; i < 8; i++) begin
        mirror_queue[i] <= 10'd0;
      end
    end else begin
      mirror_head  <= mirror_head_next;
      mirror_tail  <= mirror_tail_next;
      mirror_count <= mirror_count_next;
      mirror_queue <= mirror_queue_next;
    end
  end

  always_comb begin
    mirror_change = {mirror_head_next, mirror_tail_next, mirror_count_next}
                 != {mirror_head, mirror_tail, mirror_count};
    for (int i = 0; i < 8; i++) begin
      mirror_change |= (mirror_queue_next[i] != mirror_queue[i]);
    end
  end

  mirror_gate_necessary : assert property (@(posedge clk) disable iff (!rst_n)
    mirror_change |-> mirror_enable);
  mirror_gate_sufficient : assert property (@(posedge mirror_clk) disable iff (!rst_n)
    scan_en || !rst_n || mirror_change);

  // ==========================================================================
  // Model feed: output register
  // ==========================================================================
  assign feed_free   = ~tx_in_valid | tx_in_ready;
  assign pass_pop    = pass_mode & pass_avail & feed_free;
  assign mirror_take = ~pass_mode & ~mirror_empty & feed_free;

  logic       tx_in_valid_next;
  logic [7:0] tx_in_data_next;
  logic       tx_in_sop_next;
  logic       tx_in_field_start_next;
  logic       tx_in_mhe_next;
  logic       tx_in_group_start_next;
  logic       tx_in_init_next;

  always_comb begin
    tx_in_valid_next       = tx_in_valid;
    tx_in_data_next        = tx_in_data;
    tx_in_sop_next         = tx_in_sop;
    tx_in_field_start_next = tx_in_field_start;
    tx_in_mhe_next         = tx_in_mhe;
    tx_in_group_start_next = tx_in_group_start;
    tx_in_init_next        = tx_in_init;
    if (pass_pop) begin
      tx_in_valid_next       = 1'b1;
      tx_in_data_next        = pass_init ? 8'h00 : pass_byte;
      tx_in_sop_next         = (pass_index == 8'd0);
      tx_in_field_start_next = (pass_index == 8'd0) & (pass_packet == 7'd0) & pass_field;
      tx_in_mhe_next         = 1'b1;
      tx_in_group_start_next = (pass_index == 8'd0) & (pass_packet == 7'd0);
      tx_in_init_next        = pass_init;
    end else if (mirror_take) begin
      tx_in_valid_next       = 1'b1;
      tx_in_data_next        = mirror_entry[7:0];
      tx_in_sop_next         = mirror_entry[8];
      tx_in_field_start_next = mirror_entry[9];
      tx_in_mhe_next         = 1'b0;
      tx_in_group_start_next = 1'b0;
      tx_in_init_next        = 1'b0;
    end else if (tx_in_ready) begin
      tx_in_valid_next = 1'b0;
    end
  end

  // Model input gate
  logic model_clk;
  logic model_enable;
  logic model_change;

  assign model_enable = pass_pop | mirror_take | (tx_in_valid & tx_in_ready);

  clock_gate u_model_gate (
    .clk         (clk),
    .enable      (model_enable | ~rst_n),
    .test_enable (scan_en),
    .gclk        (model_clk)
  );

  always_ff @(posedge model_clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_in_valid       <= 1'b0;
      tx_in_data        <= 8'd0;
      tx_in_sop         <= 1'b0;
      tx_in_field_start <= 1'b0;
      tx_in_mhe         <= 1'b0;
      tx_in_group_start <= 1'b0;
      tx_in_init        <= 1'b0;
    end else begin
      tx_in_valid       <= tx_in_valid_next;
      tx_in_data        <= tx_in_data_next;
      tx_in_sop         <= tx_in_sop_next;
      tx_in_field_start <= tx_in_field_start_next;
      tx_in_mhe         <= tx_in_mhe_next;
      tx_in_group_start <= tx_in_group_start_next;
      tx_in_init        <= tx_in_init_next;
    end
  end

  assign model_change = {tx_in_valid_next, tx_in_data_next, tx_in_sop_next, tx_in_field_start_next,
                         tx_in_mhe_next, tx_in_group_start_next, tx_in_init_next}
                     != {tx_in_valid, tx_in_data, tx_in_sop, tx_in_field_start,
                         tx_in_mhe, tx_in_group_start, tx_in_init};

  // A byte equal to the one the model takes leaves the register as it is.
  model_gate_necessary : assert property (@(posedge clk) disable iff (!rst_n)
    model_change |-> model_enable);
  model_gate_sufficient : assert property (@(posedge model_clk) disable iff (!rst_n)
    scan_en || !rst_n || model_change || (tx_in_valid && tx_in_ready));

  // ==========================================================================
  // Fix forwarding
  // ==========================================================================
  logic       fix_valid_next;
  logic [6:0] fix_packet_next;
  logic [7:0] fix_index_next;
  logic [7:0] fix_data_next;

  always_comb begin
    fix_valid_next  = tx_fix_valid;
    fix_packet_next = fix_packet;
    fix_index_next  = fix_index;
    fix_data_next   = fix_data;
    if (tx_fix_valid) begin
      fix_packet_next = tx_fix_packet;
      fix_index_next  = tx_fix_index;
      fix_data_next   = tx_fix_data;
    end
  end

  // Fix gate
  logic fix_clk;
  logic fix_enable;
  logic fix_change;

  assign fix_enable = tx_fix_valid | fix_valid;

  clock_gate u_fix_gate (
    .clk         (clk),
    .enable      (fix_enable | ~rst_n),
    .test_enable (scan_en),
    .gclk        (fix_clk)
  );

  always_ff @(posedge fix_clk or negedge rst_n) begin
    if (!rst_n) begin
      fix_valid  <= 1'b0;
      fix_packet <= 7'd0;
      fix_index  <= 8'd0;
      fix_data   <= 8'd0;
    end else begin
      fix_valid  <= fix_valid_next;
      fix_packet <= fix_packet_next;
      fix_index  <= fix_index_next;
      fix_data   <= fix_data_next;
    end
  end

  assign fix_change = {fix_valid_next, fix_packet_next, fix_index_next, fix_data_next}
                   != {fix_valid, fix_packet, fix_index, fix_data};

  // Back-to-back fixes with equal fields leave the register as it is.
  fix_gate_necessary : assert property (@(posedge clk) disable iff (!rst_n)
    fix_change |-> fix_enable);
  fix_gate_sufficient : assert property (@(posedge fix_clk) disable iff (!rst_n)
    scan_en || !rst_n || fix_change || fix_valid);

endmodule
