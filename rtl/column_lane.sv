// ============================================================================
// column_lane.sv : RS column encoder lane, one byte per cycle
// ============================================================================

module column_lane #(
  parameter int LANES = 2,
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [6:0]  columns,
  input  logic [1:0]  parity,
  output logic        req_valid,
  output logic        req_write,
  output logic [11:0] req_word,
  output logic [63:0] req_data,
  output logic [7:0]  req_mask,
  input  logic        req_grant,
  input  logic [63:0] read_low,
  input  logic [63:0] read_high,
  output logic        finished
);

  `include "rs_column_constants.svh"

  localparam int          COLUMN_WORDS = 30;
  localparam logic [4:0]  LAST_MESSAGE_WORD = 5'd23;
  localparam logic [11:0] FIRST_WORD = 12'(COLUMN_WORDS * INDEX);
  localparam logic [11:0] COLUMN_STEP = 12'(COLUMN_WORDS * LANES);
  localparam logic [11:0] READ_WRAP_STEP = 12'(COLUMN_WORDS * LANES - 23);

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_FEED,
    PHASE_PARITY,
    PHASE_DONE
  } phase_t;

  // Bit k of the result tells whether feedback bit k reaches product bit
  // bit_index when the feedback byte is multiplied by coefficient.
  function automatic logic [7:0] product_mask(input logic [7:0] coefficient, input int bit_index);
    logic [7:0] basis;
    logic [7:0] mask;
    basis = coefficient;
    for (int k = 0; k < 8; k++) begin
      mask[k] = basis[bit_index];
      basis   = {basis[6:0], 1'b0} ^ (basis[7] ? 8'h1D : 8'h00);
    end
    return mask;
  endfunction

  // --------------------------------------------------------------------------
  // Frame settings
  // --------------------------------------------------------------------------
  logic [6:0] frame_columns;
  logic       parity_36;
  logic       parity_48;
  logic [2:0] last_parity_word;
  logic [6:0] frame_columns_next;
  logic       parity_36_next;
  logic       parity_48_next;

  assign frame_columns_next = start ? columns : frame_columns;
  assign parity_36_next     = start ? (parity == 2'd1) : parity_36;
  assign parity_48_next     = start ? parity[1] : parity_48;

  assign last_parity_word = parity_48 ? 3'd6 : (parity_36 ? 3'd4 : 3'd3);

  // --------------------------------------------------------------------------
  // Word buffer
  // --------------------------------------------------------------------------
  logic [63:0] word_slot [2];
  logic        slot_write;
  logic        slot_read;
  logic [1:0]  word_count;
  logic [1:0]  reads_pending;
  logic        tag_valid_1;
  logic        tag_valid_2;
  logic        tag_high_1;
  logic        tag_high_2;
  logic        push;
  logic        pop;
  logic [63:0] head_word;
  logic        read_credit;
  logic [63:0] return_word;

  assign push        = tag_valid_2;
  assign head_word   = word_slot[slot_read];
  assign read_credit = ({1'b0, word_count} + {1'b0, reads_pending}) < 3'd2;

  assign return_word = tag_high_2 ? read_high : read_low;

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic        slot_clk;
    logic [63:0] stored;

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (push && slot_write == slot),
      .test_enable (scan_en),
      .gclk        (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored <= return_word;
    end

    assign word_slot[slot] = stored;
  end

  // --------------------------------------------------------------------------
  // Reads
  // --------------------------------------------------------------------------
  logic [6:0]  read_column;
  logic [11:0] read_word;
  logic [4:0]  read_offset;
  logic        read_more;
  logic        load_read;
  logic        load_write;
  logic        request_free;
  logic [6:0]  read_column_next;
  logic [11:0] read_word_next;
  logic [4:0]  read_offset_next;
  logic        read_more_next;

  assign request_free = ~req_valid | req_grant;

  always_comb begin
    read_column_next = read_column;
    read_word_next   = read_word;
    read_offset_next = read_offset;
    read_more_next   = read_more;
    if (start) begin
      read_column_next = 7'(INDEX);
      read_word_next   = FIRST_WORD;
      read_offset_next = '0;
      read_more_next   = (INDEX < columns);
    end else if (load_read) begin
      if (read_offset == LAST_MESSAGE_WORD) begin
        read_column_next = read_column + 7'(LANES);
        read_word_next   = read_word + READ_WRAP_STEP;
        read_offset_next = '0;
        read_more_next   = ({1'b0, read_column} + 8'(LANES)) < {1'b0, frame_columns};
      end else begin
        read_word_next   = read_word + 12'd1;
        read_offset_next = read_offset + 5'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read returns
  // --------------------------------------------------------------------------
  // Data reach the lane two cycles after the grant, one cycle after the
  // register at the macro pins.
  logic        read_grant;
  logic        tag_valid_1_next;
  logic        tag_valid_2_next;
  logic        tag_high_1_next;
  logic        tag_high_2_next;
  logic        slot_write_next;
  logic        slot_read_next;
  logic [1:0]  word_count_next;
  logic [1:0]  reads_pending_next;

  assign read_grant = req_valid & req_grant & ~req_write;

  always_comb begin
    tag_valid_1_next   = tag_valid_1;
    tag_valid_2_next   = tag_valid_2;
    tag_high_1_next    = tag_high_1;
    tag_high_2_next    = tag_high_2;
    slot_write_next    = slot_write;
    slot_read_next     = slot_read;
    word_count_next    = word_count;
    reads_pending_next = reads_pending;
    if (start) begin
      tag_valid_1_next   = 1'b0;
      tag_valid_2_next   = 1'b0;
      slot_write_next    = 1'b0;
      slot_read_next     = 1'b0;
      word_count_next    = '0;
      reads_pending_next = '0;
    end else begin
      tag_valid_1_next   = read_grant;
      tag_valid_2_next   = tag_valid_1;
      reads_pending_next = reads_pending + {1'b0, load_read} - {1'b0, push};
      word_count_next    = word_count + {1'b0, push} - {1'b0, pop};
      if (read_grant) begin
        tag_high_1_next = req_word[11];
      end
      if (tag_valid_1) begin
        tag_high_2_next = tag_high_1;
      end
      if (push) begin
        slot_write_next = ~slot_write;
      end
      if (pop) begin
        slot_read_next = ~slot_read;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Feed and parity control
  // --------------------------------------------------------------------------
  phase_t      phase;
  logic [2:0]  feed_byte;
  logic [4:0]  feed_offset;
  logic [6:0]  feed_column;
  logic [11:0] feed_base;
  logic [2:0]  parity_word;
  logic        feed_now;
  logic        feed_last;
  logic        last_column;
  logic [7:0]  in_byte;
  logic        in_valid;
  logic [4:0]  stagger;

  assign feed_now    = (phase == PHASE_FEED) && word_count != 2'd0;
  assign feed_last   = (feed_offset == LAST_MESSAGE_WORD) && feed_byte == 3'd2;
  assign pop         = feed_now && (feed_last || feed_byte == 3'd7);
  assign last_column = ({1'b0, feed_column} + 8'(LANES)) >= {1'b0, frame_columns};
  assign load_write  = (phase == PHASE_PARITY) && !in_valid && request_free;
  assign load_read   = !load_write && read_more && read_credit && request_free;

  phase_t      phase_next;
  logic [2:0]  feed_byte_next;
  logic [4:0]  feed_offset_next;
  logic [6:0]  feed_column_next;
  logic [11:0] feed_base_next;
  logic [2:0]  parity_word_next;
  logic [7:0]  in_byte_next;
  logic        in_valid_next;
  logic [4:0]  stagger_next;

  always_comb begin
    phase_next       = phase;
    feed_byte_next   = feed_byte;
    feed_offset_next = feed_offset;
    feed_column_next = feed_column;
    feed_base_next   = feed_base;
    parity_word_next = parity_word;
    in_byte_next     = in_byte;
    in_valid_next    = in_valid;
    stagger_next     = stagger;
    if (start) begin
      // Lanes start eight cycles apart so that their parity writes seldom
      // meet on one macro.
      if (INDEX >= columns) begin
        phase_next = PHASE_DONE;
      end else if (INDEX == 0) begin
        phase_next = PHASE_FEED;
      end else begin
        phase_next = PHASE_IDLE;
      end
      stagger_next     = 5'(8 * INDEX);
      feed_byte_next   = '0;
      feed_offset_next = '0;
      feed_column_next = 7'(INDEX);
      feed_base_next   = FIRST_WORD;
      parity_word_next = '0;
      in_valid_next    = 1'b0;
    end else begin
      in_valid_next = feed_now;
      if (phase == PHASE_IDLE && stagger != 5'd0) begin
        stagger_next = stagger - 5'd1;
        if (stagger == 5'd1) begin
          phase_next = PHASE_FEED;
        end
      end
      if (feed_now) begin
        in_byte_next = head_word[8*feed_byte +: 8];
        if (feed_last) begin
          feed_byte_next   = '0;
          feed_offset_next = '0;
          parity_word_next = '0;
          phase_next       = PHASE_PARITY;
        end else begin
          feed_byte_next = feed_byte + 3'd1;
          if (feed_byte == 3'd7) begin
            feed_offset_next = feed_offset + 5'd1;
          end
        end
      end
      if (load_write) begin
        parity_word_next = parity_word + 3'd1;
        if (parity_word == last_parity_word) begin
          feed_column_next = feed_column + 7'(LANES);
          feed_base_next   = feed_base + COLUMN_STEP;
          phase_next       = last_column ? PHASE_DONE : PHASE_FEED;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Lane clock
  // --------------------------------------------------------------------------
  // The lane works only between its start and its last parity write, apart
  // from the grant of that write, which the request register takes.
  logic        lane_clk;
  logic        lane_enable;
  logic [89:0] lane_state;
  logic [89:0] lane_next;

  assign lane_enable = start | phase == PHASE_FEED | phase == PHASE_PARITY
                       | (phase == PHASE_IDLE & stagger != 5'd0) | ~rst_n;

  clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gclk        (lane_clk)
  );

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_columns <= 7'd1;
      parity_36     <= 1'b0;
      parity_48     <= 1'b0;
      read_column   <= '0;
      read_word     <= '0;
      read_offset   <= '0;
      read_more     <= 1'b0;
      tag_valid_1   <= 1'b0;
      tag_valid_2   <= 1'b0;
      tag_high_1    <= 1'b0;
      tag_high_2    <= 1'b0;
      slot_write    <= 1'b0;
      slot_read     <= 1'b0;
      word_count    <= '0;
      reads_pending <= '0;
      phase         <= PHASE_IDLE;
      feed_byte     <= '0;
      feed_offset   <= '0;
      feed_column   <= '0;
      feed_base     <= '0;
      parity_word   <= '0;
      in_byte       <= '0;
      in_valid      <= 1'b0;
      stagger       <= '0;
    end else begin
      frame_columns <= frame_columns_next;
      parity_36     <= parity_36_next;
      parity_48     <= parity_48_next;
      read_column   <= read_column_next;
      read_word     <= read_word_next;
      read_offset   <= read_offset_next;
      read_more     <= read_more_next;
      tag_valid_1   <= tag_valid_1_next;
      tag_valid_2   <= tag_valid_2_next;
      tag_high_1    <= tag_high_1_next;
      tag_high_2    <= tag_high_2_next;
      slot_write    <= slot_write_next;
      slot_read     <= slot_read_next;
      word_count    <= word_count_next;
      reads_pending <= reads_pending_next;
      phase         <= phase_next;
      feed_byte     <= feed_byte_next;
      feed_offset   <= feed_offset_next;
      feed_column   <= feed_column_next;
      feed_base     <= feed_base_next;
      parity_word   <= parity_word_next;
      in_byte       <= in_byte_next;
      in_valid      <= in_valid_next;
      stagger       <= stagger_next;
    end
  end

  // A lane may wait a cycle for a word or a grant while it feeds or writes
  // parity, and a start may reload the values that a lane without columns
  // already holds.
  assign lane_state = {frame_columns, parity_36, parity_48, read_column, read_word, read_offset,
                       read_more, tag_valid_1, tag_valid_2, tag_high_1, tag_high_2, slot_write,
                       slot_read, word_count, reads_pending, phase, feed_byte, feed_offset,
                       feed_column, feed_base, parity_word, in_byte, in_valid, stagger};
  assign lane_next  = {frame_columns_next, parity_36_next, parity_48_next, read_column_next,
                       read_word_next, read_offset_next, read_more_next, tag_valid_1_next,
                       tag_valid_2_next, tag_high_1_next, tag_high_2_next, slot_write_next,
                       slot_read_next, word_count_next, reads_pending_next, phase_next,
                       feed_byte_next, feed_offset_next, feed_column_next, feed_base_next,
                       parity_word_next, in_byte_next, in_valid_next, stagger_next};

  // The edge that releases the reset still sees the reset term of the
  // enable, so the check of use also asks for rst_n.
  lane_gate_needed : assert property (@(posedge clk) disable iff (!rst_n)
    (lane_next != lane_state) |-> lane_enable);
  lane_gate_used : assert property (@(posedge clk) disable iff (!rst_n)
    rst_n && lane_enable |-> (lane_next != lane_state || phase == PHASE_FEED || phase == PHASE_PARITY || start));

  // --------------------------------------------------------------------------
  // Parity chain
  // --------------------------------------------------------------------------
  // Registers 48-P to 47 hold the remainder, coefficient x^(P-1) in 47.
  // Bytes 48 to 50 only catch the words shifted out by the parity writes.
  // Each write takes bytes 50 down to 43 and then shifts the chain by eight,
  // which also leaves it clear for the next column.
  logic [7:0]  chain [51];
  logic [7:0]  feedback;
  logic [15:0] form_low;
  logic [15:0] form_high;
  logic [7:0]  tap [48];
  logic        chain_clk;

  assign feedback = in_byte ^ chain[47];

  always_comb begin
    for (int n = 0; n < 16; n++) begin
      form_low[n]  = ^(feedback[3:0] & 4'(n));
      form_high[n] = ^(feedback[7:4] & 4'(n));
    end
  end

  for (genvar position = 0; position < 48; position++) begin : g_tap
    logic [7:0] product_24;
    logic [7:0] product_36;
    logic [7:0] product_48;

    for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
      localparam logic [7:0] MASK_24 = product_mask(RS_TAPS_P24[position], bit_index);
      localparam logic [7:0] MASK_36 = product_mask(RS_TAPS_P36[position], bit_index);
      localparam logic [7:0] MASK_48 = product_mask(RS_TAPS_P48[position], bit_index);

      assign product_24[bit_index] = form_low[MASK_24[3:0]] ^ form_high[MASK_24[7:4]];
      assign product_36[bit_index] = form_low[MASK_36[3:0]] ^ form_high[MASK_36[7:4]];
      assign product_48[bit_index] = form_low[MASK_48[3:0]] ^ form_high[MASK_48[7:4]];
    end

    assign tap[position] = parity_48 ? product_48 : (parity_36 ? product_36 : product_24);
  end

  // Gated clocks also run while reset is asserted, so registers behind them
  // are cleared even when reset is held from power-up without an edge.
  clock_gate u_chain_gate (
    .clk         (clk),
    .enable      (in_valid | load_write | ~rst_n),
    .test_enable (scan_en),
    .gclk        (chain_clk)
  );

  always_ff @(posedge chain_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 51; i++) begin
        chain[i] <= '0;
      end
    end else if (in_valid) begin
      chain[0] <= tap[0];
      for (int i = 1; i < 48; i++) begin
        chain[i] <= chain[i-1] ^ tap[i];
      end
    end else begin
      for (int i = 0; i < 8; i++) begin
        chain[i] <= '0;
      end
      for (int i = 8; i < 51; i++) begin
        chain[i] <= chain[i-8];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Request register
  // --------------------------------------------------------------------------
  logic [7:0]  write_mask;
  logic [63:0] write_data;

  always_comb begin
    write_mask = 8'hFF;
    if (parity_word == 3'd0) begin
      write_mask = 8'hF8;
    end else if (parity_word == last_parity_word) begin
      write_mask = parity_36 ? 8'h7F : 8'h07;
    end
    for (int lane = 0; lane < 8; lane++) begin
      write_data[8*lane +: 8] = chain[50 - lane];
    end
  end

  // Request valid, kind and word
  logic        request_clk;
  logic        request_enable;
  logic        req_valid_next;
  logic        req_write_next;
  logic [11:0] req_word_next;

  always_comb begin
    req_valid_next = req_valid;
    req_write_next = req_write;
    req_word_next  = req_word;
    if (start) begin
      req_valid_next = 1'b0;
    end else if (load_write || load_read) begin
      req_valid_next = 1'b1;
    end else if (req_grant) begin
      req_valid_next = 1'b0;
    end
    if (load_write || load_read) begin
      req_write_next = load_write;
      req_word_next  = load_write ? feed_base + 12'(LAST_MESSAGE_WORD) + 12'(parity_word) : read_word;
    end
  end

  assign request_enable = load_write | load_read | (req_valid & (req_grant | start)) | ~rst_n;

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_enable),
    .test_enable (scan_en),
    .gclk        (request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      req_write <= 1'b0;
      req_word  <= '0;
    end else begin
      req_valid <= req_valid_next;
      req_write <= req_write_next;
      req_word  <= req_word_next;
    end
  end

  request_gate_needed : assert property (@(posedge clk) disable iff (!rst_n)
    ({req_valid_next, req_write_next, req_word_next} != {req_valid, req_write, req_word})
    |-> request_enable);
  request_gate_used : assert property (@(posedge clk) disable iff (!rst_n)
    rst_n && request_enable |-> ({req_valid_next, req_write_next, req_word_next} != {req_valid, req_write, req_word}));

  // Parity data and mask
  // The data and mask of a read request are unused, so they load only with
  // a parity write, about one request in five. The gate is their only load
  // enable, as for the word slots.
  logic        parity_clk;
  logic        parity_enable;
  logic [63:0] req_data_next;
  logic [7:0]  req_mask_next;

  assign req_data_next = load_write ? write_data : req_data;
  assign req_mask_next = load_write ? write_mask : req_mask;
  assign parity_enable = load_write | ~rst_n;

  clock_gate u_parity_gate (
    .clk         (clk),
    .enable      (parity_enable),
    .test_enable (scan_en),
    .gclk        (parity_clk)
  );

  always_ff @(posedge parity_clk or negedge rst_n) begin
    if (!rst_n) begin
      req_data <= '0;
      req_mask <= '0;
    end else begin
      req_data <= write_data;
      req_mask <= write_mask;
    end
  end

  // Parity of a zero column repeats from word to word, so the check ties
  // the gate to a new write request instead.
  parity_gate_needed : assert property (@(posedge clk) disable iff (!rst_n)
    ({req_data_next, req_mask_next} != {req_data, req_mask}) |-> parity_enable);
  parity_gate_used : assert property (@(posedge clk) disable iff (!rst_n)
    rst_n && parity_enable |-> (req_write_next && {req_write_next, req_word_next} != {req_write, req_word}));

  assign finished = (phase == PHASE_DONE) && !req_valid;

endmodule
