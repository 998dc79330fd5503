// ============================================================================
// frame_builder.sv : RS frame store, column lanes and drain
// ============================================================================

module frame_builder #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   rx_data,
  input  logic         rx_valid,
  input  logic         rx_sop,
  input  logic         rx_abort,
  input  logic         rx_fault,
  input  logic [6:0]   cfg_columns,
  input  logic [1:0]   cfg_parity,
  input  logic [1:0]   cfg_rates,
  input  logic         drain_ready,
  output logic         drain_valid,
  output logic [7:0]   drain_data,
  output logic         drain_last,
  output logic         fi_valid,
  output logic [6:0]   fi_columns,
  output logic [1:0]   fi_parity,
  output logic [1:0]   fi_rates,
  output logic [15:0]  fi_bytes,
  output logic [7:0]   fi_count,
  output logic [1:0]   buf_busy,
  output logic [15:0]  enc_cycles,
  output logic [7:0]   frames_done,
  output logic         ev_dropped,
  output logic         ev_aborted,
  input  logic         bist_en,
  input  logic         bist_men,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic [10:0]  bist_addr,
  input  logic [63:0]  bist_din,
  input  logic [63:0]  bist_bm,
  output logic [255:0] bist_dout
);

  localparam logic [11:0] COLUMN_WORDS = 12'd30;
  localparam logic [7:0]  LAST_MESSAGE_ROW = 8'd186;
  localparam logic [7:0]  LAST_PACKET_BYTE = 8'd187;
  localparam logic [7:0]  FIRST_PAYLOAD_BYTE = 8'd4;

  typedef enum logic [1:0] {
    BUFFER_FREE,
    BUFFER_FILL,
    BUFFER_ENCODE,
    BUFFER_DRAIN
  } buffer_state_t;

  typedef enum logic [1:0] {
    PACKET_IGNORE,
    PACKET_CONTINUE,
    PACKET_NEW,
    PACKET_DROP
  } packet_kind_t;

  typedef enum logic [1:0] {
    TOKEN_DATA,
    TOKEN_CRC_HIGH,
    TOKEN_CRC_LOW
  } token_kind_t;

  function automatic logic [15:0] crc_step(input logic [15:0] crc, input logic [7:0] data);
    logic [15:0] value;
    value = crc ^ {data, 8'h00};
    for (int i = 0; i < 8; i++) begin
      value = value[15] ? ({value[14:0], 1'b0} ^ 16'h1021) : {value[14:0], 1'b0};
    end
    return value;
  endfunction

  // --------------------------------------------------------------------------
  // Buffer records
  // --------------------------------------------------------------------------
  buffer_state_t buffer_state   [2];
  logic [6:0]    buffer_columns [2];
  logic [1:0]    buffer_parity  [2];
  logic [1:0]    buffer_rates   [2];
  logic [7:0]    buffer_number  [2];
  logic [15:0]   encode_count   [2];

  // --------------------------------------------------------------------------
  // Packet tracking and fill
  // --------------------------------------------------------------------------
  // Only whole packets may reach the frame, so the fill position is saved at
  // each packet start and restored when the receiver aborts the packet. A
  // PUSI packet fills its new buffer tentatively and the frame change takes
  // effect when its last byte arrives. Any receiver fault while a frame fills
  // abandons that frame, because its rows would otherwise join bytes from
  // either side of a gap in the stream.
  logic          packet_open;
  logic [7:0]    packet_offset;
  packet_kind_t  packet_kind;
  logic [6:0]    packet_columns;
  logic [1:0]    packet_parity;
  logic [1:0]    packet_rates;
  logic          new_buffer;

  logic          fill_open;
  logic          fill_buffer;
  logic [7:0]    fill_row;
  logic [6:0]    fill_column;
  logic [11:0]   fill_word;
  logic          fill_complete;

  logic          saved_open;
  logic          saved_buffer;
  logic [7:0]    saved_row;
  logic [6:0]    saved_column;
  logic [11:0]   saved_word;

  logic          packet_open_next;
  logic [7:0]    packet_offset_next;
  packet_kind_t  packet_kind_next;
  logic          new_buffer_next;
  logic          fill_open_next;
  logic          fill_buffer_next;
  logic [7:0]    fill_row_next;
  logic [6:0]    fill_column_next;
  logic [11:0]   fill_word_next;
  logic          fill_complete_next;

  logic          packet_start;
  logic          restore;
  logic          fill_lost;
  logic          frame_abort;
  logic          base_open;
  logic          base_buffer;
  logic [7:0]    base_row;
  logic [6:0]    base_column;
  logic [11:0]   base_word;

  logic          packet_byte;
  logic          kind_byte;
  logic          payload_write;
  logic          row_end;
  logic          frame_end;
  logic          packet_end;
  logic          commit_new;
  logic          commit_drop;
  logic          commit_complete;
  logic          pusi;
  logic          new_found;
  logic          new_target;

  logic          fill_req_valid;
  logic          fill_req_buffer;
  logic [11:0]   fill_req_word;
  logic [2:0]    fill_req_lane;
  logic [7:0]    fill_req_byte;
  logic          fill_req_last;
  logic          fill_req_buffer_next;
  logic [11:0]   fill_req_word_next;
  logic [2:0]    fill_req_lane_next;
  logic [7:0]    fill_req_byte_next;
  logic          fill_req_last_next;

  assign packet_start = rx_valid & rx_sop;
  assign restore      = packet_open & (rx_abort | packet_start);
  assign fill_lost    = restore && packet_open && packet_kind == PACKET_NEW && saved_open && new_buffer == saved_buffer;

  assign base_open   = restore ? (saved_open & ~fill_lost) : fill_open;
  assign base_buffer = restore ? saved_buffer : fill_buffer;
  assign frame_abort = rx_fault & base_open;
  assign base_row    = restore ? saved_row : fill_row;
  assign base_column = restore ? saved_column : fill_column;
  assign base_word   = restore ? saved_word : fill_word;

  assign packet_byte   = rx_valid && packet_open && !rx_sop && !rx_abort;
  assign kind_byte     = packet_byte && packet_offset == 8'd1;
  assign payload_write = packet_byte && packet_offset >= FIRST_PAYLOAD_BYTE && fill_open
                         && (packet_kind == PACKET_CONTINUE || packet_kind == PACKET_NEW);
  assign row_end       = fill_column == buffer_columns[fill_buffer] - 7'd1;
  assign frame_end     = row_end && fill_row == LAST_MESSAGE_ROW;
  assign packet_end    = packet_byte && packet_offset == LAST_PACKET_BYTE;

  assign commit_new      = packet_end && packet_kind == PACKET_NEW;
  assign commit_drop     = packet_end && packet_kind == PACKET_DROP;
  assign commit_complete = packet_end && packet_kind == PACKET_CONTINUE && (fill_complete || (payload_write && frame_end));

  // PUSI target: the other buffer if free, else the one now filling, else
  // any free buffer
  assign pusi = rx_data[6];

  always_comb begin
    new_found  = 1'b1;
    new_target = 1'b0;
    if (fill_open && buffer_state[~fill_buffer] == BUFFER_FREE) begin
      new_target = ~fill_buffer;
    end else if (fill_open) begin
      new_target = fill_buffer;
    end else if (buffer_state[0] == BUFFER_FREE) begin
      new_target = 1'b0;
    end else if (buffer_state[1] == BUFFER_FREE) begin
      new_target = 1'b1;
    end else begin
      new_found = 1'b0;
    end
  end

  // Packet and fill position
  always_comb begin
    packet_open_next   = packet_open;
    packet_offset_next = packet_offset;
    packet_kind_next   = packet_kind;
    new_buffer_next    = new_buffer;
    fill_open_next     = fill_open;
    fill_buffer_next   = fill_buffer;
    fill_row_next      = fill_row;
    fill_column_next   = fill_column;
    fill_word_next     = fill_word;
    fill_complete_next = fill_complete;

    if (restore) begin
      packet_open_next = 1'b0;
      fill_open_next   = base_open;
      fill_buffer_next = base_buffer;
      fill_row_next    = base_row;
      fill_column_next = base_column;
      fill_word_next   = base_word;
    end

    if (frame_abort) begin
      fill_open_next     = 1'b0;
      fill_complete_next = 1'b0;
    end

    if (packet_start) begin
      packet_open_next   = 1'b1;
      packet_offset_next = 8'd1;
      packet_kind_next   = PACKET_IGNORE;
      fill_complete_next = 1'b0;
    end

    if (packet_byte) begin
      packet_offset_next = packet_offset + 8'd1;
      if (packet_end) begin
        packet_open_next = 1'b0;
      end
    end

    if (kind_byte) begin
      if (!pusi) begin
        packet_kind_next = fill_open ? PACKET_CONTINUE : PACKET_IGNORE;
      end else if (!new_found) begin
        packet_kind_next = PACKET_DROP;
      end else begin
        packet_kind_next = PACKET_NEW;
        new_buffer_next  = new_target;
        fill_open_next   = 1'b1;
        fill_buffer_next = new_target;
        fill_row_next    = '0;
        fill_column_next = '0;
        fill_word_next   = '0;
      end
    end

    if (payload_write) begin
      if (row_end) begin
        fill_column_next = '0;
        fill_row_next    = fill_row + 8'd1;
        fill_word_next   = {7'd0, 5'((fill_row + 8'd1) >> 3)};
      end else begin
        fill_column_next = fill_column + 7'd1;
        fill_word_next   = fill_word + COLUMN_WORDS;
      end
      if (frame_end) begin
        fill_open_next     = 1'b0;
        fill_complete_next = 1'b1;
      end
    end
  end

  // Store write request
  assign fill_req_buffer_next = payload_write ? fill_buffer : fill_req_buffer;
  assign fill_req_word_next   = payload_write ? fill_word : fill_req_word;
  assign fill_req_lane_next   = payload_write ? fill_row[2:0] : fill_req_lane;
  assign fill_req_byte_next   = payload_write ? rx_data : fill_req_byte;
  assign fill_req_last_next   = payload_write ? frame_end : fill_req_last;

  // Write path clock
  // Packet bytes come at most once in three cycles and not at all between
  // frames, so the packet and fill registers load only with a byte or an
  // abort of the open packet.
  logic        write_clk;
  logic        write_enable;
  logic [66:0] write_state;
  logic [66:0] write_next;

  assign write_enable = packet_start | (packet_open & (rx_valid | rx_abort)) | frame_abort | ~rst_n;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gclk        (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_open     <= 1'b0;
      packet_offset   <= '0;
      packet_kind     <= PACKET_IGNORE;
      new_buffer      <= 1'b0;
      fill_open       <= 1'b0;
      fill_buffer     <= 1'b0;
      fill_row        <= '0;
      fill_column     <= '0;
      fill_word       <= '0;
      fill_complete   <= 1'b0;
      fill_req_buffer <= 1'b0;
      fill_req_word   <= '0;
      fill_req_lane   <= '0;
      fill_req_byte   <= '0;
      fill_req_last   <= 1'b0;
    end else begin
      packet_open     <= packet_open_next;
      packet_offset   <= packet_offset_next;
      packet_kind     <= packet_kind_next;
      new_buffer      <= new_buffer_next;
      fill_open       <= fill_open_next;
      fill_buffer     <= fill_buffer_next;
      fill_row        <= fill_row_next;
      fill_column     <= fill_column_next;
      fill_word       <= fill_word_next;
      fill_complete   <= fill_complete_next;
      fill_req_buffer <= fill_req_buffer_next;
      fill_req_word   <= fill_req_word_next;
      fill_req_lane   <= fill_req_lane_next;
      fill_req_byte   <= fill_req_byte_next;
      fill_req_last   <= fill_req_last_next;
    end
  end

  assign write_state = {packet_open, packet_offset, packet_kind, new_buffer, fill_open, fill_buffer,
                        fill_row, fill_column, fill_word, fill_complete, fill_req_buffer,
                        fill_req_word, fill_req_lane, fill_req_byte, fill_req_last};
  assign write_next  = {packet_open_next, packet_offset_next, packet_kind_next, new_buffer_next,
                        fill_open_next, fill_buffer_next, fill_row_next, fill_column_next,
                        fill_word_next, fill_complete_next, fill_req_buffer_next,
                        fill_req_word_next, fill_req_lane_next, fill_req_byte_next,
                        fill_req_last_next};

  // Every enable holds the reset, so that the registers clear from power-up
  // without a clock edge. The edge that releases the reset still sees that
  // term, so the checks of use also ask for rst_n.
  write_gate_needed : assert property (@(posedge clk) disable iff (!rst_n)
    (write_next != write_state) |-> write_enable);
  write_gate_used : assert property (@(posedge clk) disable iff (!rst_n)
    rst_n && write_enable |-> (write_next != write_state));

  // The request valid falls in the cycle after each write, so it stays on
  // the free-running clock.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_req_valid <= 1'b0;
    end else begin
      fill_req_valid <= payload_write;
    end
  end

  // Packet start clock
  logic        start_clk;
  logic        start_enable;
  logic [39:0] start_state;
  logic [39:0] start_next;

  assign start_enable = packet_start | ~rst_n;

  clock_gate u_start_gate (
    .clk         (clk),
    .enable      (start_enable),
    .test_enable (scan_en),
    .gclk        (start_clk)
  );

  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_columns <= '0;
      packet_parity  <= '0;
      packet_rates   <= '0;
      saved_open     <= 1'b0;
      saved_buffer   <= 1'b0;
      saved_row      <= '0;
      saved_column   <= '0;
      saved_word     <= '0;
    end else begin
      packet_columns <= cfg_columns;
      packet_parity  <= cfg_parity;
      packet_rates   <= cfg_rates;
      saved_open     <= base_open;
      saved_buffer   <= base_buffer;
      saved_row      <= base_row;
      saved_column   <= base_column;
      saved_word     <= base_word;
    end
  end

  // The gate is the only load enable of these registers. The saved position
  // and the sampled settings may repeat from one packet to the next, so the
  // check of use ties the gate to the opening of a packet.
  assign start_state = {packet_columns, packet_parity, packet_rates, saved_open, saved_buffer,
                        saved_row, saved_column, saved_word};
  assign start_next  = packet_start ? {cfg_columns, cfg_parity, cfg_rates, base_open, base_buffer,
                                       base_row, base_column, base_word}
                                    : start_state;

  start_gate_needed : assert property (@(posedge clk) disable iff (!rst_n)
    (start_next != start_state) |-> start_enable);
  start_gate_used : assert property (@(posedge clk) disable iff (!rst_n)
    rst_n && start_enable |-> (!packet_open && packet_open_next));

  // --------------------------------------------------------------------------
  // Encoder control
  // --------------------------------------------------------------------------
  logic              encode_active;
  logic              encode_buffer;
  logic              lane_start;
  logic              encode_waiting;
  logic              encode_pick;
  logic              encode_begin;
  logic              encode_finish;
  logic [LANES-1:0]  lane_valid;
  logic [LANES-1:0]  lane_write;
  logic [11:0]       lane_word  [LANES];
  logic [63:0]       lane_data  [LANES];
  logic [7:0]        lane_mask  [LANES];
  logic [LANES-1:0]  lane_grant;
  logic [LANES-1:0]  lane_finished;
  logic [63:0]       encode_read_low;
  logic [63:0]       encode_read_high;
  logic [63:0]       store_dout [4];

  logic              encode_active_next;
  logic              encode_buffer_next;
  logic              lane_start_next;
  logic [15:0]       enc_cycles_next;
  logic [7:0]        frames_done_next;

  assign encode_waiting = buffer_state[0] == BUFFER_ENCODE || buffer_state[1] == BUFFER_ENCODE;
  assign encode_pick    = buffer_state[0] != BUFFER_ENCODE;
  assign encode_begin   = !encode_active && encode_waiting;
  // Lanes report finished the cycle after their last parity write, when the
  // count, started at 0, equals the cycles from the last payload write.
  assign encode_finish  = encode_active && !lane_start && (&lane_finished);

  always_comb begin
    encode_active_next = encode_active;
    encode_buffer_next = encode_buffer;
    lane_start_next    = 1'b0;
    enc_cycles_next    = enc_cycles;
    frames_done_next   = frames_done;
    if (encode_begin) begin
      encode_active_next = 1'b1;
      encode_buffer_next = encode_pick;
      lane_start_next    = 1'b1;
    end else if (encode_finish) begin
      encode_active_next = 1'b0;
      enc_cycles_next    = encode_count[encode_buffer];
      frames_done_next   = frames_done + 8'd1;
    end
  end

  // Encoder clock
  logic        encode_clk;
  logic        encode_enable;
  logic [26:0] encode_state;
  logic [26:0] encode_next;

  assign encode_enable = encode_begin | encode_finish | lane_start | ~rst_n;

  clock_gate u_encode_gate (
    .clk         (clk),
    .enable      (encode_enable),
    .test_enable (scan_en),
    .gclk        (encode_clk)
  );

  always_ff @(posedge encode_clk or negedge rst_n) begin
    if (!rst_n) begin
      encode_active <= 1'b0;
      encode_buffer <= 1'b0;
      lane_start    <= 1'b0;
      enc_cycles    <= '0;
      frames_done   <= '0;
    end else begin
      encode_active <= encode_active_next;
      encode_buffer <= encode_buffer_next;
      lane_start    <= lane_start_next;
      enc_cycles    <= enc_cycles_next;
      frames_done   <= frames_done_next;
    end
  end

  assign encode_state = {encode_active, encode_buffer, lane_start, enc_cycles, frames_done};
  assign encode_next  = {encode_active_next, encode_buffer_next, lane_start_next, enc_cycles_next,
                         frames_done_next};

  encode_gate_needed : assert property (@(posedge clk) disable iff (!rst_n)
    (encode_next != encode_state) |-> encode_enable);
  encode_gate_used : assert property (@(posedge clk) disable iff (!rst_n)
    rst_n && encode_enable |-> (encode_next != encode_state));

  assign encode_read_low  = encode_buffer ? store_dout[2] : store_dout[0];
  assign encode_read_high = encode_buffer ? store_dout[3] : store_dout[1];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    column_lane #(
      .LANES (LANES),
      .INDEX (lane)
    ) u_lane (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .start     (lane_start),
      .columns   (buffer_columns[encode_buffer]),
      .parity    (buffer_parity[encode_buffer]),
      .req_valid (lane_valid[lane]),
      .req_write (lane_write[lane]),
      .req_word  (lane_word[lane]),
      .req_data  (lane_data[lane]),
      .req_mask  (lane_mask[lane]),
      .req_grant (lane_grant[lane]),
      .read_low  (encode_read_low),
      .read_high (encode_read_high),
      .finished  (lane_finished[lane])
    );
  end

  // --------------------------------------------------------------------------
  // Lane arbitration, one grant per macro half
  // --------------------------------------------------------------------------
  // Parity writes go ahead of reads, which are fetched well before use.
  // Equal requests take turns from a rotating pointer.
  logic [1:0]        turn        [2];
  logic [1:0]        arbiter_valid;
  logic [1:0]        arbiter_write;
  logic [11:0]       arbiter_word [2];
  logic [63:0]       arbiter_data [2];
  logic [7:0]        arbiter_mask [2];
  logic [LANES-1:0]  half_grant   [2];

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      logic [LANES-1:0] asking;
      logic [LANES-1:0] writing;
      logic [LANES-1:0] eligible;
      logic             granted;

      for (int lane = 0; lane < LANES; lane++) begin
        asking[lane]  = lane_valid[lane] && lane_word[lane][11] == 1'(half);
        writing[lane] = asking[lane] && lane_write[lane];
      end
      eligible = (|writing) ? writing : asking;

      // first eligible lane at or after the pointer, wrapping once
      half_grant[half] = '0;
      granted          = 1'b0;
      for (int position = 0; position < 2 * LANES; position++) begin
        if (!granted && position >= int'(turn[half]) && eligible[position % LANES]) begin
          half_grant[half][position % LANES] = 1'b1;
          granted = 1'b1;
        end
      end

      arbiter_valid[half] = granted;
      arbiter_write[half] = 1'b0;
      arbiter_word[half]  = '0;
      arbiter_data[half]  = '0;
      arbiter_mask[half]  = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (half_grant[half][lane]) begin
          arbiter_write[half] = lane_write[lane];
          arbiter_word[half]  = lane_word[lane];
          arbiter_data[half]  = lane_data[lane];
          arbiter_mask[half]  = lane_mask[lane];
        end
      end
    end
  end

  assign lane_grant = half_grant[0] | half_grant[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn[0] <= '0;
      turn[1] <= '0;
    end else begin
      for (int half = 0; half < 2; half++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (half_grant[half][lane]) begin
            turn[half] <= 2'((lane + 1) % LANES);
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Drain control
  // --------------------------------------------------------------------------
  typedef enum logic [1:0] {
    DRAIN_IDLE,
    DRAIN_SIZE,
    DRAIN_RUN,
    DRAIN_END
  } drain_phase_t;

  drain_phase_t drain_phase;
  logic         drain_buffer;
  logic         drain_start;
  logic         drain_finish;
  logic         drain_gap;
  logic [15:0]  size_multiplicand;
  logic [6:0]   size_multiplier;
  logic [7:0]   drain_row;
  logic [6:0]   drain_column;
  logic [11:0]  drain_word;
  logic [7:0]   drain_last_row;
  logic         drain_issue;
  logic         drain_issue_last;
  logic [2:0]   drain_pending;
  logic         drain_pop;
  logic [6:0]   frame_columns;
  logic         drain_pick;

  drain_phase_t drain_phase_next;
  logic         drain_buffer_next;
  logic         drain_gap_next;
  logic [7:0]   drain_last_row_next;
  logic [15:0]  size_multiplicand_next;
  logic [6:0]   size_multiplier_next;
  logic         fi_valid_next;
  logic [6:0]   fi_columns_next;
  logic [1:0]   fi_parity_next;
  logic [1:0]   fi_rates_next;
  logic [15:0]  fi_bytes_next;
  logic [7:0]   fi_count_next;

  assign frame_columns    = buffer_columns[drain_buffer];
  assign drain_start      = drain_phase == DRAIN_IDLE && !drain_gap
                            && (buffer_state[0] == BUFFER_DRAIN || buffer_state[1] == BUFFER_DRAIN);
  assign drain_issue      = drain_phase == DRAIN_RUN && drain_pending != 3'd4;
  assign drain_issue_last = drain_row == drain_last_row && drain_column == frame_columns + 7'd1;
  assign drain_pick       = buffer_state[0] != BUFFER_DRAIN;
  assign drain_pop        = drain_valid && drain_ready;
  assign drain_finish     = drain_pop && drain_last;

  always_comb begin
    drain_phase_next       = drain_phase;
    drain_buffer_next      = drain_buffer;
    drain_gap_next         = 1'b0;
    drain_last_row_next    = drain_last_row;
    size_multiplicand_next = size_multiplicand;
    size_multiplier_next   = size_multiplier;
    fi_valid_next          = fi_valid;
    fi_columns_next        = fi_columns;
    fi_parity_next         = fi_parity;
    fi_rates_next          = fi_rates;
    fi_bytes_next          = fi_bytes;
    fi_count_next          = fi_count;

    unique case (drain_phase)
      DRAIN_IDLE: begin
        if (drain_start) begin
          drain_phase_next     = DRAIN_SIZE;
          drain_buffer_next    = drain_pick;
          fi_columns_next      = buffer_columns[drain_pick];
          fi_parity_next       = buffer_parity[drain_pick];
          fi_rates_next        = buffer_rates[drain_pick];
          fi_count_next        = buffer_number[drain_pick];
          fi_bytes_next        = '0;
          size_multiplier_next = buffer_columns[drain_pick] + 7'd2;
          unique case (buffer_parity[drain_pick])
            2'd0: begin
              size_multiplicand_next = 16'd211;
              drain_last_row_next    = 8'd210;
            end
            2'd1: begin
              size_multiplicand_next = 16'd223;
              drain_last_row_next    = 8'd222;
            end
            default: begin
              size_multiplicand_next = 16'd235;
              drain_last_row_next    = 8'd234;
            end
          endcase
        end
      end
      DRAIN_SIZE: begin
        // F = (187 + P) * (N + 2) by shift and add, seven steps at most
        if (size_multiplier == 7'd0) begin
          drain_phase_next = DRAIN_RUN;
          fi_valid_next    = 1'b1;
        end else begin
          if (size_multiplier[0]) begin
            fi_bytes_next = fi_bytes + size_multiplicand;
          end
          size_multiplicand_next = size_multiplicand << 1;
          size_multiplier_next   = size_multiplier >> 1;
        end
      end
      DRAIN_RUN: begin
        if (drain_issue && drain_issue_last) begin
          drain_phase_next = DRAIN_END;
        end
      end
      DRAIN_END: begin
        if (drain_finish) begin
          drain_phase_next = DRAIN_IDLE;
          drain_gap_next   = 1'b1;
          fi_valid_next    = 1'b0;
        end
      end
    endcase
  end

  // Drain control clock
  logic        control_clk;
  logic        control_enable;
  logic [70:0] control_state;
  logic [70:0] control_next;

  assign control_enable = drain_start | drain_gap | drain_phase == DRAIN_SIZE
                          | (drain_phase == DRAIN_RUN & drain_issue & drain_issue_last)
                          | (drain_phase == DRAIN_END & drain_finish) | ~rst_n;

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gclk        (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_phase       <= DRAIN_IDLE;
      drain_buffer      <= 1'b0;
      drain_gap         <= 1'b0;
      drain_last_row    <= '0;
      size_multiplicand <= '0;
      size_multiplier   <= '0;
      fi_valid          <= 1'b0;
      fi_columns        <= '0;
      fi_parity         <= '0;
      fi_rates          <= '0;
      fi_bytes          <= '0;
      fi_count          <= '0;
    end else begin
      drain_phase       <= drain_phase_next;
      drain_buffer      <= drain_buffer_next;
      drain_gap         <= drain_gap_next;
      drain_last_row    <= drain_last_row_next;
      size_multiplicand <= size_multiplicand_next;
      size_multiplier   <= size_multiplier_next;
      fi_valid          <= fi_valid_next;
      fi_columns        <= fi_columns_next;
      fi_parity         <= fi_parity_next;
      fi_rates          <= fi_rates_next;
      fi_bytes          <= fi_bytes_next;
      fi_count          <= fi_count_next;
    end
  end

  assign control_state = {drain_phase, drain_buffer, drain_gap, drain_last_row, size_multiplicand,
                          size_multiplier, fi_valid, fi_columns, fi_parity, fi_rates, fi_bytes,
                          fi_count};
  assign control_next  = {drain_phase_next, drain_buffer_next, drain_gap_next, drain_last_row_next,
                          size_multiplicand_next, size_multiplier_next, fi_valid_next,
                          fi_columns_next, fi_parity_next, fi_rates_next, fi_bytes_next,
                          fi_count_next};

  control_gate_needed : assert property (@(posedge clk) disable iff (!rst_n)
    (control_next != control_state) |-> control_enable);
  control_gate_used : assert property (@(posedge clk) disable iff (!rst_n)
    rst_n && control_enable |-> (control_next != control_state));

  // --------------------------------------------------------------------------
  // Drain datapath
  // --------------------------------------------------------------------------
  // Rows are read one byte per word access, which is far above the rate that
  // the outer code takes. Tokens for the two CRC bytes pass the same pipeline
  // so that every row's CRC is complete when its first CRC byte is queued.
  // The drain waits on the outer code for most of a group build, so the
  // address, the token stages and the queue each load on their own enable.
  token_kind_t  issue_kind;
  logic         token_valid_1;
  logic         token_valid_2;
  logic         token_valid_3;
  token_kind_t  token_kind_1;
  token_kind_t  token_kind_2;
  token_kind_t  token_kind_3;
  logic [2:0]   token_lane_1;
  logic [2:0]   token_lane_2;
  logic         token_high_1;
  logic         token_high_2;
  logic         token_last_1;
  logic         token_last_2;
  logic         token_last_3;
  logic [7:0]   token_byte_3;
  logic [63:0]  drain_read_word;
  logic [15:0]  row_crc;
  logic [7:0]   queue_byte;
  logic [8:0]   queue_entry [4];
  logic [1:0]   queue_head;
  logic [1:0]   queue_tail;
  logic [2:0]   queue_count;

  always_comb begin
    if (drain_column == frame_columns) begin
      issue_kind = TOKEN_CRC_HIGH;
    end else if (drain_column == frame_columns + 7'd1) begin
      issue_kind = TOKEN_CRC_LOW;
    end else begin
      issue_kind = TOKEN_DATA;
    end
  end

  assign drain_read_word = token_high_2 ? (drain_buffer ? store_dout[3] : store_dout[1])
                                        : (drain_buffer ? store_dout[2] : store_dout[0]);

  always_comb begin
    unique case (token_kind_3)
      TOKEN_CRC_HIGH: queue_byte = row_crc[15:8];
      TOKEN_CRC_LOW:  queue_byte = row_crc[7:0];
      default:        queue_byte = token_byte_3;
    endcase
  end

  // Read address and first token stage
  logic [7:0]   drain_row_next;
  logic [6:0]   drain_column_next;
  logic [11:0]  drain_word_next;
  token_kind_t  token_kind_1_next;
  logic [2:0]   token_lane_1_next;
  logic         token_high_1_next;
  logic         token_last_1_next;

  always_comb begin
    drain_row_next    = drain_row;
    drain_column_next = drain_column;
    drain_word_next   = drain_word;
    if (drain_start) begin
      drain_row_next    = '0;
      drain_column_next = '0;
      drain_word_next   = '0;
    end else if (drain_issue) begin
      if (drain_column == frame_columns + 7'd1) begin
        drain_column_next = '0;
        drain_row_next    = drain_row + 8'd1;
        drain_word_next   = {7'd0, 5'((drain_row + 8'd1) >> 3)};
      end else begin
        drain_column_next = drain_column + 7'd1;
        drain_word_next   = drain_word + COLUMN_WORDS;
      end
    end
  end

  assign token_kind_1_next = drain_issue ? issue_kind : token_kind_1;
  assign token_lane_1_next = drain_issue ? drain_row[2:0] : token_lane_1;
  assign token_high_1_next = drain_issue ? drain_word[11] : token_high_1;
  assign token_last_1_next = drain_issue ? drain_issue_last : token_last_1;

  logic        issue_clk;
  logic        issue_enable;
  logic [33:0] issue_state;
  logic [33:0] issue_next;

  assign issue_enable = drain_start | drain_issue | ~rst_n;

  clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue_enable),
    .test_enable (scan_en),
    .gclk        (issue_clk)
  );

  always_ff @(posedge issue_clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_row    <= '0;
      drain_column <= '0;
      drain_word   <= '0;
      token_kind_1 <= TOKEN_DATA;
      token_lane_1 <= '0;
      token_high_1 <= 1'b0;
      token_last_1 <= 1'b0;
    end else begin
      drain_row    <= drain_row_next;
      drain_column <= drain_column_next;
      drain_word   <= drain_word_next;
      token_kind_1 <= token_kind_1_next;
      token_lane_1 <= token_lane_1_next;
      token_high_1 <= token_high_1_next;
      token_last_1 <= token_last_1_next;
    end
  end

  // A start after reset loads the zeros that the address already holds, so
  // the drain leaving idle also counts as use.
  assign issue_state = {drain_row, drain_column, drain_word, token_kind_1, token_lane_1,
                        token_high_1, token_last_1};
  assign issue_next  = {drain_row_next, drain_column_next, drain_word_next, token_kind_1_next,
                        token_lane_1_next, token_high_1_next, token_last_1_next};

  issue_gate_needed : assert property (@(posedge clk) disable iff (!rst_n)
    (issue_next != issue_state) |-> issue_enable);
  issue_gate_used : assert property (@(posedge clk) disable iff (!rst_n)
    rst_n && issue_enable |-> (issue_next != issue_state
                      || (drain_phase == DRAIN_IDLE && drain_phase_next != DRAIN_IDLE)));

  // Later token stages and queue pointers
  logic         token_valid_1_next;
  logic         token_valid_2_next;
  logic         token_valid_3_next;
  token_kind_t  token_kind_2_next;
  token_kind_t  token_kind_3_next;
  logic [2:0]   token_lane_2_next;
  logic         token_high_2_next;
  logic         token_last_2_next;
  logic         token_last_3_next;
  logic [7:0]   token_byte_3_next;
  logic [2:0]   drain_pending_next;
  logic [1:0]   queue_head_next;
  logic [2:0]   queue_count_next;

  assign token_valid_1_next = drain_issue;
  assign token_valid_2_next = token_valid_1;
  assign token_valid_3_next = token_valid_2;
  assign token_kind_2_next  = token_valid_1 ? token_kind_1 : token_kind_2;
  assign token_lane_2_next  = token_valid_1 ? token_lane_1 : token_lane_2;
  assign token_high_2_next  = token_valid_1 ? token_high_1 : token_high_2;
  assign token_last_2_next  = token_valid_1 ? token_last_1 : token_last_2;
  assign token_kind_3_next  = token_valid_2 ? token_kind_2 : token_kind_3;
  assign token_last_3_next  = token_valid_2 ? token_last_2 : token_last_3;
  assign token_byte_3_next  = token_valid_2 ? drain_read_word[8*token_lane_2 +: 8] : token_byte_3;
  assign drain_pending_next = drain_pending + {2'd0, drain_issue} - {2'd0, drain_pop};
  assign queue_head_next    = drain_pop ? queue_head + 2'd1 : queue_head;
  assign queue_count_next   = queue_count + {2'd0, token_valid_3} - {2'd0, drain_pop};

  logic        token_clk;
  logic        token_enable;
  logic [28:0] token_state;
  logic [28:0] token_next;

  assign token_enable = drain_issue | token_valid_1 | token_valid_2 | token_valid_3 | drain_pop | ~rst_n;

  clock_gate u_token_gate (
    .clk         (clk),
    .enable      (token_enable),
    .test_enable (scan_en),
    .gclk        (token_clk)
  );

  always_ff @(posedge token_clk or negedge rst_n) begin
    if (!rst_n) begin
      token_valid_1 <= 1'b0;
      token_valid_2 <= 1'b0;
      token_valid_3 <= 1'b0;
      token_kind_2  <= TOKEN_DATA;
      token_kind_3  <= TOKEN_DATA;
      token_lane_2  <= '0;
      token_high_2  <= 1'b0;
      token_last_2  <= 1'b0;
      token_last_3  <= 1'b0;
      token_byte_3  <= '0;
      drain_pending <= '0;
      queue_head    <= '0;
      queue_count   <= '0;
    end else begin
      token_valid_1 <= token_valid_1_next;
      token_valid_2 <= token_valid_2_next;
      token_valid_3 <= token_valid_3_next;
      token_kind_2  <= token_kind_2_next;
      token_kind_3  <= token_kind_3_next;
      token_lane_2  <= token_lane_2_next;
      token_high_2  <= token_high_2_next;
      token_last_2  <= token_last_2_next;
      token_last_3  <= token_last_3_next;
      token_byte_3  <= token_byte_3_next;
      drain_pending <= drain_pending_next;
      queue_head    <= queue_head_next;
      queue_count   <= queue_count_next;
    end
  end

  assign token_state = {token_valid_1, token_valid_2, token_valid_3, token_kind_2, token_kind_3,
                        token_lane_2, token_high_2, token_last_2, token_last_3, token_byte_3,
                        drain_pending, queue_head, queue_count};
  assign token_next  = {token_valid_1_next, token_valid_2_next, token_valid_3_next,
                        token_kind_2_next, token_kind_3_next, token_lane_2_next,
                        token_high_2_next, token_last_2_next, token_last_3_next,
                        token_byte_3_next, drain_pending_next, queue_head_next,
                        queue_count_next};

  token_gate_needed : assert property (@(posedge clk) disable iff (!rst_n)
    (token_next != token_state) |-> token_enable);
  token_gate_used : assert property (@(posedge clk) disable iff (!rst_n)
    rst_n && token_enable |-> (token_next != token_state));

  // Queue entries and row CRC
  logic [8:0]   queue_entry_next [4];
  logic [1:0]   queue_tail_next;
  logic [15:0]  row_crc_next;

  always_comb begin
    for (int entry = 0; entry < 4; entry++) begin
      queue_entry_next[entry] = queue_entry[entry];
    end
    queue_tail_next = queue_tail;
    row_crc_next    = row_crc;
    if (token_valid_3) begin
      queue_entry_next[queue_tail] = {token_last_3, queue_byte};
      queue_tail_next              = queue_tail + 2'd1;
      unique case (token_kind_3)
        TOKEN_DATA:    row_crc_next = crc_step(row_crc, token_byte_3);
        TOKEN_CRC_LOW: row_crc_next = 16'hFFFF;
        default:       row_crc_next = row_crc;
      endcase
    end
  end

  logic        queue_clk;
  logic        queue_enable;
  logic [53:0] queue_state;
  logic [53:0] queue_next;

  assign queue_enable = token_valid_3 | ~rst_n;

  clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (queue_enable),
    .test_enable (scan_en),
    .gclk        (queue_clk)
  );

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < 4; entry++) begin
        queue_entry[entry] <= '0;
      end
      queue_tail <= '0;
      row_crc    <= 16'hFFFF;
    end else begin
      for (int entry = 0; entry < 4; entry++) begin
        queue_entry[entry] <= queue_entry_next[entry];
      end
      queue_tail <= queue_tail_next;
      row_crc    <= row_crc_next;
    end
  end

  assign queue_state = {queue_entry[0], queue_entry[1], queue_entry[2], queue_entry[3], queue_tail,
                        row_crc};
  assign queue_next  = {queue_entry_next[0], queue_entry_next[1], queue_entry_next[2],
                        queue_entry_next[3], queue_tail_next, row_crc_next};

  queue_gate_needed : assert property (@(posedge clk) disable iff (!rst_n)
    (queue_next != queue_state) |-> queue_enable);
  queue_gate_used : assert property (@(posedge clk) disable iff (!rst_n)
    rst_n && queue_enable |-> (queue_next != queue_state));

  assign drain_valid = queue_count != 3'd0;
  assign drain_data  = queue_entry[queue_head][7:0];
  assign drain_last  = queue_entry[queue_head][8];

  // --------------------------------------------------------------------------
  // Buffer state and counters
  // --------------------------------------------------------------------------
  buffer_state_t buffer_state_next   [2];
  logic [6:0]    buffer_columns_next [2];
  logic [1:0]    buffer_parity_next  [2];
  logic [1:0]    buffer_rates_next   [2];
  logic [7:0]    buffer_number_next  [2];

  always_comb begin
    for (int f = 0; f < 2; f++) begin
      buffer_state_next[f]   = buffer_state[f];
      buffer_columns_next[f] = buffer_columns[f];
      buffer_parity_next[f]  = buffer_parity[f];
      buffer_rates_next[f]   = buffer_rates[f];
      buffer_number_next[f]  = buffer_number[f];

      if (kind_byte && pusi && new_found && new_target == f[0]) begin
        buffer_columns_next[f] = packet_columns;
        buffer_parity_next[f]  = packet_parity;
        buffer_rates_next[f]   = packet_rates;
      end

      if (commit_new && new_buffer == f[0]) begin
        buffer_state_next[f] = BUFFER_FILL;
      end else if (commit_new && saved_open && saved_buffer == f[0]) begin
        buffer_state_next[f] = BUFFER_FREE;
      end else if (fill_lost && saved_buffer == f[0]) begin
        buffer_state_next[f] = BUFFER_FREE;
      end else if (frame_abort && base_buffer == f[0]) begin
        buffer_state_next[f] = BUFFER_FREE;
      end else if (commit_complete && fill_buffer == f[0]) begin
        buffer_state_next[f] = BUFFER_ENCODE;
      end else if (encode_finish && encode_buffer == f[0]) begin
        buffer_state_next[f]  = BUFFER_DRAIN;
        buffer_number_next[f] = frames_done;
      end else if (drain_finish && drain_buffer == f[0]) begin
        buffer_state_next[f] = BUFFER_FREE;
      end
    end
  end

  // Record clock
  logic        record_clk;
  logic        record_enable;
  logic [41:0] record_state;
  logic [41:0] record_next;

  assign record_enable = (kind_byte & pusi & new_found) | commit_new | fill_lost | frame_abort
                         | commit_complete | encode_finish | drain_finish | ~rst_n;

  clock_gate u_record_gate (
    .clk         (clk),
    .enable      (record_enable),
    .test_enable (scan_en),
    .gclk        (record_clk)
  );

  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int f = 0; f < 2; f++) begin
        buffer_state[f]   <= BUFFER_FREE;
        buffer_columns[f] <= 7'd1;
        buffer_parity[f]  <= '0;
        buffer_rates[f]   <= '0;
        buffer_number[f]  <= '0;
      end
    end else begin
      for (int f = 0; f < 2; f++) begin
        buffer_state[f]   <= buffer_state_next[f];
        buffer_columns[f] <= buffer_columns_next[f];
        buffer_parity[f]  <= buffer_parity_next[f];
        buffer_rates[f]   <= buffer_rates_next[f];
        buffer_number[f]  <= buffer_number_next[f];
      end
    end
  end

  // A PUSI packet may bring the settings that its buffer already holds, and
  // a restart in the filling buffer leaves its state, so the check also
  // accepts a new frame being announced or a packet closing.
  assign record_state = {buffer_state[0], buffer_columns[0], buffer_parity[0], buffer_rates[0],
                         buffer_number[0], buffer_state[1], buffer_columns[1], buffer_parity[1],
                         buffer_rates[1], buffer_number[1]};
  assign record_next  = {buffer_state_next[0], buffer_columns_next[0], buffer_parity_next[0],
                         buffer_rates_next[0], buffer_number_next[0], buffer_state_next[1],
                         buffer_columns_next[1], buffer_parity_next[1], buffer_rates_next[1],
                         buffer_number_next[1]};

  record_gate_needed : assert property (@(posedge clk) disable iff (!rst_n)
    (record_next != record_state) |-> record_enable);
  record_gate_used : assert property (@(posedge clk) disable iff (!rst_n)
    rst_n && record_enable |-> (record_next != record_state
                       || (packet_kind != PACKET_NEW && packet_kind_next == PACKET_NEW)
                       || (packet_open && !packet_open_next)));

  // Encoding time per buffer
  // The count only matters from the frame's last payload write up to the
  // end of its encoding, so it stops outside that span. It resets to its
  // saturated value, so that every load is a change.
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_count
    logic        count_clk;
    logic        count_enable;
    logic        count_load;
    logic        count_running;
    logic [15:0] count;
    logic [15:0] count_next;

    assign count_load    = fill_req_valid && fill_req_last && fill_req_buffer == 1'(buffer);
    assign count_running = buffer_state[buffer] == BUFFER_ENCODE
                           || (buffer_state[buffer] == BUFFER_FILL && fill_complete
                               && fill_buffer == 1'(buffer));

    always_comb begin
      count_next = count;
      if (count_load) begin
        count_next = '0;
      end else if (count_running && count != 16'hFFFF) begin
        count_next = count + 16'd1;
      end
    end

    assign count_enable = count_load || (count_running && count != 16'hFFFF) || !rst_n;

    clock_gate u_count_gate (
      .clk         (clk),
      .enable      (count_enable),
      .test_enable (scan_en),
      .gclk        (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= 16'hFFFF;
      end else begin
        count <= count_next;
      end
    end

    assign encode_count[buffer] = count;

    count_gate_needed : assert property (@(posedge clk) disable iff (!rst_n)
      (count_next != count) |-> count_enable);
    count_gate_used : assert property (@(posedge clk) disable iff (!rst_n)
      rst_n && count_enable |-> (count_next != count));
  end

  // The event pulses last one cycle, so they stay on the free-running clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_dropped <= 1'b0;
      ev_aborted <= 1'b0;
    end else begin
      ev_dropped <= commit_drop;
      ev_aborted <= (commit_new && saved_open) || fill_lost || frame_abort;
    end
  end

  always_comb begin
    for (int f = 0; f < 2; f++) begin
      buf_busy[f] = buffer_state[f] != BUFFER_FREE;
    end
  end

  // --------------------------------------------------------------------------
  // Frame store ports
  // --------------------------------------------------------------------------
  // Macro 2f+h holds words h*2048 to h*2048+2047 of buffer f. The fill, the
  // lanes and the drain never own one buffer at the same time, so the port
  // select needs no priority.
  logic [3:0]  store_men;
  logic [3:0]  store_wen;
  logic [3:0]  store_ren;
  logic [10:0] store_addr [4];
  logic [63:0] store_din  [4];
  logic [63:0] store_bm   [4];

  for (genvar macro = 0; macro < 4; macro++) begin : g_port
    localparam logic BUFFER = 1'(macro / 2);
    localparam logic HALF   = 1'(macro % 2);

    logic       fill_hit;
    logic       encode_hit;
    logic       drain_hit;
    logic [7:0] byte_mask;

    assign fill_hit   = fill_req_valid && fill_req_buffer == BUFFER && fill_req_word[11] == HALF;
    assign encode_hit = encode_active && encode_buffer == BUFFER && arbiter_valid[HALF];
    assign drain_hit  = drain_issue && drain_buffer == BUFFER && drain_word[11] == HALF;

    assign store_men[macro] = fill_hit | encode_hit | drain_hit;
    assign store_wen[macro] = fill_hit | (encode_hit & arbiter_write[HALF]);
    assign store_ren[macro] = drain_hit | (encode_hit & ~arbiter_write[HALF]);

    always_comb begin
      if (fill_hit) begin
        store_addr[macro] = fill_req_word[10:0];
        store_din[macro]  = {8{fill_req_byte}};
        byte_mask         = 8'd1 << fill_req_lane;
      end else if (encode_hit) begin
        store_addr[macro] = arbiter_word[HALF][10:0];
        store_din[macro]  = arbiter_data[HALF];
        byte_mask         = arbiter_mask[HALF];
      end else begin
        store_addr[macro] = drain_word[10:0];
        store_din[macro]  = arbiter_data[HALF];
        byte_mask         = arbiter_mask[HALF];
      end
      for (int lane = 0; lane < 8; lane++) begin
        store_bm[macro][8*lane +: 8] = {8{byte_mask[lane]}};
      end
    end

    // An enabled access must read or write, but never both. An access with
    // neither leaves the read register at its last word.
    store_access : assert property (@(posedge clk) disable iff (!rst_n)
      store_men[macro] |-> (store_wen[macro] != store_ren[macro]));
  end

  // --------------------------------------------------------------------------
  // Frame store macros
  // --------------------------------------------------------------------------
  sram_1p_2048x64 u_fs0 (
    .clk       (clk),
    .bist_en   (bist_en),
    .men       (store_men[0]),
    .wen       (store_wen[0]),
    .ren       (store_ren[0]),
    .addr      (store_addr[0]),
    .din       (store_din[0]),
    .bm        (store_bm[0]),
    .dout      (store_dout[0]),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   (bist_bm)
  );

  sram_1p_2048x64 u_fs1 (
    .clk       (clk),
    .bist_en   (bist_en),
    .men       (store_men[1]),
    .wen       (store_wen[1]),
    .ren       (store_ren[1]),
    .addr      (store_addr[1]),
    .din       (store_din[1]),
    .bm        (store_bm[1]),
    .dout      (store_dout[1]),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   (bist_bm)
  );

  sram_1p_2048x64 u_fs2 (
    .clk       (clk),
    .bist_en   (bist_en),
    .men       (store_men[2]),
    .wen       (store_wen[2]),
    .ren       (store_ren[2]),
    .addr      (store_addr[2]),
    .din       (store_din[2]),
    .bm        (store_bm[2]),
    .dout      (store_dout[2]),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   (bist_bm)
  );

  sram_1p_2048x64 u_fs3 (
    .clk       (clk),
    .bist_en   (bist_en),
    .men       (store_men[3]),
    .wen       (store_wen[3]),
    .ren       (store_ren[3]),
    .addr      (store_addr[3]),
    .din       (store_din[3]),
    .bm        (store_bm[3]),
    .dout      (store_dout[3]),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   (bist_bm)
  );

  assign bist_dout = {store_dout[3], store_dout[2], store_dout[1], store_dout[0]};

endmodule
