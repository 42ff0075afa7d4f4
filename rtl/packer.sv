// ============================================================================
// packer.sv: fill-pointer loop placing chunks into burst FIFO lines
// ============================================================================

module packer
  import dte_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_enable,

  input  logic                           chunk_valid,
  input  logic [8*LINE_BYTES-1:0]        chunk_data,
  input  logic [5:0]                     chunk_length,
  input  logic                           chunk_sync,
  input  logic                           chunk_loss,
  input  logic                           chunk_mark_flush,
  input  logic                           chunk_mark_stop,
  input  logic                           encoder_idle,
  input  logic [15:0]                    idle_flush,
  output logic                           pack_stall,

  input  logic [LINE_BITS-1:0]           read_line,

  output logic [1:0]                     write_enable,
  output logic [1:0][6:0]                write_address,
  output logic [1:0][8*LINE_BYTES-1:0]   write_data,
  output logic [1:0][LINE_BYTES-1:0]     write_mask,
  output logic [LINE_BITS-1:0]           line_pointer,
  output logic                           line_open,
  output logic                           flush_marked,
  output logic                           stop_marked
);

  // --------------------------------------------------------------------------
  // Pointers
  // --------------------------------------------------------------------------

  logic [4:0]           fill_pointer;
  logic [LINE_BITS-1:0] next_line_pointer;
  logic [LINE_BITS-1:0] lines_in_use;

  // The next line is free while fewer than 256 lines lie between the read
  // side and it. An advance of two lines can leave the current line itself
  // unfreed, which shows here as 257.
  assign lines_in_use = next_line_pointer - read_line;
  assign pack_stall   = lines_in_use[LINE_BITS-1];

  // --------------------------------------------------------------------------
  // Idle padding
  // --------------------------------------------------------------------------

  logic [15:0] idle_count;
  logic        idle_reached;
  logic        idle_pad;

  assign idle_reached = idle_count >= idle_flush;
  assign idle_pad     = idle_reached && idle_flush != 16'd0 && line_open && !chunk_valid && !pack_stall;

  always_ff @(posedge clk) begin
    if (!rst_n || !encoder_idle) begin
      idle_count <= '0;
    end else if (!pack_stall && !idle_reached) begin
      idle_count <= idle_count + 16'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Write request
  // --------------------------------------------------------------------------

  logic       chunk_take;
  logic       write;
  logic       loss;
  logic       sync;
  logic       pad_after;
  logic       shift;
  logic [5:0] length;

  // The crossbar loads every chunk register together, and a sync, a loss or
  // a nonzero length only comes with chunk_valid set, so the data path uses
  // them unqualified. chunk_valid fans out to every data and mask register
  // through these terms otherwise (run 015: -44.2 ps at S2).
  assign chunk_take = chunk_valid && !pack_stall;
  assign write      = chunk_take || idle_pad;
  assign loss       = chunk_loss;
  assign sync       = chunk_sync || chunk_loss;
  assign pad_after  = !chunk_valid || chunk_mark_flush || chunk_mark_stop;

  // A sync or loss chunk after a partial line goes to the next line at byte 0,
  // so it bypasses the rotator.
  assign shift = sync && line_open;

  // A loss sync is packed as a sync chunk of 32 bytes of 0xFF.
  always_comb begin
    if (chunk_loss) begin
      length = 6'd32;
    end else begin
      length = chunk_length;
    end
  end

  // --------------------------------------------------------------------------
  // Rotator
  // --------------------------------------------------------------------------

  // Each byte lane carries its data and a bit telling that it holds a chunk
  // byte, so the masks come out of the same rotation.
  logic [LINE_BYTES-1:0]           keep;
  logic [LINE_BYTES-1:0][8:0]      lane_in;
  logic [5:0][LINE_BYTES-1:0][8:0] rotate_stage;
  logic [LINE_BYTES-1:0][7:0]      rotated_data;
  logic [LINE_BYTES-1:0]           rotated_keep;

  for (genvar i = 0; i < LINE_BYTES; i++) begin : lane
    assign keep[i]         = 6'(i) < length;
    assign lane_in[i]      = {keep[i], loss ? 8'hFF : chunk_data[8*i +: 8] & {8{keep[i]}}};
    assign rotated_data[i] = rotate_stage[5][i][7:0];
    assign rotated_keep[i] = rotate_stage[5][i][8];
  end

  assign rotate_stage[0] = lane_in;

  for (genvar k = 0; k < 5; k++) begin : rotate
    for (genvar j = 0; j < LINE_BYTES; j++) begin : lane
      assign rotate_stage[k+1][j] = fill_pointer[k] ? rotate_stage[k][(j + LINE_BYTES - (1 << k)) % LINE_BYTES] : rotate_stage[k][j];
    end
  end

  // --------------------------------------------------------------------------
  // Masks and data of the current and next line
  // --------------------------------------------------------------------------

  logic [5:0]                 line_end;
  logic                       spill;
  logic                       current_pad;
  logic                       next_pad;
  logic [LINE_BYTES-1:0]      fill_above;
  logic [LINE_BYTES-1:0]      current_mask;
  logic [LINE_BYTES-1:0]      next_mask;
  logic [8*LINE_BYTES-1:0]    current_data;
  logic [8*LINE_BYTES-1:0]    next_data;
  logic [LINE_BYTES-1:0][7:0] lane_data;
  logic [LINE_BYTES-1:0][7:0] spill_data;
  logic                       current_written;
  logic                       next_written;

  assign line_end    = {1'b0, fill_pointer} + length;
  assign spill       = line_end > 6'd32;
  assign current_pad = pad_after && (line_open || length != 6'd0);
  assign next_pad    = pad_after && (shift ? length != 6'd0 : spill);

  assign fill_above = ~((LINE_BYTES'(1) << fill_pointer) - LINE_BYTES'(1));

  // Bytes of the rotated chunk at or above the fill pointer belong to the
  // current line, so the next line takes zeros there when it is padded.
  for (genvar j = 0; j < LINE_BYTES; j++) begin : region
    assign lane_data[j]  = lane_in[j][7:0];
    assign spill_data[j] = fill_above[j] ? 8'h00 : rotated_data[j];
  end

  always_comb begin
    if (shift) begin
      current_mask = fill_above;
      next_mask    = keep | {LINE_BYTES{next_pad}};
      current_data = '0;
      next_data    = lane_data;
    end else begin
      current_mask = fill_above & (rotated_keep | {LINE_BYTES{current_pad}});
      next_mask    = (~fill_above & rotated_keep) | {LINE_BYTES{next_pad}};
      current_data = rotated_data;
      next_data    = spill_data;
    end
  end

  assign current_written = shift || length != 6'd0 || current_pad;
  assign next_written    = shift ? length != 6'd0 : spill;

  // --------------------------------------------------------------------------
  // Next pointers
  // --------------------------------------------------------------------------

  logic [4:0]           fill_next;
  logic [1:0]           advance;
  logic [LINE_BITS-1:0] line_after_next;

  always_comb begin
    if (shift) begin
      fill_next = pad_after ? 5'd0 : length[4:0];
      advance   = (pad_after ? length != 6'd0 : length[5]) ? 2'd2 : 2'd1;
    end else if (pad_after) begin
      fill_next = 5'd0;
      advance   = spill ? 2'd2 : {1'b0, line_end != 6'd0};
    end else begin
      fill_next = line_end[4:0];
      advance   = {1'b0, line_end[5]};
    end
  end

  assign line_after_next = next_line_pointer + LINE_BITS'(1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_pointer      <= '0;
      line_open         <= 1'b0;
      line_pointer      <= '0;
      next_line_pointer <= LINE_BITS'(1);
    end else if (write) begin
      fill_pointer <= fill_next;
      line_open    <= fill_next != 5'd0;
      if (advance == 2'd1) begin
        line_pointer      <= next_line_pointer;
        next_line_pointer <= line_after_next;
      end else if (advance == 2'd2) begin
        line_pointer      <= line_after_next;
        next_line_pointer <= line_after_next + LINE_BITS'(1);
      end
    end
  end

  // --------------------------------------------------------------------------
  // E6 registers at the SRAM write pins
  // --------------------------------------------------------------------------

  // Line L lies in group L[0], so group 1 always holds address L[7:1] and
  // group 0 holds the address of whichever of L and L+1 is even.
  logic [1:0]       group_load;
  logic [1:0]       group_clock;
  logic [1:0][6:0]  group_address;

  assign group_address[0] = next_line_pointer[7:1];
  assign group_address[1] = line_pointer[7:1];

  for (genvar g = 0; g < 2; g++) begin : group
    logic                    is_current;
    logic [6:0]              address;
    logic [8*LINE_BYTES-1:0] data;
    logic [LINE_BYTES-1:0]   mask;

    assign is_current    = line_pointer[0] == 1'(g);
    assign group_load[g] = write && (is_current ? current_written : next_written);

    clock_gate gate (
      .clk_in      (clk),
      .enable      (group_load[g]),
      .test_enable (scan_enable),
      .clk_out     (group_clock[g])
    );

    always_ff @(posedge group_clock[g]) begin
      address <= group_address[g];
      data    <= is_current ? current_data : next_data;
      mask    <= is_current ? current_mask : next_mask;
    end

    assign write_address[g] = address;
    assign write_data[g]    = data;
    assign write_mask[g]    = mask;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= '0;
      flush_marked <= 1'b0;
      stop_marked  <= 1'b0;
    end else begin
      write_enable <= group_load;
      flush_marked <= chunk_take && chunk_mark_flush;
      stop_marked  <= chunk_take && chunk_mark_stop;
    end
  end

endmodule
