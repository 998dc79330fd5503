// ============================================================================
// ts_receiver.sv : TS input capture and packet alignment
// ============================================================================

module ts_receiver (
  input  logic       ts_clk,
  input  logic       ts_rst_n,
  input  logic [7:0] ts_data,
  input  logic       ts_valid,
  input  logic       ts_sync,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       clk,
  input  logic       rst_n,
  output logic [7:0] rx_data,
  output logic       rx_valid,
  output logic       rx_sop,
  output logic       rx_abort,
  output logic       rx_fault,
  output logic       rx_in_sync,
  output logic       rx_sync_lost,
  output logic       rx_overflow
);

  localparam logic [7:0] SYNC_BYTE   = 8'h47;
  localparam logic [7:0] LAST_OFFSET = 8'd187;

  // --------------------------------------------------------------------------
  // Clock crossing
  // --------------------------------------------------------------------------
  logic [9:0] fifo_data;
  logic       fifo_valid;
  logic       fifo_live;

  ts_receiver_fifo u_fifo (
    .wr_clk    (ts_clk),
    .wr_rst_n  (ts_rst_n),
    .wr_data   ({ts_sync, ts_data}),
    .wr_valid  (ts_valid),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .rd_clk    (clk),
    .rd_rst_n  (rst_n),
    .rd_data   (fifo_data),
    .rd_valid  (fifo_valid),
    .rd_live   (fifo_live)
  );

  // --------------------------------------------------------------------------
  // Packet alignment
  // --------------------------------------------------------------------------
  // A packet is tracked from its sync byte, and the receiver is declared in
  // sync once that first packet is complete. Any fault drops the partial
  // packet with rx_abort and waits for a later sync byte; the faulty byte
  // itself is not taken as one. rx_fault flags every sync loss, overflow and
  // FIFO reset, also between packets, so that a frame being filled from this
  // stream can be abandoned.
  logic       byte_lost;
  logic       byte_sync;
  logic [7:0] byte_value;
  logic       sync_start;
  logic       in_packet;
  logic [7:0] offset;

  assign byte_lost  = fifo_data[9];
  assign byte_sync  = fifo_data[8];
  assign byte_value = fifo_data[7:0];
  assign sync_start = byte_sync && byte_value == SYNC_BYTE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_packet    <= 1'b0;
      offset       <= '0;
      rx_in_sync   <= 1'b0;
      rx_data      <= '0;
      rx_valid     <= 1'b0;
      rx_sop       <= 1'b0;
      rx_abort     <= 1'b0;
      rx_fault     <= 1'b0;
      rx_sync_lost <= 1'b0;
      rx_overflow  <= 1'b0;
    end else begin
      rx_valid     <= 1'b0;
      rx_sop       <= 1'b0;
      rx_abort     <= 1'b0;
      rx_fault     <= 1'b0;
      rx_sync_lost <= 1'b0;
      rx_overflow  <= 1'b0;

      if (!fifo_live) begin
        // FIFO reset on either side
        rx_abort   <= in_packet;
        rx_fault   <= 1'b1;
        in_packet  <= 1'b0;
        rx_in_sync <= 1'b0;
      end else if (fifo_valid) begin
        rx_data <= byte_value;

        if (byte_lost) begin
          rx_overflow  <= 1'b1;
          rx_fault     <= 1'b1;
          rx_sync_lost <= rx_in_sync;
          rx_abort     <= in_packet;
          rx_in_sync   <= 1'b0;
          in_packet    <= 1'b0;
        end else if (in_packet) begin
          if (byte_sync) begin
            rx_sync_lost <= rx_in_sync;
            rx_abort     <= 1'b1;
            rx_fault     <= 1'b1;
            rx_in_sync   <= 1'b0;
            in_packet    <= 1'b0;
          end else begin
            rx_valid <= 1'b1;
            offset   <= offset + 8'd1;
            if (offset == LAST_OFFSET) begin
              in_packet  <= 1'b0;
              rx_in_sync <= 1'b1;
            end
          end
        end else if (sync_start) begin
          rx_valid  <= 1'b1;
          rx_sop    <= 1'b1;
          in_packet <= 1'b1;
          offset    <= 8'd1;
        end else if (rx_in_sync) begin
          // byte 0 without sync, or sync on another value
          rx_sync_lost <= 1'b1;
          rx_fault     <= 1'b1;
          rx_in_sync   <= 1'b0;
        end
      end
    end
  end

endmodule
