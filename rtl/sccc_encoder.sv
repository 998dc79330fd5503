// ============================================================================
// sccc_encoder.sv : outer code and symbol interleaver per group
// ============================================================================

module sccc_encoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        drain_ready,
  input  logic        drain_valid,
  input  logic [7:0]  drain_data,
  input  logic        drain_last,
  input  logic        fi_valid,
  input  logic [6:0]  fi_columns,
  input  logic [1:0]  fi_parity,
  input  logic [1:0]  fi_rates,
  input  logic [15:0] fi_bytes,
  input  logic [7:0]  fi_count,
  input  logic        out_ready,
  output logic        out_valid,
  output logic [7:0]  out_data,
  output logic        gp_valid,
  input  logic        gp_ack,
  output logic [7:0]  gp_index,
  output logic [7:0]  gp_count,
  output logic [7:0]  gp_frame_count,
  output logic [6:0]  gp_columns,
  output logic [1:0]  gp_parity,
  output logic [1:0]  gp_rates,
  input  logic        bist_en,
  input  logic        bist_a_men,
  input  logic        bist_a_wen,
  input  logic        bist_a_ren,
  input  logic [9:0]  bist_a_addr,
  input  logic [31:0] bist_a_din,
  input  logic [31:0] bist_a_bm,
  input  logic        bist_b_men,
  input  logic        bist_b_wen,
  input  logic        bist_b_ren,
  input  logic [9:0]  bist_b_addr,
  input  logic [31:0] bist_b_din,
  input  logic [31:0] bist_b_bm,
  output logic [31:0] bist_a_dout,
  output logic [31:0] bist_b_dout
);

  localparam logic [3:0]  LAST_BLOCK       = 4'd9;
  localparam logic [3:0]  FIRST_B_BLOCK    = 4'd5;
  localparam logic [12:0] LAST_SYMBOL      = 13'd8191;
  localparam logic [12:0] INTERLEAVE_STEP  = 13'd1237;
  localparam logic [12:0] INTERLEAVE_START = 13'd5;
  localparam logic [4:0]  QUEUE_SYMBOLS    = 5'd16;

  typedef enum logic [1:0] {
    WRITER_IDLE,
    WRITER_SIZE,
    WRITER_WAIT,
    WRITER_RUN
  } writer_phase_t;

  typedef enum logic [1:0] {
    READER_IDLE,
    READER_ANNOUNCE,
    READER_RUN
  } reader_phase_t;

  // Every gate below also opens while reset is asserted, so that the
  // registers behind it are cleared when reset is held from power-up
  // without an edge. The checks on the gated clocks therefore accept the
  // edge that releases reset, at which the gate is still open.

  // --------------------------------------------------------------------------
  // Frame record and writer sequence
  // --------------------------------------------------------------------------
  // A frame is taken once per rise of fi_valid, because the next frame's
  // record can follow the last drained byte of this one closely.
  logic          sequence_clk;
  writer_phase_t writer_phase;
  logic          frame_armed;
  logic [15:0]   frame_bytes;
  logic [6:0]    frame_columns;
  logic [1:0]    frame_parity;
  logic [1:0]    frame_rates;
  logic [7:0]    frame_count;
  logic [7:0]    group_total;
  logic [15:0]   size_sum;
  logic [15:0]   group_bytes;
  logic          frame_take;

  logic [1:0]  half_full;
  logic [7:0]  write_group;
  logic [3:0]  write_block;
  logic        write_half;
  logic [12:0] write_symbol;
  logic        symbol_valid;
  logic        block_end;
  logic        write_req_valid;
  logic        write_req_last;
  logic        write_req_half;
  logic [8:0]  write_req_word;
  logic [31:0] write_req_data;

  assign frame_take  = writer_phase == WRITER_IDLE && fi_valid && frame_armed;
  assign group_bytes = (frame_rates[0] ? 16'd2560 : 16'd5120) + (frame_rates[1] ? 16'd2560 : 16'd5120);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_armed <= 1'b0;
    end else if (!fi_valid) begin
      frame_armed <= 1'b1;
    end else if (frame_take) begin
      frame_armed <= 1'b0;
    end
  end

  writer_phase_t writer_phase_next;
  logic [15:0]   frame_bytes_next;
  logic [6:0]    frame_columns_next;
  logic [1:0]    frame_parity_next;
  logic [1:0]    frame_rates_next;
  logic [7:0]    frame_count_next;
  logic [7:0]    group_total_next;
  logic [15:0]   size_sum_next;
  logic [7:0]    write_group_next;
  logic [3:0]    write_block_next;
  logic          write_half_next;

  always_comb begin
    writer_phase_next  = writer_phase;
    frame_bytes_next   = frame_bytes;
    frame_columns_next = frame_columns;
    frame_parity_next  = frame_parity;
    frame_rates_next   = frame_rates;
    frame_count_next   = frame_count;
    group_total_next   = group_total;
    size_sum_next      = size_sum;
    write_group_next   = write_group;
    write_block_next   = write_block;
    write_half_next    = write_half;

    if (frame_take) begin
      frame_bytes_next   = fi_bytes;
      frame_columns_next = fi_columns;
      frame_parity_next  = fi_parity;
      frame_rates_next   = fi_rates;
      frame_count_next   = fi_count;
    end

    unique case (writer_phase)
      WRITER_IDLE: begin
        if (frame_take) begin
          writer_phase_next = WRITER_SIZE;
          group_total_next  = 8'd1;
          size_sum_next     = '0;
          write_group_next  = '0;
          write_block_next  = '0;
        end
      end
      WRITER_SIZE: begin
        // G = ceil(F / K) by repeated addition, six steps at most
        if (size_sum + group_bytes < frame_bytes) begin
          size_sum_next    = size_sum + group_bytes;
          group_total_next = group_total + 8'd1;
        end else begin
          writer_phase_next = WRITER_WAIT;
        end
      end
      WRITER_WAIT: begin
        if (!half_full[write_half]) begin
          writer_phase_next = WRITER_RUN;
        end
      end
      WRITER_RUN: begin
        if (block_end) begin
          write_half_next = ~write_half;
          if (write_block == LAST_BLOCK) begin
            write_block_next = '0;
            write_group_next = write_group + 8'd1;
            if (write_group + 8'd1 == group_total) begin
              writer_phase_next = WRITER_IDLE;
            end else begin
              writer_phase_next = WRITER_WAIT;
            end
          end else begin
            write_block_next  = write_block + 4'd1;
            writer_phase_next = WRITER_WAIT;
          end
        end
      end
    endcase
  end

  // Writer sequence terms of the sequence gate
  logic frame_enable;
  logic frame_change;

  assign frame_enable = frame_take | (writer_phase == WRITER_SIZE)
                      | (writer_phase == WRITER_WAIT && !half_full[write_half]) | block_end;

  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      writer_phase  <= WRITER_IDLE;
      frame_bytes   <= '0;
      frame_columns <= '0;
      frame_parity  <= '0;
      frame_rates   <= '0;
      frame_count   <= '0;
      group_total   <= '0;
      size_sum      <= '0;
      write_group   <= '0;
      write_block   <= '0;
      write_half    <= 1'b0;
    end else begin
      writer_phase  <= writer_phase_next;
      frame_bytes   <= frame_bytes_next;
      frame_columns <= frame_columns_next;
      frame_parity  <= frame_parity_next;
      frame_rates   <= frame_rates_next;
      frame_count   <= frame_count_next;
      group_total   <= group_total_next;
      size_sum      <= size_sum_next;
      write_group   <= write_group_next;
      write_block   <= write_block_next;
      write_half    <= write_half_next;
    end
  end

  assign frame_change = {writer_phase_next, frame_bytes_next, frame_columns_next, frame_parity_next,
                         frame_rates_next, frame_count_next, group_total_next, size_sum_next,
                         write_group_next, write_block_next, write_half_next}
                     != {writer_phase, frame_bytes, frame_columns, frame_parity,
                         frame_rates, frame_count, group_total, size_sum,
                         write_group, write_block, write_half};

  // --------------------------------------------------------------------------
  // Byte supply
  // --------------------------------------------------------------------------
  // One byte is fetched ahead. Past the frame's F bytes the block is padded
  // with zeros without a transfer.
  logic [7:0]  spare_byte;
  logic        spare_valid;
  logic [15:0] pulled;
  logic        frame_open;
  logic        need_byte;
  logic        take_spare;
  logic        take_pad;
  logic        take_drain;

  assign frame_open  = writer_phase == WRITER_WAIT || writer_phase == WRITER_RUN;
  assign take_spare  = need_byte && spare_valid;
  assign take_pad    = need_byte && !spare_valid && pulled == frame_bytes;
  assign drain_ready = frame_open && pulled != frame_bytes && (!spare_valid || take_spare);
  assign take_drain  = drain_ready && drain_valid;

  logic [7:0]  spare_byte_next;
  logic        spare_valid_next;
  logic [15:0] pulled_next;

  always_comb begin
    spare_byte_next  = spare_byte;
    spare_valid_next = spare_valid;
    pulled_next      = pulled;
    if (frame_take) begin
      pulled_next = '0;
    end else if (take_drain) begin
      pulled_next = pulled + 16'd1;
    end
    if (take_drain) begin
      spare_byte_next  = drain_data;
      spare_valid_next = 1'b1;
    end else if (take_spare) begin
      spare_valid_next = 1'b0;
    end
  end

  // Supply gate
  logic supply_clk;
  logic supply_enable;
  logic supply_change;

  assign supply_enable = frame_take | take_drain | take_spare;

  clock_gate u_supply_gate (
    .clk         (clk),
    .enable      (supply_enable | ~rst_n),
    .test_enable (scan_en),
    .gclk        (supply_clk)
  );

  always_ff @(posedge supply_clk or negedge rst_n) begin
    if (!rst_n) begin
      spare_byte  <= '0;
      spare_valid <= 1'b0;
      pulled      <= '0;
    end else begin
      spare_byte  <= spare_byte_next;
      spare_valid <= spare_valid_next;
      pulled      <= pulled_next;
    end
  end

  assign supply_change = {spare_byte_next, spare_valid_next, pulled_next} != {spare_byte, spare_valid, pulled};

  // The first frame after a reset clears a count that is already zero.
  supply_gate_necessary : assert property (@(posedge clk) disable iff (!rst_n)
    supply_change |-> supply_enable);
  supply_gate_sufficient : assert property (@(posedge supply_clk) disable iff (!rst_n)
    scan_en || !rst_n || supply_change || (writer_phase_next != writer_phase));

  // --------------------------------------------------------------------------
  // Outer code
  // --------------------------------------------------------------------------
  // Each block consumes whole bytes, so the bit register is empty at every
  // block end, and no byte of the next block is loaded with the last symbol.
  logic        writer_clk;
  logic [7:0]  bit_shift;
  logic [3:0]  bits_left;
  logic        state_a1;
  logic        state_a0;
  logic        second_symbol;
  logic        quarter_rate;
  logic        input_bit;
  logic        code_t;
  logic        bit_done;
  logic [1:0]  symbol;
  logic [29:0] pack;

  assign quarter_rate = (write_block >= FIRST_B_BLOCK) ? frame_rates[1] : frame_rates[0];
  assign input_bit    = bit_shift[7];
  assign code_t       = input_bit ^ state_a1;
  assign symbol       = (quarter_rate && second_symbol) ? {input_bit ^ state_a0, code_t}
                                                        : {input_bit, code_t ^ state_a0};
  assign symbol_valid = writer_phase == WRITER_RUN && bits_left != 4'd0;
  assign bit_done     = symbol_valid && (!quarter_rate || second_symbol);
  assign block_end    = symbol_valid && write_symbol == LAST_SYMBOL;
  assign need_byte    = writer_phase == WRITER_RUN && !block_end
                        && (bits_left == 4'd0 || (bits_left == 4'd1 && bit_done));

  logic [7:0]  bit_shift_next;
  logic [3:0]  bits_left_next;
  logic        state_a1_next;
  logic        state_a0_next;
  logic        second_symbol_next;
  logic [12:0] write_symbol_next;
  logic [29:0] pack_next;

  always_comb begin
    bit_shift_next     = bit_shift;
    bits_left_next     = bits_left;
    state_a1_next      = state_a1;
    state_a0_next      = state_a0;
    second_symbol_next = second_symbol;
    write_symbol_next  = write_symbol;
    pack_next          = pack;

    if (take_spare || take_pad) begin
      bit_shift_next = take_spare ? spare_byte : 8'h00;
      bits_left_next = 4'd8;
    end else if (bit_done) begin
      bit_shift_next = bit_shift << 1;
      bits_left_next = bits_left - 4'd1;
    end

    if (symbol_valid) begin
      pack_next         = {symbol, pack[29:2]};
      write_symbol_next = write_symbol + 13'd1;
      if (block_end) begin
        state_a1_next      = 1'b0;
        state_a0_next      = 1'b0;
        second_symbol_next = 1'b0;
      end else if (bit_done) begin
        state_a1_next      = state_a0;
        state_a0_next      = code_t;
        second_symbol_next = 1'b0;
      end else begin
        second_symbol_next = 1'b1;
      end
    end
  end

  // Writer gate
  logic writer_enable;
  logic writer_change;

  assign writer_enable = symbol_valid | take_spare | take_pad;

  clock_gate u_writer_gate (
    .clk         (clk),
    .enable      (writer_enable | ~rst_n),
    .test_enable (scan_en),
    .gclk        (writer_clk)
  );

  always_ff @(posedge writer_clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_shift     <= '0;
      bits_left     <= '0;
      state_a1      <= 1'b0;
      state_a0      <= 1'b0;
      second_symbol <= 1'b0;
      write_symbol  <= '0;
      pack          <= '0;
    end else begin
      bit_shift     <= bit_shift_next;
      bits_left     <= bits_left_next;
      state_a1      <= state_a1_next;
      state_a0      <= state_a0_next;
      second_symbol <= second_symbol_next;
      write_symbol  <= write_symbol_next;
      pack          <= pack_next;
    end
  end

  assign writer_change = {bit_shift_next, bits_left_next, state_a1_next, state_a0_next, second_symbol_next,
                          write_symbol_next, pack_next}
                      != {bit_shift, bits_left, state_a1, state_a0, second_symbol,
                          write_symbol, pack};

  writer_gate_necessary : assert property (@(posedge clk) disable iff (!rst_n)
    writer_change |-> writer_enable);
  writer_gate_sufficient : assert property (@(posedge writer_clk) disable iff (!rst_n)
    scan_en || !rst_n || writer_change);

  // --------------------------------------------------------------------------
  // Packed block writes, port A
  // --------------------------------------------------------------------------
  logic        pack_full;
  logic        write_req_valid_next;
  logic        write_req_last_next;
  logic        write_req_half_next;
  logic [8:0]  write_req_word_next;
  logic [31:0] write_req_data_next;

  assign pack_full = symbol_valid && write_symbol[3:0] == 4'hF;

  always_comb begin
    write_req_valid_next = pack_full;
    write_req_last_next  = write_req_last;
    write_req_half_next  = write_req_half;
    write_req_word_next  = write_req_word;
    write_req_data_next  = write_req_data;
    if (pack_full) begin
      write_req_last_next = block_end;
      write_req_half_next = write_half;
      write_req_word_next = write_symbol[12:4];
      write_req_data_next = {symbol, pack};
    end
  end

  // Block write gate
  logic block_clk;
  logic block_enable;
  logic block_change;

  assign block_enable = pack_full | write_req_valid;

  clock_gate u_block_gate (
    .clk         (clk),
    .enable      (block_enable | ~rst_n),
    .test_enable (scan_en),
    .gclk        (block_clk)
  );

  always_ff @(posedge block_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_req_valid <= 1'b0;
      write_req_last  <= 1'b0;
      write_req_half  <= 1'b0;
      write_req_word  <= '0;
      write_req_data  <= '0;
    end else begin
      write_req_valid <= write_req_valid_next;
      write_req_last  <= write_req_last_next;
      write_req_half  <= write_req_half_next;
      write_req_word  <= write_req_word_next;
      write_req_data  <= write_req_data_next;
    end
  end

  assign block_change = {write_req_valid_next, write_req_last_next, write_req_half_next, write_req_word_next,
                         write_req_data_next}
                     != {write_req_valid, write_req_last, write_req_half, write_req_word,
                         write_req_data};

  block_gate_necessary : assert property (@(posedge clk) disable iff (!rst_n)
    block_change |-> block_enable);
  block_gate_sufficient : assert property (@(posedge block_clk) disable iff (!rst_n)
    scan_en || !rst_n || block_change);

  // --------------------------------------------------------------------------
  // Reader sequence
  // --------------------------------------------------------------------------
  reader_phase_t reader_phase;
  logic          read_half;
  logic [3:0]    read_block;
  logic [12:0]   read_index;
  logic [12:0]   read_position;
  logic          read_issue;
  logic          read_last;
  logic [4:0]    symbols_pending;
  logic          out_pop;
  logic          group_start;

  assign read_issue  = reader_phase == READER_RUN && symbols_pending != QUEUE_SYMBOLS;
  assign read_last   = read_index == LAST_SYMBOL;
  assign out_pop     = out_valid && out_ready;
  assign group_start = reader_phase == READER_IDLE && half_full[read_half]
                       && (read_block != 4'd0 || symbols_pending == 5'd0);

  reader_phase_t reader_phase_next;
  logic          read_half_next;
  logic [3:0]    read_block_next;
  logic [1:0]    half_full_next;
  logic          gp_valid_next;
  logic [7:0]    gp_index_next;
  logic [7:0]    gp_count_next;
  logic [7:0]    gp_frame_count_next;
  logic [6:0]    gp_columns_next;
  logic [1:0]    gp_parity_next;
  logic [1:0]    gp_rates_next;

  always_comb begin
    reader_phase_next   = reader_phase;
    read_half_next      = read_half;
    read_block_next     = read_block;
    half_full_next      = half_full;
    gp_valid_next       = gp_valid;
    gp_index_next       = gp_index;
    gp_count_next       = gp_count;
    gp_frame_count_next = gp_frame_count;
    gp_columns_next     = gp_columns;
    gp_parity_next      = gp_parity;
    gp_rates_next       = gp_rates;

    if (write_req_valid && write_req_last) begin
      half_full_next[write_req_half] = 1'b1;
    end

    unique case (reader_phase)
      READER_IDLE: begin
        if (half_full[read_half]) begin
          if (read_block != 4'd0) begin
            reader_phase_next = READER_RUN;
          end else if (symbols_pending == 5'd0) begin
            // Group start: the previous group's bytes are all taken.
            reader_phase_next   = READER_ANNOUNCE;
            gp_valid_next       = 1'b1;
            gp_index_next       = write_group;
            gp_count_next       = group_total;
            gp_frame_count_next = frame_count;
            gp_columns_next     = frame_columns;
            gp_parity_next      = frame_parity;
            gp_rates_next       = frame_rates;
          end
        end
      end
      READER_ANNOUNCE: begin
        if (gp_ack) begin
          gp_valid_next     = 1'b0;
          reader_phase_next = READER_RUN;
        end
      end
      READER_RUN: begin
        if (read_issue && read_last) begin
          half_full_next[read_half] = 1'b0;
          read_half_next            = ~read_half;
          read_block_next           = (read_block == LAST_BLOCK) ? 4'd0 : read_block + 4'd1;
          reader_phase_next         = READER_IDLE;
        end
      end
      default: begin
        reader_phase_next = READER_IDLE;
      end
    endcase
  end

  // Sequence gate
  // The writer and reader sequences change only at frame, block and group
  // events, so they share one gate.
  logic control_enable;
  logic control_change;
  logic sequence_enable;

  assign control_enable  = (write_req_valid && write_req_last) || group_start
                           || (reader_phase == READER_ANNOUNCE && gp_ack) || (read_issue && read_last);
  assign sequence_enable = frame_enable | control_enable;

  clock_gate u_sequence_gate (
    .clk         (clk),
    .enable      (sequence_enable | ~rst_n),
    .test_enable (scan_en),
    .gclk        (sequence_clk)
  );

  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      reader_phase   <= READER_IDLE;
      read_half      <= 1'b0;
      read_block     <= '0;
      half_full      <= '0;
      gp_valid       <= 1'b0;
      gp_index       <= '0;
      gp_count       <= '0;
      gp_frame_count <= '0;
      gp_columns     <= '0;
      gp_parity      <= '0;
      gp_rates       <= '0;
    end else begin
      reader_phase   <= reader_phase_next;
      read_half      <= read_half_next;
      read_block     <= read_block_next;
      half_full      <= half_full_next;
      gp_valid       <= gp_valid_next;
      gp_index       <= gp_index_next;
      gp_count       <= gp_count_next;
      gp_frame_count <= gp_frame_count_next;
      gp_columns     <= gp_columns_next;
      gp_parity      <= gp_parity_next;
      gp_rates       <= gp_rates_next;
    end
  end

  assign control_change = {reader_phase_next, read_half_next, read_block_next, half_full_next, gp_valid_next,
                           gp_index_next, gp_count_next, gp_frame_count_next, gp_columns_next,
                           gp_parity_next, gp_rates_next}
                       != {reader_phase, read_half, read_block, half_full, gp_valid,
                           gp_index, gp_count, gp_frame_count, gp_columns,
                           gp_parity, gp_rates};

  sequence_gate_necessary : assert property (@(posedge clk) disable iff (!rst_n)
    (frame_change || control_change) |-> sequence_enable);
  sequence_gate_sufficient : assert property (@(posedge sequence_clk) disable iff (!rst_n)
    scan_en || !rst_n || frame_change || control_change);

  // The reader leaves idle only for a filled half and keeps its flag set
  // until the last read of the block.
  reader_on_full_half : assert property (@(posedge clk) disable iff (!rst_n)
    (reader_phase != READER_IDLE) |-> half_full[read_half]);

  // --------------------------------------------------------------------------
  // Block memory
  // --------------------------------------------------------------------------
  // The writer fills a half only while its flag is clear and the reader
  // reads a half only while it is set, so the ports never meet on a word.
  logic [31:0] read_word;

  sram_2p_1024x32 u_sb (
    .clk         (clk),
    .bist_en     (bist_en),
    .a_men       (write_req_valid),
    .a_wen       (write_req_valid),
    .a_ren       (1'b0),
    .a_addr      ({write_req_half, write_req_word}),
    .a_din       (write_req_data),
    .a_bm        ({32{1'b1}}),
    .a_dout      (bist_a_dout),
    .b_men       (read_issue),
    .b_wen       (1'b0),
    .b_ren       (read_issue),
    .b_addr      ({read_half, read_position[12:4]}),
    .b_din       ('0),
    .b_bm        ('0),
    .b_dout      (read_word),
    .bist_a_men  (bist_a_men),
    .bist_a_wen  (bist_a_wen),
    .bist_a_ren  (bist_a_ren),
    .bist_a_addr (bist_a_addr),
    .bist_a_din  (bist_a_din),
    .bist_a_bm   (bist_a_bm),
    .bist_b_men  (bist_b_men),
    .bist_b_wen  (bist_b_wen),
    .bist_b_ren  (bist_b_ren),
    .bist_b_addr (bist_b_addr),
    .bist_b_din  (bist_b_din),
    .bist_b_bm   (bist_b_bm)
  );

  assign bist_b_dout = read_word;

  // --------------------------------------------------------------------------
  // Reads, symbol pick and byte assembly
  // --------------------------------------------------------------------------
  logic        pick_valid_1;
  logic        pick_valid_2;
  logic [3:0]  pick_slot_1;
  logic [3:0]  pick_slot_2;
  logic [1:0]  picked;
  logic [5:0]  assembly;
  logic [1:0]  assembly_count;
  logic [7:0]  queue [4];
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_count;
  logic        queue_push;

  assign picked     = read_word[2*pick_slot_2 +: 2];
  assign queue_push = pick_valid_2 && assembly_count == 2'd3;

  logic [12:0] read_index_next;
  logic [12:0] read_position_next;
  logic        pick_valid_1_next;
  logic        pick_valid_2_next;
  logic [3:0]  pick_slot_1_next;
  logic [3:0]  pick_slot_2_next;
  logic [5:0]  assembly_next;
  logic [1:0]  assembly_count_next;
  logic [1:0]  queue_head_next;
  logic [1:0]  queue_tail_next;
  logic [2:0]  queue_count_next;
  logic [4:0]  symbols_pending_next;

  always_comb begin
    read_index_next     = read_index;
    read_position_next  = read_position;
    pick_slot_1_next    = pick_slot_1;
    pick_slot_2_next    = pick_slot_2;
    assembly_next       = assembly;
    assembly_count_next = assembly_count;
    queue_head_next     = queue_head;
    queue_tail_next     = queue_tail;

    if (read_issue) begin
      read_index_next    = read_last ? 13'd0 : read_index + 13'd1;
      read_position_next = read_last ? INTERLEAVE_START : read_position + INTERLEAVE_STEP;
      pick_slot_1_next   = read_position[3:0];
    end
    pick_valid_1_next = read_issue;
    pick_valid_2_next = pick_valid_1;
    if (pick_valid_1) begin
      pick_slot_2_next = pick_slot_1;
    end

    if (pick_valid_2) begin
      assembly_next       = {assembly[3:0], picked};
      assembly_count_next = assembly_count + 2'd1;
    end
    if (queue_push) begin
      queue_tail_next = queue_tail + 2'd1;
    end
    if (out_pop) begin
      queue_head_next = queue_head + 2'd1;
    end
    queue_count_next     = queue_count + {2'd0, queue_push} - {2'd0, out_pop};
    symbols_pending_next = symbols_pending + {4'd0, read_issue} - (out_pop ? 5'd4 : 5'd0);
  end

  // Reader gate
  // The position resets to a nonzero value, so the gate's opening during
  // reset matters for it in particular.
  logic reader_clk;
  logic reader_enable;
  logic reader_change;

  assign reader_enable = read_issue | pick_valid_1 | pick_valid_2 | out_pop;

  clock_gate u_reader_gate (
    .clk         (clk),
    .enable      (reader_enable | ~rst_n),
    .test_enable (scan_en),
    .gclk        (reader_clk)
  );

  always_ff @(posedge reader_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_index      <= '0;
      read_position   <= INTERLEAVE_START;
      pick_valid_1    <= 1'b0;
      pick_valid_2    <= 1'b0;
      pick_slot_1     <= '0;
      pick_slot_2     <= '0;
      assembly        <= '0;
      assembly_count  <= '0;
      queue_head      <= '0;
      queue_tail      <= '0;
      queue_count     <= '0;
      symbols_pending <= '0;
    end else begin
      read_index      <= read_index_next;
      read_position   <= read_position_next;
      pick_valid_1    <= pick_valid_1_next;
      pick_valid_2    <= pick_valid_2_next;
      pick_slot_1     <= pick_slot_1_next;
      pick_slot_2     <= pick_slot_2_next;
      assembly        <= assembly_next;
      assembly_count  <= assembly_count_next;
      queue_head      <= queue_head_next;
      queue_tail      <= queue_tail_next;
      queue_count     <= queue_count_next;
      symbols_pending <= symbols_pending_next;
    end
  end

  assign reader_change = {read_index_next, read_position_next, pick_valid_1_next, pick_valid_2_next,
                          pick_slot_1_next, pick_slot_2_next, assembly_next, assembly_count_next,
                          queue_head_next, queue_tail_next, queue_count_next, symbols_pending_next}
                      != {read_index, read_position, pick_valid_1, pick_valid_2,
                          pick_slot_1, pick_slot_2, assembly, assembly_count,
                          queue_head, queue_tail, queue_count, symbols_pending};

  reader_gate_necessary : assert property (@(posedge clk) disable iff (!rst_n)
    reader_change |-> reader_enable);
  reader_gate_sufficient : assert property (@(posedge reader_clk) disable iff (!rst_n)
    scan_en || !rst_n || reader_change);

  // Byte queue
  logic [7:0] queue_next [4];
  logic       queue_clk;
  logic       queue_enable;
  logic       queue_change;

  assign queue_enable = queue_push;

  always_comb begin
    queue_next = queue;
    if (queue_push) begin
      queue_next[queue_tail] = {assembly, picked};
    end
  end

  clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (queue_enable | ~rst_n),
    .test_enable (scan_en),
    .gclk        (queue_clk)
  );

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        queue[i] <= '0;
      end
    end else begin
      queue <= queue_next;
    end
  end

  assign queue_change = {queue_next[0], queue_next[1], queue_next[2], queue_next[3]}
                     != {queue[0], queue[1], queue[2], queue[3]};

  // A byte equal to the entry's old one leaves it as it is, but the tail
  // always moves on.
  queue_gate_necessary : assert property (@(posedge clk) disable iff (!rst_n)
    queue_change |-> queue_enable);
  queue_gate_sufficient : assert property (@(posedge queue_clk) disable iff (!rst_n)
    scan_en || !rst_n || queue_change || (queue_tail_next != queue_tail));

  assign out_valid = queue_count != 3'd0;
  assign out_data  = queue[queue_head];

endmodule
