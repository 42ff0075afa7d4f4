// ============================================================================
// burst_fifo.sv: SRAM line store, line read side and ATB progress
// ============================================================================

module burst_fifo
  import dte_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           atb_reset_core_n,
  input  logic                           scan_enable,

  input  logic [1:0]                     write_enable,
  input  logic [1:0][6:0]                write_address,
  input  logic [1:0][8*LINE_BYTES-1:0]   write_data,
  input  logic [1:0][LINE_BYTES-1:0]     write_mask,
  input  logic [LINE_BITS-1:0]           line_pointer,
  input  logic                           line_open,
  input  logic                           flush_marked,
  input  logic                           stop_marked,
  output logic [LINE_BITS-1:0]           read_line,

  output logic                           beat_valid,
  output logic [127:0]                   beat_data,
  input  logic [3:0]                     beats_released,

  output logic                           flush_sent,
  output logic                           stop_sent,
  output logic                           atb_restart,
  output logic                           fifo_empty
);

  localparam int BANKS = 8 * LINE_BYTES / SRAM_BITS;

  // --------------------------------------------------------------------------
  // Written lines
  // --------------------------------------------------------------------------

  // The packer's line pointer moves at the edge that loads the E6 registers,
  // so one register later it counts exactly the lines whose last write has
  // reached the SRAMs.
  logic [LINE_BITS-1:0] written_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_line <= '0;
    end else begin
      written_line <= line_pointer;
    end
  end

  // --------------------------------------------------------------------------
  // ATB reset release
  // --------------------------------------------------------------------------

  logic reader_rst_n;
  logic atb_reset_seen;
  logic restart;

  assign reader_rst_n = rst_n && atb_reset_core_n;
  assign restart      = atb_reset_core_n && !atb_reset_seen;

  // Left without reset, so that a core reset alone never looks like the end
  // of an ATB reset.
  always_ff @(posedge clk) begin
    atb_reset_seen <= atb_reset_core_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      atb_restart <= 1'b0;
    end else begin
      atb_restart <= restart;
    end
  end

  // --------------------------------------------------------------------------
  // Line read
  // --------------------------------------------------------------------------

  logic                 read_request;
  logic                 read_pending;
  logic                 read_group;
  logic                 line_waiting;
  logic                 line_waiting_next;
  logic [LINE_BITS-1:0] read_line_next;
  logic [3:0]           reserved;
  logic [3:0]           reserved_level;
  logic                 space;

  // Two entries are reserved in the asynchronous FIFO for every line read.
  assign reserved_level = reserved - beats_released;
  assign space          = reserved_level <= 4'd6;
  assign read_request   = reader_rst_n && atb_reset_seen && line_waiting && space && !read_pending;
  assign read_line_next = read_line + LINE_BITS'(1);

  // The compare of read and written lines is made for the values after the
  // edge, to keep it off the read enable path to the far SRAM pins.
  always_comb begin
    if (restart) begin
      line_waiting_next = written_line != line_pointer;
    end else if (read_request) begin
      line_waiting_next = read_line_next != line_pointer;
    end else begin
      line_waiting_next = read_line != line_pointer;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_line    <= '0;
      line_waiting <= 1'b0;
    end else begin
      line_waiting <= line_waiting_next;
      if (restart) begin
        read_line <= written_line;
      end else if (read_request) begin
        read_line <= read_line_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reader_rst_n) begin
      reserved     <= '0;
      read_pending <= 1'b0;
    end else begin
      reserved     <= reserved + (read_request ? 4'd2 : 4'd0);
      read_pending <= read_request;
    end
  end

  always_ff @(posedge clk) begin
    read_group <= read_line[0];
  end

  // --------------------------------------------------------------------------
  // SRAM groups
  // --------------------------------------------------------------------------

  logic [1:0][8*LINE_BYTES-1:0] group_data;

  for (genvar g = 0; g < 2; g++) begin : group
    for (genvar s = 0; s < BANKS; s++) begin : bank
      logic [SRAM_BITS-1:0] bit_mask;

      for (genvar b = 0; b < SRAM_BITS / 8; b++) begin : byte_mask
        assign bit_mask[8*b +: 8] = {8{write_mask[g][SRAM_BITS/8*s + b]}};
      end

      sram_128x64 sram (
        .clk           (clk),
        .read_enable   (read_request && read_line[0] == 1'(g)),
        .read_address  (read_line[7:1]),
        .read_data     (group_data[g][SRAM_BITS*s +: SRAM_BITS]),
        .write_enable  (write_enable[g]),
        .write_address (write_address[g]),
        .write_data    (write_data[g][SRAM_BITS*s +: SRAM_BITS]),
        .write_mask    (bit_mask)
      );
    end
  end

  // --------------------------------------------------------------------------
  // Bank-group select and beats
  // --------------------------------------------------------------------------

  logic                    line_clock;
  logic [8*LINE_BYTES-1:0] line_data;
  logic                    low_beat_due;
  logic                    high_beat_due;

  clock_gate line_gate (
    .clk_in      (clk),
    .enable      (read_pending),
    .test_enable (scan_enable),
    .clk_out     (line_clock)
  );

  always_ff @(posedge line_clock) begin
    line_data <= group_data[read_group];
  end

  always_ff @(posedge clk) begin
    if (!reader_rst_n) begin
      low_beat_due  <= 1'b0;
      high_beat_due <= 1'b0;
    end else begin
      low_beat_due  <= read_pending;
      high_beat_due <= low_beat_due;
    end
  end

  assign beat_valid = low_beat_due || high_beat_due;
  assign beat_data  = high_beat_due ? line_data[255:128] : line_data[127:0];

  // --------------------------------------------------------------------------
  // Lines accepted on ATB
  // --------------------------------------------------------------------------

  logic [3:0]           released_seen;
  logic [3:0]           released_step;
  logic [LINE_BITS:0]   sent_beats;
  logic [LINE_BITS-1:0] sent_line;

  assign released_step = beats_released - released_seen;
  assign sent_line     = sent_beats[LINE_BITS:1];

  always_ff @(posedge clk) begin
    if (!reader_rst_n) begin
      released_seen <= '0;
    end else begin
      released_seen <= beats_released;
    end
  end

  // Lines discarded at the end of an ATB reset count as sent, so that a stop
  // waiting for them completes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_beats <= '0;
    end else if (restart) begin
      sent_beats <= {written_line, 1'b0};
    end else if (atb_reset_core_n) begin
      sent_beats <= sent_beats + (LINE_BITS+1)'(released_step);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_empty <= 1'b1;
    end else begin
      fifo_empty <= sent_line == written_line && !line_open;
    end
  end

  // --------------------------------------------------------------------------
  // Flush and stop reports
  // --------------------------------------------------------------------------

  logic                 flush_pending;
  logic                 stop_pending;
  logic [LINE_BITS-1:0] flush_target;
  logic [LINE_BITS-1:0] stop_target;
  logic [LINE_BITS-1:0] unsent_lines;
  logic [LINE_BITS-1:0] flush_lines;
  logic [LINE_BITS-1:0] stop_lines;
  logic                 flush_reached;
  logic                 stop_reached;

  // Up to 256 lines in the SRAMs and a few more in the asynchronous FIFO can
  // be unsent, so sent and target lines are compared by their distances back
  // from the written-line pointer, which never exceed 511.
  assign unsent_lines  = written_line - sent_line;
  assign flush_lines   = written_line - flush_target;
  assign stop_lines    = written_line - stop_target;
  assign flush_reached = flush_pending && unsent_lines <= flush_lines;
  assign stop_reached  = stop_pending && unsent_lines <= stop_lines;

  // A flush still open at the end of an ATB reset is abandoned.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_pending <= 1'b0;
      flush_sent    <= 1'b0;
    end else if (flush_marked) begin
      flush_pending <= 1'b1;
      flush_sent    <= 1'b0;
    end else if (restart) begin
      flush_pending <= 1'b0;
      flush_sent    <= 1'b0;
    end else begin
      flush_pending <= flush_pending && !flush_reached;
      flush_sent    <= flush_reached;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stop_pending <= 1'b0;
      stop_sent    <= 1'b0;
    end else if (stop_marked) begin
      stop_pending <= 1'b1;
      stop_sent    <= 1'b0;
    end else begin
      stop_pending <= stop_pending && !stop_reached;
      stop_sent    <= stop_reached;
    end
  end

  always_ff @(posedge clk) begin
    if (flush_marked) begin
      flush_target <= line_pointer;
    end
    if (stop_marked) begin
      stop_target <= line_pointer;
    end
  end

endmodule
