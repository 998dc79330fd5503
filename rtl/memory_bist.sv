// ============================================================================
// memory_bist.sv : March C- controller for the core macros
// ============================================================================

module memory_bist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         start,
  output logic         running,
  output logic         failed,
  output logic         done,
  output logic         hold_core,
  output logic         hold_tx,

  output logic         tx_bist_start,
  input  logic         tx_bist_done,
  input  logic         tx_bist_fail,

  output logic         fs_bist_en,
  output logic         fs_bist_men,
  output logic         fs_bist_wen,
  output logic         fs_bist_ren,
  output logic [10:0]  fs_bist_addr,
  output logic [63:0]  fs_bist_din,
  output logic [63:0]  fs_bist_bm,
  input  logic [255:0] fs_bist_dout,

  output logic         gm_bist_en,
  output logic         gm_bist_men,
  output logic         gm_bist_wen,
  output logic         gm_bist_ren,
  output logic [9:0]   gm_bist_addr,
  output logic [63:0]  gm_bist_din,
  output logic [63:0]  gm_bist_bm,
  input  logic [191:0] gm_bist_dout,

  output logic         sb_bist_en,
  output logic         sb_bist_a_men,
  output logic         sb_bist_a_wen,
  output logic         sb_bist_a_ren,
  output logic [9:0]   sb_bist_a_addr,
  output logic [31:0]  sb_bist_a_din,
  output logic [31:0]  sb_bist_a_bm,
  output logic         sb_bist_b_men,
  output logic         sb_bist_b_wen,
  output logic         sb_bist_b_ren,
  output logic [9:0]   sb_bist_b_addr,
  output logic [31:0]  sb_bist_b_din,
  output logic [31:0]  sb_bist_b_bm,
  input  logic [31:0]  sb_bist_a_dout,
  input  logic [31:0]  sb_bist_b_dout
);

  // --------------------------------------------------------------------------
  // Sequence states
  // --------------------------------------------------------------------------
  typedef enum logic [3:0] {
    IDLE,
    HOLD,
    TX_RELEASE,
    ENTER,
    MARCH,
    FLUSH,
    LEAVE,
    TX_WAIT,
    RESTORE
  } state_t;

  localparam logic [10:0] LAST_WIDE    = 11'd2047;
  localparam logic [10:0] LAST_NARROW  = 11'd1023;
  localparam logic [2:0]  LAST_ELEMENT = 3'd5;

  state_t      state;
  state_t      state_next;
  logic [3:0]  wait_count;
  logic [3:0]  wait_next;
  logic        pass;
  logic        pass_next;
  logic [2:0]  element;
  logic [2:0]  element_next;
  logic        op_index;
  logic        op_index_next;
  logic [10:0] address;
  logic [10:0] address_next;
  logic        running_next;
  logic        failed_next;
  logic        done_next;
  logic        hold_core_next;
  logic        hold_tx_next;
  logic        tx_bist_start_next;
  logic        tx_done_previous;
  logic        tx_done_seen;
  logic        tx_done_seen_next;
  logic        tx_fail_seen;
  logic        tx_fail_seen_next;
  logic        march_fail;
  logic        march_fail_next;

  // --------------------------------------------------------------------------
  // March C- element table
  // --------------------------------------------------------------------------
  // Elements: up w0, up (r0 w1), up (r1 w0), down (r0 w1), down (r1 w0),
  // up r0. Pass 0 covers every macro with writes on the two-port A side and
  // reads on B. Pass 1 repeats the block macro alone with the ports swapped.
  logic        element_down;
  logic        element_two_ops;
  logic        op_write;
  logic        op_value;
  logic [10:0] last_address;
  logic        address_end;
  logic        op_last;

  always_comb begin
    element_down    = (element == 3'd3) || (element == 3'd4);
    element_two_ops = (element != 3'd0) && (element != 3'd5);
    op_write        = (element == 3'd0) || op_index;
    case (element)
      3'd0:    op_value = 1'b0;
      3'd1:    op_value = op_index;
      3'd2:    op_value = ~op_index;
      3'd3:    op_value = op_index;
      3'd4:    op_value = ~op_index;
      default: op_value = 1'b0;
    endcase
  end

  assign last_address = pass ? LAST_NARROW : LAST_WIDE;
  assign address_end  = element_down ? (address == 11'd0) : (address == last_address);
  assign op_last      = ~element_two_ops | op_index;

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------
  // The wait counter rests at zero while idle, so that nothing in the
  // controller changes between tests.
  always_comb begin
    state_next         = state;
    wait_next          = wait_count + 4'd1;
    pass_next          = pass;
    element_next       = element;
    op_index_next      = op_index;
    address_next       = address;
    running_next       = running;
    failed_next        = failed;
    done_next          = 1'b0;
    hold_core_next     = hold_core;
    hold_tx_next       = hold_tx;
    tx_bist_start_next = 1'b0;

    case (state)
      IDLE: begin
        wait_next = 4'd0;
        if (start) begin
          state_next     = HOLD;
          running_next   = 1'b1;
          hold_core_next = 1'b1;
          hold_tx_next   = 1'b1;
        end
      end

      HOLD: begin
        if (wait_count == 4'd7) begin
          state_next   = TX_RELEASE;
          wait_next    = 4'd0;
          hold_tx_next = 1'b0;
        end
      end

      // The transmitter model leaves reset for its own test, while its
      // input stays idle because the core datapath is still held.
      TX_RELEASE: begin
        if (wait_count == 4'd7) begin
          state_next         = ENTER;
          wait_next          = 4'd0;
          tx_bist_start_next = 1'b1;
        end
      end

      ENTER: begin
        if (wait_count == 4'd7) begin
          state_next    = MARCH;
          pass_next     = 1'b0;
          element_next  = 3'd0;
          op_index_next = 1'b0;
          address_next  = 11'd0;
        end
      end

      MARCH: begin
        if (!op_last) begin
          op_index_next = 1'b1;
        end else begin
          op_index_next = 1'b0;
          if (!address_end) begin
            address_next = element_down ? address - 11'd1 : address + 11'd1;
          end else if (element != LAST_ELEMENT) begin
            element_next = element + 3'd1;
            address_next = (element == 3'd2 || element == 3'd3) ? last_address : 11'd0;
          end else if (!pass) begin
            pass_next    = 1'b1;
            element_next = 3'd0;
            address_next = 11'd0;
          end else begin
            state_next = FLUSH;
            wait_next  = 4'd0;
          end
        end
      end

      FLUSH: begin
        if (wait_count == 4'd7) begin
          state_next = LEAVE;
          wait_next  = 4'd0;
        end
      end

      LEAVE: begin
        if (wait_count == 4'd7) begin
          state_next = TX_WAIT;
        end
      end

      TX_WAIT: begin
        if (tx_done_seen) begin
          state_next   = RESTORE;
          wait_next    = 4'd0;
          hold_tx_next = 1'b1;
        end
      end

      // A second reset of the model clears whatever its test left behind,
      // so traffic restarts as after power-up.
      RESTORE: begin
        if (wait_count == 4'd7) begin
          state_next     = IDLE;
          wait_next      = 4'd0;
          running_next   = 1'b0;
          failed_next    = march_fail | tx_fail_seen;
          done_next      = 1'b1;
          hold_core_next = 1'b0;
          hold_tx_next   = 1'b0;
        end
      end

      default: state_next = IDLE;
    endcase
  end

  // --------------------------------------------------------------------------
  // Transmitter model result
  // --------------------------------------------------------------------------
  // The model's done is taken on its rising edge, so a done level left over
  // from an earlier run is not mistaken for the answer to this one. Its copy
  // stays on the free clock, so that it is current whenever a test starts.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_done_previous <= 1'b0;
    end else begin
      tx_done_previous <= tx_bist_done;
    end
  end

  always_comb begin
    tx_done_seen_next = tx_done_seen;
    tx_fail_seen_next = tx_fail_seen;
    if (tx_bist_start) begin
      tx_done_seen_next = 1'b0;
      tx_fail_seen_next = 1'b0;
    end else if (tx_bist_done && !tx_done_previous && !tx_done_seen) begin
      tx_done_seen_next = 1'b1;
      tx_fail_seen_next = tx_bist_fail;
    end
  end

  // --------------------------------------------------------------------------
  // BIST bus selects
  // --------------------------------------------------------------------------
  logic       issue;
  logic       wide_active;
  logic       narrow_active;
  logic       write_mask;
  logic       bist_enable;
  logic       bist_enable_next;
  logic [2:0] fs_access_next;
  logic [2:0] gm_access_next;
  logic [2:0] sb_a_access_next;
  logic [2:0] sb_b_access_next;

  assign issue         = (state == MARCH);
  assign wide_active   = issue & ~pass;
  assign narrow_active = issue & ~address[10];

  // The mask follows the write only while issuing, so that it rests at zero
  // from reset on, as it does after every march, which ends with a read.
  assign write_mask = issue & op_write;

  assign bist_enable_next = (state == ENTER) || (state == MARCH) || (state == FLUSH);

  assign fs_access_next   = {wide_active, wide_active & op_write, wide_active & ~op_write};
  assign gm_access_next   = {wide_active & ~address[10],
                             wide_active & ~address[10] & op_write,
                             wide_active & ~address[10] & ~op_write};
  assign sb_a_access_next = {narrow_active & (op_write ^ pass),
                             narrow_active & op_write & ~pass,
                             narrow_active & ~op_write & pass};
  assign sb_b_access_next = {narrow_active & ~(op_write ^ pass),
                             narrow_active & op_write & pass,
                             narrow_active & ~op_write & ~pass};

  // --------------------------------------------------------------------------
  // Expected read data and compare
  // --------------------------------------------------------------------------
  // A read launched from the bus registers returns at the wrapper's output
  // two cycles later, so the expectation travels through two more stages.
  logic [2:0] fs_read;
  logic [2:0] gm_read;
  logic [2:0] sb_a_read;
  logic [2:0] sb_b_read;
  logic [2:0] expected;
  logic [3:0] fs_mismatch;
  logic [2:0] gm_mismatch;
  logic [1:0] sb_mismatch;
  logic [3:0] fs_mismatch_next;
  logic [2:0] gm_mismatch_next;
  logic [1:0] sb_mismatch_next;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      fs_mismatch_next[i] = fs_read[2] && (fs_bist_dout[64*i +: 64] != {64{expected[2]}});
    end
    for (int i = 0; i < 3; i++) begin
      gm_mismatch_next[i] = gm_read[2] && (gm_bist_dout[64*i +: 64] != {64{expected[2]}});
    end
    sb_mismatch_next[0] = sb_a_read[2] && (sb_bist_a_dout != {32{expected[2]}});
    sb_mismatch_next[1] = sb_b_read[2] && (sb_bist_b_dout != {32{expected[2]}});
  end

  always_comb begin
    march_fail_next = march_fail;
    if (state == IDLE && start) begin
      march_fail_next = 1'b0;
    end else if (|{fs_mismatch, gm_mismatch, sb_mismatch}) begin
      march_fail_next = 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Controller clock
  // --------------------------------------------------------------------------
  // Closed between tests. It stays open for the cycle after done, so that
  // done falls.
  logic control_enable;
  logic control_clk;

  assign control_enable = (state != IDLE) | start | done | ~rst_n;

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gclk        (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      state            <= IDLE;
      wait_count       <= 4'd0;
      pass             <= 1'b0;
      element          <= 3'd0;
      op_index         <= 1'b0;
      address          <= 11'd0;
      running          <= 1'b0;
      failed           <= 1'b0;
      done             <= 1'b0;
      hold_core        <= 1'b0;
      hold_tx          <= 1'b0;
      tx_bist_start    <= 1'b0;
      tx_done_seen     <= 1'b0;
      tx_fail_seen     <= 1'b0;
      march_fail       <= 1'b0;
    end else begin
      state            <= state_next;
      wait_count       <= wait_next;
      pass             <= pass_next;
      element          <= element_next;
      op_index         <= op_index_next;
      address          <= address_next;
      running          <= running_next;
      failed           <= failed_next;
      done             <= done_next;
      hold_core        <= hold_core_next;
      hold_tx          <= hold_tx_next;
      tx_bist_start    <= tx_bist_start_next;
      tx_done_seen     <= tx_done_seen_next;
      tx_fail_seen     <= tx_fail_seen_next;
      march_fail       <= march_fail_next;
    end
  end

  // Bus selects, read pipes and compare
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_enable <= 1'b0;
      {fs_bist_men, fs_bist_wen, fs_bist_ren}       <= 3'd0;
      {gm_bist_men, gm_bist_wen, gm_bist_ren}       <= 3'd0;
      {sb_bist_a_men, sb_bist_a_wen, sb_bist_a_ren} <= 3'd0;
      {sb_bist_b_men, sb_bist_b_wen, sb_bist_b_ren} <= 3'd0;
      fs_read     <= 3'd0;
      gm_read     <= 3'd0;
      sb_a_read   <= 3'd0;
      sb_b_read   <= 3'd0;
      expected    <= 3'd0;
      fs_mismatch <= 4'd0;
      gm_mismatch <= 3'd0;
      sb_mismatch <= 2'd0;
    end else begin
      bist_enable <= bist_enable_next;
      {fs_bist_men, fs_bist_wen, fs_bist_ren}       <= fs_access_next;
      {gm_bist_men, gm_bist_wen, gm_bist_ren}       <= gm_access_next;
      {sb_bist_a_men, sb_bist_a_wen, sb_bist_a_ren} <= sb_a_access_next;
      {sb_bist_b_men, sb_bist_b_wen, sb_bist_b_ren} <= sb_b_access_next;
      fs_read     <= {fs_read[1:0],   fs_access_next[0]};
      gm_read     <= {gm_read[1:0],   gm_access_next[0]};
      sb_a_read   <= {sb_a_read[1:0], sb_a_access_next[0]};
      sb_b_read   <= {sb_b_read[1:0], sb_b_access_next[0]};
      expected    <= {expected[1:0],  op_value};
      fs_mismatch <= fs_mismatch_next;
      gm_mismatch <= gm_mismatch_next;
      sb_mismatch <= sb_mismatch_next;
    end
  end

  assign fs_bist_en = bist_enable;
  assign gm_bist_en = bist_enable;
  assign sb_bist_en = bist_enable;

  // --------------------------------------------------------------------------
  // March bus clock
  // --------------------------------------------------------------------------
  // Address, data and mask load only while the march issues operations.
  // Every bus is driven straight from these registers, so each data and mask
  // net is launched once at its source before it fans out to the macros.
  logic march_enable;
  logic march_clk;

  assign march_enable = issue | ~rst_n;

  clock_gate u_march_gate (
    .clk         (clk),
    .enable      (march_enable),
    .test_enable (scan_en),
    .gclk        (march_clk)
  );

  always_ff @(posedge march_clk or negedge rst_n) begin
    if (!rst_n) begin
      fs_bist_addr   <= 11'd0;
      fs_bist_din    <= 64'd0;
      fs_bist_bm     <= 64'd0;
      gm_bist_addr   <= 10'd0;
      gm_bist_din    <= 64'd0;
      gm_bist_bm     <= 64'd0;
      sb_bist_a_addr <= 10'd0;
      sb_bist_a_din  <= 32'd0;
      sb_bist_a_bm   <= 32'd0;
      sb_bist_b_addr <= 10'd0;
      sb_bist_b_din  <= 32'd0;
      sb_bist_b_bm   <= 32'd0;
    end else begin
      fs_bist_addr   <= address;
      fs_bist_din    <= {64{op_value}};
      fs_bist_bm     <= {64{write_mask}};
      gm_bist_addr   <= address[9:0];
      gm_bist_din    <= {64{op_value}};
      gm_bist_bm     <= {64{write_mask}};
      sb_bist_a_addr <= address[9:0];
      sb_bist_a_din  <= {32{op_value}};
      sb_bist_a_bm   <= {32{write_mask}};
      sb_bist_b_addr <= address[9:0];
      sb_bist_b_din  <= {32{op_value}};
      sb_bist_b_bm   <= {32{write_mask}};
    end
  end

  // --------------------------------------------------------------------------
  // Clock gate checks
  // --------------------------------------------------------------------------
  // Each gate must be open whenever a register behind it would take a new
  // value, and open only when one does or a test runs.
  // A gated clock pulses only with its enable or scan enable.
  // The open checks also sample the reset, because disable iff acts on the
  // current reset while the enable was sampled with the reset still low.
  logic [69:0]  control_now;
  logic [69:0]  control_after;
  logic [424:0] bus_now;
  logic [424:0] bus_after;

  assign control_now = {
    state, wait_count, pass, element, op_index, address,
    running, failed, done, hold_core, hold_tx, tx_bist_start,
    tx_done_seen, tx_fail_seen, march_fail, bist_enable,
    fs_bist_men, fs_bist_wen, fs_bist_ren, gm_bist_men, gm_bist_wen, gm_bist_ren,
    sb_bist_a_men, sb_bist_a_wen, sb_bist_a_ren, sb_bist_b_men, sb_bist_b_wen, sb_bist_b_ren,
    fs_read, gm_read, sb_a_read, sb_b_read, expected,
    fs_mismatch, gm_mismatch, sb_mismatch
  };

  assign control_after = {
    state_next, wait_next, pass_next, element_next, op_index_next, address_next,
    running_next, failed_next, done_next, hold_core_next, hold_tx_next, tx_bist_start_next,
    tx_done_seen_next, tx_fail_seen_next, march_fail_next, bist_enable_next,
    fs_access_next, gm_access_next, sb_a_access_next, sb_b_access_next,
    {fs_read[1:0], fs_access_next[0]}, {gm_read[1:0], gm_access_next[0]},
    {sb_a_read[1:0], sb_a_access_next[0]}, {sb_b_read[1:0], sb_b_access_next[0]},
    {expected[1:0], op_value},
    fs_mismatch_next, gm_mismatch_next, sb_mismatch_next
  };

  assign bus_now = {
    fs_bist_addr, fs_bist_din, fs_bist_bm,
    gm_bist_addr, gm_bist_din, gm_bist_bm,
    sb_bist_a_addr, sb_bist_a_din, sb_bist_a_bm,
    sb_bist_b_addr, sb_bist_b_din, sb_bist_b_bm
  };

  assign bus_after = {
    address, {64{op_value}}, {64{op_write && state == MARCH}},
    address[9:0], {64{op_value}}, {64{op_write && state == MARCH}},
    address[9:0], {32{op_value}}, {32{op_write && state == MARCH}},
    address[9:0], {32{op_value}}, {32{op_write && state == MARCH}}
  };

  control_gate_needed : assert property (@(posedge clk) disable iff (!rst_n)
    (control_after != control_now) |-> control_enable);

  control_gate_used : assert property (@(posedge clk) disable iff (!rst_n)
    rst_n && control_enable |-> (control_after != control_now) || running);

  march_gate_needed : assert property (@(posedge clk) disable iff (!rst_n)
    (bus_after != bus_now) |-> march_enable);

  march_gate_used : assert property (@(posedge clk) disable iff (!rst_n)
    rst_n && march_enable |-> (bus_after != bus_now));

  control_clock_shut : assert property (@(posedge control_clk) disable iff (!rst_n)
    control_enable || scan_en);

  march_clock_shut : assert property (@(posedge march_clk) disable iff (!rst_n)
    march_enable || scan_en);

endmodule
