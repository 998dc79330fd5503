// ============================================================================
// group_address.sv : interleaved-order walk over group positions
// ============================================================================

module group_address (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        restart,
  input  logic        advance,
  output logic [11:0] word,
  output logic [2:0]  lane,
  output logic        is_header,
  output logic        is_slot,
  output logic        is_init,
  output logic        is_train,
  output logic        is_last,
  output logic [7:0]  header_byte,
  output logic [7:0]  train_byte
);

  // --------------------------------------------------------------------------
  // Walk state
  // --------------------------------------------------------------------------
  // Position q = 52 row + branch. Within a row the column m % 207 is constant
  // and the packet steps down by one per branch, so the walk needs no divider.
  // position holds m modulo 2^15, which is exact wherever the packet is in
  // 0..117.
  logic [9:0]  row;
  logic [5:0]  branch;
  logic [7:0]  column;
  logic [7:0]  row_packet;
  logic [8:0]  packet;
  logic [14:0] position;
  logic [7:0]  train_value;

  logic        row_end;
  logic [8:0]  column_sum;
  logic        column_wrap;
  logic [7:0]  next_row_packet;

  assign row_end         = (branch == 6'd51);
  assign column_sum      = {1'b0, column} + 9'd52;
  assign column_wrap     = (column_sum >= 9'd207);
  assign next_row_packet = row_packet + {7'd0, column_wrap};

  logic [9:0]  row_next;
  logic [5:0]  branch_next;
  logic [7:0]  column_next;
  logic [7:0]  row_packet_next;
  logic [8:0]  packet_next;
  logic [14:0] position_next;

  always_comb begin
    row_next        = row;
    branch_next     = branch;
    column_next     = column;
    row_packet_next = row_packet;
    packet_next     = packet;
    position_next   = position;
    if (restart) begin
      row_next        = 10'd0;
      branch_next     = 6'd0;
      column_next     = 8'd0;
      row_packet_next = 8'd0;
      packet_next     = 9'd0;
      position_next   = 15'd0;
    end else if (advance) begin
      if (row_end) begin
        row_next        = row + 10'd1;
        branch_next     = 6'd0;
        column_next     = column_wrap ? 8'(column_sum - 9'd207) : column_sum[7:0];
        row_packet_next = next_row_packet;
        packet_next     = {1'b0, next_row_packet};
        position_next   = position + 15'd10609;
      end else begin
        branch_next   = branch + 6'd1;
        packet_next   = packet - 9'd1;
        position_next = position - 15'd207;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Position classes
  // --------------------------------------------------------------------------
  logic in_group;
  logic init_row;
  logic train_row;
  logic [7:0] train_base;

  assign in_group  = ~packet[8] & (packet[7:0] <= 8'd117);
  assign is_header = in_group & (column <= 8'd2);
  assign is_slot   = in_group & (column >= 8'd3) & (column <= 8'd186);

  assign init_row  = (row == 10'd247) | (row == 10'd299) | (row == 10'd455);
  assign train_row = (row == 10'd248) | (row == 10'd300) | (row == 10'd456);
  assign is_init   = is_slot & init_row & (branch < 6'd12);
  assign is_train  = is_slot & ((init_row & (branch >= 6'd12)) | train_row);
  assign is_last   = (row == 10'd672) & row_end;

  // Training value base (101 t + 0x1B) per training sequence
  always_comb begin
    case (row)
      10'd299: train_base = 8'd128;
      10'd455: train_base = 8'd229;
      default: train_base = 8'd27;
    endcase
  end

  // The twelve initialization slots of a sequence precede its training
  // slots, so they load the base that the first training slot uses.
  logic [7:0] train_value_next;

  always_comb begin
    train_value_next = train_value;
    if (advance & is_init) begin
      train_value_next = train_base;
    end else if (advance & is_train) begin
      train_value_next = train_value + 8'd37;
    end
  end

  // --------------------------------------------------------------------------
  // Walk clock gate
  // --------------------------------------------------------------------------
  // The gate also opens while reset is asserted, so that the registers are
  // cleared when reset is held from power-up without an edge. The check on
  // the gated clock therefore accepts the edge that releases reset.
  logic walk_clk;
  logic walk_enable;
  logic walk_change;

  assign walk_enable = restart | advance;

  clock_gate u_walk_gate (
    .clk         (clk),
    .enable      (walk_enable | ~rst_n),
    .test_enable (scan_en),
    .gclk        (walk_clk)
  );

  always_ff @(posedge walk_clk or negedge rst_n) begin
    if (!rst_n) begin
      row         <= 10'd0;
      branch      <= 6'd0;
      column      <= 8'd0;
      row_packet  <= 8'd0;
      packet      <= 9'd0;
      position    <= 15'd0;
      train_value <= 8'd0;
    end else begin
      row         <= row_next;
      branch      <= branch_next;
      column      <= column_next;
      row_packet  <= row_packet_next;
      packet      <= packet_next;
      position    <= position_next;
      train_value <= train_value_next;
    end
  end

  assign walk_change = {row_next, branch_next, column_next, row_packet_next, packet_next, position_next,
                        train_value_next}
                    != {row, branch, column, row_packet, packet, position, train_value};

  // A restart at the first position, as after a reset, loads nothing new.
  walk_gate_necessary : assert property (@(posedge clk) disable iff (!rst_n)
    walk_change |-> walk_enable);
  walk_gate_sufficient : assert property (@(posedge walk_clk) disable iff (!rst_n)
    scan_en || !rst_n || walk_change || (row == 10'd0 && branch == 6'd0));

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  assign word       = position[14:3];
  assign lane       = position[2:0];
  assign train_byte = train_value;

  always_comb begin
    case (column[1:0])
      2'd0:    header_byte = 8'h1F;
      2'd1:    header_byte = 8'hF4;
      default: header_byte = {4'h1, packet[3:0]};
    endcase
  end

endmodule
