// ============================================================================
// merge_crossbar.sv: concatenation of selected messages into the chunk
// ============================================================================

module merge_crossbar
  import dte_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     scan_enable,
  input  logic                                     advance,

  // E4 select registers
  input  logic [MERGE_WIDTH-1:0]                   slot_valid,
  input  logic [MERGE_WIDTH-1:0][MESSAGE_BITS-1:0] slot_message,
  input  logic [MERGE_WIDTH-1:0][5:0]              slot_end,
  input  logic                                     sync,
  input  logic                                     loss,
  input  logic [1:0]                               mark,
  input  logic                                     overflow,

  // Chunk registers
  output logic                                     chunk_valid,
  output logic [CHUNK_BITS-1:0]                    chunk_data,
  output logic [5:0]                               chunk_length,
  output logic                                     chunk_sync,
  output logic                                     chunk_loss,
  output logic                                     chunk_mark_flush,
  output logic                                     chunk_mark_stop,
  output logic                                     busy,
  output logic                                     overflow_held
);

  // --------------------------------------------------------------------------
  // Placement
  // --------------------------------------------------------------------------

  // Slots are filled from slot 0 up, and each begins where the one before it
  // ends, so byte b belongs to the last valid slot that starts at or below b.
  // Every message has at least 4 bytes, so slot r starts at byte 4r or later
  // and is shifted only by the distance beyond that, over the few positions
  // that a chunk of 32 bytes allows.
  logic [MERGE_WIDTH-1:0][5:0]            offset;
  logic [MERGE_WIDTH-1:0][CHUNK_BITS-1:0] placed;
  logic [MERGE_WIDTH-1:0][LINE_BYTES-1:0] starts;
  logic [LINE_BYTES-1:0][7:0]             bytes;
  logic [5:0]                             length;

  always_comb begin
    for (int r = 0; r < MERGE_WIDTH; r++) begin
      logic [4:0] shift;
      offset[r] = (r == 0) ? 6'd0 : slot_end[r-1];
      shift     = 5'(offset[r] - 6'(4 * r));
      if ((LINE_BYTES - 4 - 4 * r < 16) || (14 * r < 16)) begin
        shift[4] = 1'b0;
      end
      placed[r] = (CHUNK_BITS'(slot_message[r]) << (32 * r)) << {shift, 3'b000};
      for (int b = 0; b < LINE_BYTES; b++) begin
        starts[r][b] = slot_valid[r] & (6'(b) >= offset[r]);
      end
    end

    for (int b = 0; b < LINE_BYTES; b++) begin
      bytes[b] = '0;
      for (int r = 0; r < MERGE_WIDTH; r++) begin
        if (r == MERGE_WIDTH - 1) begin
          bytes[b] |= starts[r][b] ? placed[r][8*b +: 8] : 8'd0;
        end else begin
          bytes[b] |= (starts[r][b] & ~starts[r+1][b]) ? placed[r][8*b +: 8] : 8'd0;
        end
      end
    end

    length = '0;
    for (int r = 0; r < MERGE_WIDTH; r++) begin
      if (r == MERGE_WIDTH - 1) begin
        length |= slot_valid[r] ? slot_end[r] : 6'd0;
      end else begin
        length |= (slot_valid[r] & ~slot_valid[r+1]) ? slot_end[r] : 6'd0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // E5 chunk registers
  // --------------------------------------------------------------------------

  logic chunk_overflow;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_valid      <= 1'b0;
      chunk_length     <= '0;
      chunk_sync       <= 1'b0;
      chunk_loss       <= 1'b0;
      chunk_mark_flush <= 1'b0;
      chunk_mark_stop  <= 1'b0;
      chunk_overflow   <= 1'b0;
    end else if (advance) begin
      chunk_valid      <= |slot_valid | loss | |mark;
      chunk_length     <= length;
      chunk_sync       <= sync;
      chunk_loss       <= loss;
      chunk_mark_flush <= mark[0];
      chunk_mark_stop  <= mark[1];
      chunk_overflow   <= overflow;
    end
  end

  logic chunk_clock;

  clock_gate u_chunk_gate (
    .clk_in      (clk),
    .enable      (advance & |slot_valid),
    .test_enable (scan_enable),
    .clk_out     (chunk_clock)
  );

  always_ff @(posedge chunk_clock) begin
    chunk_data <= bytes;
  end

  assign busy          = chunk_valid & (|chunk_length | chunk_loss);
  assign overflow_held = chunk_overflow;

endmodule
