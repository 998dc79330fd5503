// ============================================================================
// slot_scheduler.sv : main FIFO, M/H frame count, packet decisions
// ============================================================================

module slot_scheduler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [7:0]  rx_data,
  input  logic        rx_valid,
  input  logic        rx_sop,
  input  logic        rx_abort,

  input  logic [15:0] cfg_slot_map,
  input  logic        group_ready,
  input  logic        mark_enable,

  output logic        dec_valid,
  input  logic        dec_ready,
  output logic [1:0]  dec_kind,
  output logic        dec_frame_start,
  output logic        dec_field_start,
  output logic        dec_mirror,
  output logic        dec_last,

  output logic [7:0]  main_data,
  output logic        main_avail,
  input  logic        main_pop,

  output logic        mhe_request,
  output logic [6:0]  mhe_packet,
  output logic        pass_start,
  output logic        pass_field_start,

  input  logic        release_sent,
  output logic        group_release,
  output logic        count_running,
  output logic [7:0]  groups_sent,

  output logic        ev_overflow,
  output logic        ev_no_group,
  output logic        ev_mismatch
);

  localparam logic [1:0] KIND_PASS = 2'd0;
  localparam logic [1:0] KIND_NULL = 2'd1;
  localparam logic [1:0] KIND_MHE  = 2'd2;

  // ==========================================================================
  // Main FIFO pointers and packet descriptors
  // ==========================================================================
  // A descriptor is allocated when byte 4 of a packet is written. A packet
  // cut short before that gets its descriptor at the cut, as a packet other
  // than a placeholder, so that it still gives its one output packet. The
  // pointers carry one wrap bit.
  logic [6:0] write_pointer;
  logic [6:0] read_pointer;
  logic [6:0] fifo_used;
  logic       fifo_full;
  logic       fifo_empty;

  assign fifo_used  = write_pointer - read_pointer;
  assign fifo_full  = fifo_used[6];
  assign fifo_empty = (fifo_used == 7'd0);

  logic [3:0] desc_placeholder;
  logic [3:0] desc_mark;
  logic [3:0] desc_closed;
  logic [3:0] desc_pass;
  logic [7:0] desc_length [4];

  logic [2:0] alloc_pointer;
  logic [2:0] decide_pointer;
  logic [2:0] accept_pointer;
  logic [2:0] pop_pointer;
  logic       desc_full;

  assign desc_full = ((alloc_pointer - pop_pointer) == 3'd4);

  // Every gate below except the FIFO's also opens while reset is asserted,
  // so that the registers behind it are cleared when reset is held from
  // power-up without an edge. The checks on the gated clocks therefore
  // accept the edge that releases reset, at which the gate is still open.

  // ==========================================================================
  // Write side
  // ==========================================================================
  logic       receiving;
  logic       have_header;
  logic [7:0] byte_count;
  logic [6:0] packet_base;
  logic [1:0] packet_desc;
  logic [4:0] pid_high;
  logic [7:0] pid_low;

  logic       cut_packet;
  logic       rewind;
  logic       close_cut;
  logic       early_close;
  logic       early_alloc;
  logic       early_drop;
  logic [7:0] early_length;
  logic       accept_byte;
  logic       lose_byte;
  logic       write_byte;
  logic [6:0] write_base;
  logic [7:0] write_index;
  logic       header_byte;
  logic       header_placeholder;
  logic       drop_header;
  logic       close_full;

  // A new sync byte ends any packet still open, like an abort.
  assign cut_packet  = receiving & (rx_abort | (rx_valid & rx_sop));
  assign close_cut   = cut_packet & have_header;

  assign accept_byte = rx_valid & (rx_sop | (receiving & ~rx_abort));
  assign write_base  = rewind ? packet_base : write_pointer;
  assign write_index = rx_sop ? 8'd0 : byte_count;
  assign lose_byte   = accept_byte & fifo_full;
  assign header_byte = accept_byte & ~lose_byte & (write_index == 8'd4);
  assign drop_header = header_byte & desc_full;
  assign write_byte  = accept_byte & ~lose_byte & ~drop_header;
  assign close_full  = write_byte & (write_index == 8'd187);

  // Cut or overflow before the header. Without a free descriptor the packet
  // is dropped as at a full header.
  assign early_close  = (cut_packet | lose_byte) & ~have_header;
  assign early_alloc  = early_close & ~desc_full;
  assign early_drop   = early_close & desc_full;
  assign early_length = (lose_byte & rx_sop) ? 8'd0 : byte_count;
  assign rewind       = cut_packet & ~have_header & desc_full;

  assign header_placeholder = ({pid_high, pid_low} == 13'h1FF0);

  logic       receiving_next;
  logic       have_header_next;
  logic [7:0] byte_count_next;
  logic [6:0] packet_base_next;
  logic [1:0] packet_desc_next;
  logic [4:0] pid_high_next;
  logic [7:0] pid_low_next;
  logic [6:0] write_pointer_next;
  logic [2:0] alloc_pointer_next;

  always_comb begin
    receiving_next     = receiving;
    have_header_next   = have_header;
    byte_count_next    = byte_count;
    packet_base_next   = packet_base;
    packet_desc_next   = packet_desc;
    pid_high_next      = pid_high;
    pid_low_next       = pid_low;
    write_pointer_next = write_pointer;
    alloc_pointer_next = alloc_pointer;

    // Write pointer
    if (write_byte) begin
      write_pointer_next = write_base + 7'd1;
    end else if (drop_header | (early_drop & ~(lose_byte & rx_sop))) begin
      write_pointer_next = packet_base;
    end

    // Packet framing
    if (accept_byte & rx_sop) begin
      packet_base_next = write_base;
    end
    if (accept_byte) begin
      byte_count_next = write_index + 8'd1;
    end
    if (write_byte & (write_index == 8'd1)) begin
      pid_high_next = rx_data[4:0];
    end
    if (write_byte & (write_index == 8'd2)) begin
      pid_low_next = rx_data;
    end

    if (lose_byte | drop_header | close_full) begin
      receiving_next = 1'b0;
    end else if (accept_byte) begin
      receiving_next = 1'b1;
    end else if (cut_packet) begin
      receiving_next = 1'b0;
    end

    if (write_byte & (write_index == 8'd4)) begin
      have_header_next   = 1'b1;
      packet_desc_next   = alloc_pointer[1:0];
      alloc_pointer_next = alloc_pointer + 3'd1;
    end else if (early_alloc) begin
      have_header_next   = 1'b0;
      alloc_pointer_next = alloc_pointer + 3'd1;
    end else if ((accept_byte & rx_sop) | lose_byte | close_full | cut_packet) begin
      have_header_next = 1'b0;
    end
  end

  // Receive gate
  logic receive_clk;
  logic receive_enable;
  logic receive_change;

  assign receive_enable = accept_byte | cut_packet;

  clock_gate u_receive_gate (
    .clk         (clk),
    .enable      (receive_enable | ~rst_n),
    .test_enable (scan_en),
    .gclk        (receive_clk)
  );

  always_ff @(posedge receive_clk or negedge rst_n) begin
    if (!rst_n) begin
      receiving     <= 1'b0;
      have_header   <= 1'b0;
      byte_count    <= 8'd0;
      packet_base   <= 7'd0;
      packet_desc   <= 2'd0;
      pid_high      <= 5'd0;
      pid_low       <= 8'd0;
      write_pointer <= 7'd0;
      alloc_pointer <= 3'd0;
    end else begin
      receiving     <= receiving_next;
      have_header   <= have_header_next;
      byte_count    <= byte_count_next;
      packet_base   <= packet_base_next;
      packet_desc   <= packet_desc_next;
      pid_high      <= pid_high_next;
      pid_low       <= pid_low_next;
      write_pointer <= write_pointer_next;
      alloc_pointer <= alloc_pointer_next;
    end
  end

  assign receive_change = {receiving_next, have_header_next, byte_count_next, packet_base_next, packet_desc_next,
                           pid_high_next, pid_low_next, write_pointer_next, alloc_pointer_next}
                       != {receiving, have_header, byte_count, packet_base, packet_desc,
                           pid_high, pid_low, write_pointer, alloc_pointer};

  // A sync byte lost to a full FIFO can leave the framing as it was.
  receive_gate_necessary : assert property (@(posedge clk) disable iff (!rst_n)
    receive_change |-> receive_enable);
  receive_gate_sufficient : assert property (@(posedge receive_clk) disable iff (!rst_n)
    scan_en || !rst_n || receive_change || fifo_full);

  // Descriptor fields written by the receiving side
  logic [3:0] desc_placeholder_next;
  logic [3:0] desc_mark_next;
  logic [3:0] desc_closed_next;
  logic [7:0] desc_length_next [4];

  always_comb begin
    desc_placeholder_next = desc_placeholder;
    desc_mark_next        = desc_mark;
    desc_closed_next      = desc_closed;
    desc_length_next      = desc_length;
    if (close_cut | (lose_byte & have_header)) begin
      desc_closed_next[packet_desc] = 1'b1;
      desc_length_next[packet_desc] = byte_count;
    end
    if (close_full) begin
      desc_closed_next[packet_desc] = 1'b1;
      desc_length_next[packet_desc] = 8'd188;
    end
    if (write_byte & (write_index == 8'd4)) begin
      desc_placeholder_next[alloc_pointer[1:0]] = header_placeholder;
      desc_mark_next[alloc_pointer[1:0]]        = header_placeholder & (rx_data == 8'h01);
      desc_closed_next[alloc_pointer[1:0]]      = 1'b0;
    end
    if (early_alloc) begin
      desc_placeholder_next[alloc_pointer[1:0]] = 1'b0;
      desc_mark_next[alloc_pointer[1:0]]        = 1'b0;
      desc_closed_next[alloc_pointer[1:0]]      = 1'b1;
      desc_length_next[alloc_pointer[1:0]]      = early_length;
    end
  end

  // Descriptor terms of the decision gate
  logic decision_clk;
  logic descriptor_enable;
  logic descriptor_change;

  assign descriptor_enable = close_cut | (lose_byte & have_header) | close_full
                           | (write_byte & (write_index == 8'd4)) | early_alloc;

  always_ff @(posedge decision_clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_placeholder <= 4'd0;
      desc_mark        <= 4'd0;
      desc_closed      <= 4'd0;
      for (int i = 0; i < 4; i++) begin
        desc_length[i] <= 8'd0;
      end
    end else begin
      desc_placeholder <= desc_placeholder_next;
      desc_mark        <= desc_mark_next;
      desc_closed      <= desc_closed_next;
      desc_length      <= desc_length_next;
    end
  end

  always_comb begin
    descriptor_change = {desc_placeholder_next, desc_mark_next, desc_closed_next}
                     != {desc_placeholder, desc_mark, desc_closed};
    for (int i = 0; i < 4; i++) begin
      descriptor_change |= (desc_length_next[i] != desc_length[i]);
    end
  end

  // ==========================================================================
  // FIFO storage
  // ==========================================================================
  // One gate per bank of sixteen entries, so that a write clocks only its
  // own bank. The entries have no reset.
  logic [7:0] fifo_data [64];

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic       bank_clk;
    logic       bank_write;
    logic       bank_change;
    logic [7:0] entry [16];

    assign bank_write  = write_byte & (write_base[5:4] == 2'(bank));
    assign bank_change = write_byte && write_base[5:4] == 2'(bank) && entry[write_base[3:0]] != rx_data;

    clock_gate u_fifo_gate (
      .clk         (clk),
      .enable      (bank_write),
      .test_enable (scan_en),
      .gclk        (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      if (write_byte && write_base[5:4] == 2'(bank)) begin
        entry[write_base[3:0]] <= rx_data;
      end
    end

    for (genvar i = 0; i < 16; i++) begin : g_entry
      assign fifo_data[16 * bank + i] = entry[i];
    end

    // A byte equal to the entry's old one leaves it as it is, but the write
    // pointer always moves on.
    fifo_gate_necessary : assert property (@(posedge clk) disable iff (!rst_n)
      bank_change |-> bank_write);
    fifo_gate_sufficient : assert property (@(posedge bank_clk) disable iff (!rst_n)
      scan_en || !rst_n || bank_change || (write_pointer_next != write_pointer));
  end

  // ==========================================================================
  // Frame count and decisions
  // ==========================================================================
  logic       running;
  logic [7:0] slot_packet;
  logic [3:0] slot_index;
  logic [2:0] subframe;
  logic       taken;
  logic       group_held;

  logic       decide;
  logic [1:0] decide_desc;
  logic       next_running;
  logic [7:0] next_packet;
  logic [3:0] next_slot;
  logic [2:0] next_subframe;
  logic       next_taken;
  logic       slot_start;
  logic       slot_mapped;
  logic       is_mhe;
  logic       is_placeholder;
  logic       is_mark;
  logic       mark_ignored;

  assign decide_desc    = decide_pointer[1:0];
  assign decide         = (decide_pointer != alloc_pointer) & ~dec_valid;
  assign is_placeholder = desc_placeholder[decide_desc];
  // A mark that falls on packets 1 to 117 of a taken slot is ignored, so a
  // group once started is always sent whole. So is a mark while the
  // transmitter model still clears its memories after a reset.
  assign mark_ignored   = (running & taken & (slot_packet < 8'd117)) | ~mark_enable;
  assign is_mark        = desc_mark[decide_desc] & ~mark_ignored;

  always_comb begin
    next_running  = running;
    next_packet   = slot_packet;
    next_slot     = slot_index;
    next_subframe = subframe;
    if (is_mark) begin
      next_running  = 1'b1;
      next_packet   = 8'd0;
      next_slot     = 4'd0;
      next_subframe = 3'd0;
    end else if (running) begin
      if (slot_packet == 8'd155) begin
        next_packet = 8'd0;
        next_slot   = slot_index + 4'd1;
        if (slot_index == 4'd15) begin
          next_subframe = (subframe == 3'd4) ? 3'd0 : subframe + 3'd1;
        end
      end else begin
        next_packet = slot_packet + 8'd1;
      end
    end
  end

  assign slot_start  = next_running & (next_packet == 8'd0);
  assign slot_mapped = cfg_slot_map[next_slot];
  assign next_taken  = slot_start ? (slot_mapped & group_ready & ~group_held) : taken;
  assign is_mhe      = next_running & next_taken & (next_packet < 8'd118);

  logic accepted;

  assign accepted = dec_valid & dec_ready;

  logic       running_next;
  logic [7:0] slot_packet_next;
  logic [3:0] slot_index_next;
  logic [2:0] subframe_next;
  logic       taken_next;
  logic [2:0] decide_pointer_next;
  logic       dec_valid_next;
  logic [1:0] dec_kind_next;
  logic       dec_frame_start_next;
  logic       dec_field_start_next;
  logic       dec_mirror_next;
  logic       dec_last_next;
  logic       mhe_request_next;
  logic [6:0] mhe_packet_next;
  logic       ev_no_group_next;
  logic       ev_mismatch_next;
  logic [3:0] desc_pass_next;
  logic       group_held_next;
  logic       group_release_next;
  logic [7:0] groups_sent_next;
  logic [2:0] accept_pointer_next;
  logic       pass_start_next;
  logic       pass_field_start_next;

  always_comb begin
    running_next         = running;
    slot_packet_next     = slot_packet;
    slot_index_next      = slot_index;
    subframe_next        = subframe;
    taken_next           = taken;
    decide_pointer_next  = decide_pointer;
    dec_valid_next       = dec_valid;
    dec_kind_next        = dec_kind;
    dec_frame_start_next = dec_frame_start;
    dec_field_start_next = dec_field_start;
    dec_mirror_next      = dec_mirror;
    dec_last_next        = dec_last;
    mhe_request_next     = 1'b0;
    mhe_packet_next      = mhe_packet;
    ev_no_group_next     = 1'b0;
    ev_mismatch_next     = 1'b0;
    desc_pass_next       = desc_pass;
    if (accepted) begin
      dec_valid_next = 1'b0;
    end
    if (decide) begin
      running_next                = next_running;
      slot_packet_next            = next_packet;
      slot_index_next             = next_slot;
      subframe_next               = next_subframe;
      taken_next                  = next_taken;
      decide_pointer_next         = decide_pointer + 3'd1;
      dec_valid_next              = 1'b1;
      dec_kind_next               = is_mhe ? KIND_MHE : (is_placeholder ? KIND_NULL : KIND_PASS);
      dec_frame_start_next        = slot_start & (next_slot == 4'd0) & (next_subframe == 3'd0);
      dec_field_start_next        = slot_start & ~next_slot[0];
      dec_mirror_next             = next_running & ~is_mhe;
      dec_last_next               = is_mhe & (next_packet == 8'd117);
      mhe_request_next            = is_mhe;
      mhe_packet_next             = next_packet[6:0];
      ev_no_group_next            = slot_start & slot_mapped & ~(group_ready & ~group_held);
      ev_mismatch_next            = is_mhe & ~is_placeholder;
      desc_pass_next[decide_desc] = ~is_mhe & ~is_placeholder;
    end

    // Group hand-back
    // A group stays held from the decision of its last packet until that
    // packet has left, so a frame restart in between cannot take the same
    // group again.
    group_release_next = release_sent;
    groups_sent_next   = groups_sent + {7'd0, release_sent};
    group_held_next    = group_held;
    if (decide & is_mhe & (next_packet == 8'd117)) begin
      group_held_next = 1'b1;
    end else if (group_release) begin
      group_held_next = 1'b0;
    end

    // Group pass start
    pass_start_next       = accepted & (dec_kind == KIND_MHE) & (mhe_packet == 7'd0);
    accept_pointer_next   = accept_pointer + {2'd0, accepted};
    pass_field_start_next = accepted ? dec_field_start : pass_field_start;
  end

  // Decision gate
  // The gate also serves the descriptor fields, which change only at the
  // header and the end of each packet. The pulses to the register file
  // (ev_no_group, ev_mismatch) and the group count keep it open, so that
  // they fall and count.
  logic decision_enable;
  logic decision_change;

  assign decision_enable = decide | accepted | release_sent
                         | mhe_request | ev_no_group | ev_mismatch | group_release | pass_start;

  clock_gate u_decision_gate (
    .clk         (clk),
    .enable      (decision_enable | descriptor_enable | ~rst_n),
    .test_enable (scan_en),
    .gclk        (decision_clk)
  );

  always_ff @(posedge decision_clk or negedge rst_n) begin
    if (!rst_n) begin
      running          <= 1'b0;
      slot_packet      <= 8'd0;
      slot_index       <= 4'd0;
      subframe         <= 3'd0;
      taken            <= 1'b0;
      decide_pointer   <= 3'd0;
      dec_valid        <= 1'b0;
      dec_kind         <= KIND_PASS;
      dec_frame_start  <= 1'b0;
      dec_field_start  <= 1'b0;
      dec_mirror       <= 1'b0;
      dec_last         <= 1'b0;
      mhe_request      <= 1'b0;
      mhe_packet       <= 7'd0;
      ev_no_group      <= 1'b0;
      ev_mismatch      <= 1'b0;
      desc_pass        <= 4'd0;
      group_held       <= 1'b0;
      group_release    <= 1'b0;
      groups_sent      <= 8'd0;
      accept_pointer   <= 3'd0;
      pass_start       <= 1'b0;
      pass_field_start <= 1'b0;
    end else begin
      running          <= running_next;
      slot_packet      <= slot_packet_next;
      slot_index       <= slot_index_next;
      subframe         <= subframe_next;
      taken            <= taken_next;
      decide_pointer   <= decide_pointer_next;
      dec_valid        <= dec_valid_next;
      dec_kind         <= dec_kind_next;
      dec_frame_start  <= dec_frame_start_next;
      dec_field_start  <= dec_field_start_next;
      dec_mirror       <= dec_mirror_next;
      dec_last         <= dec_last_next;
      mhe_request      <= mhe_request_next;
      mhe_packet       <= mhe_packet_next;
      ev_no_group      <= ev_no_group_next;
      ev_mismatch      <= ev_mismatch_next;
      desc_pass        <= desc_pass_next;
      group_held       <= group_held_next;
      group_release    <= group_release_next;
      groups_sent      <= groups_sent_next;
      accept_pointer   <= accept_pointer_next;
      pass_start       <= pass_start_next;
      pass_field_start <= pass_field_start_next;
    end
  end

  assign decision_change = {running_next, slot_packet_next, slot_index_next, subframe_next, taken_next,
                            decide_pointer_next, dec_valid_next, dec_kind_next, dec_frame_start_next,
                            dec_field_start_next, dec_mirror_next, dec_last_next, mhe_request_next,
                            mhe_packet_next, ev_no_group_next, ev_mismatch_next, desc_pass_next,
                            group_held_next, group_release_next, groups_sent_next, accept_pointer_next,
                            pass_start_next, pass_field_start_next}
                        != {running, slot_packet, slot_index, subframe, taken,
                            decide_pointer, dec_valid, dec_kind, dec_frame_start,
                            dec_field_start, dec_mirror, dec_last, mhe_request,
                            mhe_packet, ev_no_group, ev_mismatch, desc_pass,
                            group_held, group_release, groups_sent, accept_pointer,
                            pass_start, pass_field_start};

  // A descriptor may be written with the values it holds, but each write
  // comes with the header flag rising or falling, or with an early
  // allocation, which moves the allocation pointer.
  decision_gate_necessary : assert property (@(posedge clk) disable iff (!rst_n)
    (decision_change || descriptor_change) |-> (decision_enable || descriptor_enable));
  decision_gate_sufficient : assert property (@(posedge decision_clk) disable iff (!rst_n)
    scan_en || !rst_n || decision_change || descriptor_change || (have_header_next != have_header)
    || early_alloc);

  assign count_running = running;

  // ==========================================================================
  // Read side
  // ==========================================================================
  // Entries of passed packets leave one per output byte position. Entries of
  // replaced packets are dropped as soon as they arrive.
  logic [1:0] pop_desc;
  logic       pop_decided;
  logic       pop_started;
  logic       pop_is_pass;
  logic       pop_ended;
  logic [7:0] pop_count;
  logic       discard;
  logic       pass_step;
  logic       pop_entry;
  logic       pop_done;

  assign pop_desc    = pop_pointer[1:0];
  assign pop_decided = (pop_pointer != decide_pointer);
  assign pop_started = (pop_pointer != accept_pointer);
  assign pop_is_pass = desc_pass[pop_desc];
  assign pop_ended   = desc_closed[pop_desc] & (pop_count >= desc_length[pop_desc]);

  assign main_avail = pop_started & pop_is_pass & (pop_ended | ~fifo_empty);
  // A packet whose sync byte was lost to a full FIFO holds no byte at all.
  assign main_data  = pop_ended ? ((pop_count == 8'd0) ? 8'h47 : 8'hFF) : fifo_data[read_pointer[5:0]];

  assign pass_step = main_pop & main_avail;
  assign discard   = pop_decided & ~pop_is_pass & ~pop_ended & ~fifo_empty;
  assign pop_entry = discard | (pass_step & ~pop_ended);
  assign pop_done  = pop_is_pass ? (pass_step & (pop_count == 8'd187))
                                 : (pop_decided & pop_ended);

  logic [6:0] read_pointer_next;
  logic [2:0] pop_pointer_next;
  logic [7:0] pop_count_next;

  always_comb begin
    read_pointer_next = read_pointer;
    pop_pointer_next  = pop_pointer;
    pop_count_next    = pop_count;
    if (pop_entry) begin
      read_pointer_next = read_pointer + 7'd1;
    end
    if (pop_done) begin
      pop_pointer_next = pop_pointer + 3'd1;
      pop_count_next   = 8'd0;
    end else if (pop_entry | pass_step) begin
      pop_count_next = pop_count + 8'd1;
    end
  end

  // Read gate
  logic read_clk;
  logic read_enable;
  logic read_change;

  assign read_enable = pop_entry | pop_done | pass_step;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable | ~rst_n),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= 7'd0;
      pop_pointer  <= 3'd0;
      pop_count    <= 8'd0;
    end else begin
      read_pointer <= read_pointer_next;
      pop_pointer  <= pop_pointer_next;
      pop_count    <= pop_count_next;
    end
  end

  assign read_change = {read_pointer_next, pop_pointer_next, pop_count_next}
                    != {read_pointer, pop_pointer, pop_count};

  read_gate_necessary : assert property (@(posedge clk) disable iff (!rst_n)
    read_change |-> read_enable);
  read_gate_sufficient : assert property (@(posedge read_clk) disable iff (!rst_n)
    scan_en || !rst_n || read_change);

  // ==========================================================================
  // Overflow event
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_overflow <= 1'b0;
    end else begin
      ev_overflow <= lose_byte | drop_header | (early_drop & ~lose_byte);
    end
  end

endmodule
