// ============================================================================
// merge_arbiter.sv: oldest-first selection of lane heads into chunks
// ============================================================================

module merge_arbiter
  import dte_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     scan_enable,

  // Lane stream positions before the pops of this cycle, heads after them
  output logic [AGE_BITS-1:0]                      start,
  input  logic [HARTS-1:0][2*MERGE_WIDTH-1:0]      position_found,
  input  logic [HARTS-1:0][2*MERGE_WIDTH-1:0][3:0] position_excess,
  input  logic [HARTS-1:0][2*MERGE_WIDTH-1:0]      position_overflow,
  input  logic [HARTS-1:0][1:0][MESSAGE_BITS-1:0]  head_message,
  output logic [HARTS-1:0][1:0]                    take,

  // Sync message and marks (0 flush, 1 stop)
  input  logic                                     sync_valid,
  input  logic                                     sync_loss,
  input  logic [AGE_BITS-1:0]                      sync_sequence,
  output logic                                     sync_take,
  input  logic [1:0]                               mark_valid,
  input  logic [1:0]                               mark_arriving,
  input  logic [1:0][AGE_BITS-1:0]                 mark_sequence,
  output logic [1:0]                               mark_take,

  // Packer
  output logic                                     chunk_valid,
  output logic [CHUNK_BITS-1:0]                    chunk_data,
  output logic [5:0]                               chunk_length,
  output logic                                     chunk_sync,
  output logic                                     chunk_loss,
  output logic                                     chunk_mark_flush,
  output logic                                     chunk_mark_stop,
  input  logic                                     pack_stall,

  // Status
  output logic                                     busy,
  output logic                                     overflow_held
);

  // The next selection starts up to MERGE_WIDTH messages past the snapshot,
  // so the snapshot holds twice that many, and one more for the mark.
  localparam int INDICES = 2 * MERGE_WIDTH;

  localparam logic [MESSAGE_BITS-1:0] SYNC_MESSAGE = MESSAGE_BITS'(KIND_SYNC);

  // --------------------------------------------------------------------------
  // E4a stream positions
  // --------------------------------------------------------------------------

  // Every message carries its number in the stream, so the message at
  // position i of the remaining stream is the one numbered start + i. Each
  // lane reports the positions that it holds. A message that is not in any
  // lane window has no position here, and the selection ends before it.
  logic [INDICES-1:0][AGE_BITS-1:0]     position_number;
  logic [INDICES-1:0]                   sync_at_position;
  logic [INDICES-1:0]                   found;
  logic [INDICES-1:0][HARTS-1:0]        found_lane;
  logic [INDICES-1:0][3:0]              found_excess;
  logic [INDICES-1:0]                   found_overflow;

  always_comb begin
    for (int i = 0; i < INDICES; i++) begin
      position_number[i]  = start + AGE_BITS'(i);
      sync_at_position[i] = sync_valid & (sync_sequence == position_number[i]);
      found[i]            = sync_at_position[i];
      found_excess[i]     = '0;
      found_overflow[i]   = 1'b0;
      for (int h = 0; h < HARTS; h++) begin
        found_lane[i][h]   = position_found[h][i];
        found[i]          |= position_found[h][i];
        found_excess[i]   |= position_excess[h][i];
        found_overflow[i] |= position_overflow[h][i];
      end
    end
  end

  // Adjacent positions are summed here, so the budget check of the next
  // cycle adds half as many terms.
  logic [INDICES-2:0][4:0] found_pair;

  always_comb begin
    for (int i = 0; i < INDICES - 1; i++) begin
      found_pair[i] = 5'(found_excess[i]) + 5'(found_excess[i+1]);
    end
  end

  // A lane shows only two heads, so a selection from position n can reach
  // position n + r only while that message is one of the first two of its
  // lane from n on. head_second marks the second.
  logic [MERGE_WIDTH:0][MERGE_WIDTH-1:0] reachable;
  logic [MERGE_WIDTH:0][MERGE_WIDTH-1:0] head_second;

  always_comb begin
    for (int n = 0; n <= MERGE_WIDTH; n++) begin
      for (int r = 0; r < MERGE_WIDTH; r++) begin
        logic [HARTS-1:0] seen_once;
        logic [HARTS-1:0] seen_twice;
        seen_once  = '0;
        seen_twice = '0;
        for (int i = n; i < n + r; i++) begin
          seen_twice |= seen_once & found_lane[i];
          seen_once  |= found_lane[i];
        end
        reachable[n][r]   = ~|(seen_twice & found_lane[n+r]);
        head_second[n][r] = |(seen_once & found_lane[n+r]);
      end
    end
  end

  // A mark covers every message numbered below its own number.
  logic [1:0]                mark_stable;
  logic [1:0][INDICES:0]     covered;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      logic [AGE_BITS-1:0] mark_offset;
      mark_offset    = mark_sequence[m] - start;
      mark_stable[m] = mark_valid[m] & ~mark_arriving[m] & ~mark_take[m];
      for (int i = 0; i <= INDICES; i++) begin
        covered[m][i] = mark_offset > AGE_BITS'(i);
      end
    end
  end

  // --------------------------------------------------------------------------
  // E4a snapshot registers
  // --------------------------------------------------------------------------

  logic [INDICES-1:0]                    snap_found;
  logic [INDICES-1:0][HARTS-1:0]         snap_lane;
  logic [INDICES-1:0][3:0]               snap_excess;
  logic [INDICES-2:0][4:0]               snap_pair;
  logic [INDICES-1:0]                    snap_overflow;
  logic [INDICES-1:0]                    snap_sync;
  logic                                  snap_loss;
  logic [MERGE_WIDTH:0][MERGE_WIDTH-1:0] snap_reachable;
  logic [MERGE_WIDTH:0][MERGE_WIDTH-1:0] snap_second;
  logic [1:0]                            snap_mark;
  logic [1:0][INDICES:0]                 snap_covered;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_found <= '0;
      snap_mark  <= '0;
    end else begin
      snap_found <= found;
      snap_mark  <= mark_stable;
    end
  end

  always_ff @(posedge clk) begin
    snap_lane      <= found_lane;
    snap_excess    <= found_excess;
    snap_pair      <= found_pair;
    snap_overflow  <= found_overflow;
    snap_sync      <= sync_at_position;
    snap_loss      <= sync_loss;
    snap_reachable <= reachable;
    snap_second    <= head_second;
    snap_covered   <= covered;
  end

  // --------------------------------------------------------------------------
  // E4b slots
  // --------------------------------------------------------------------------

  // The snapshot was taken before the previous selection, which took the
  // first shift positions of it (shift is one-hot). Slot r therefore holds
  // snapshot position shift + r. Messages that reached the windows since
  // are numbered above every message in the snapshot, and a selection stops
  // at the first position that the snapshot lacks, so none is passed over.
  logic [MERGE_WIDTH:0]               shift;

  logic [MERGE_WIDTH-1:0]             slot_found;
  logic [MERGE_WIDTH-1:0][HARTS-1:0]  slot_lane;
  logic [MERGE_WIDTH-1:0][3:0]        slot_excess;
  logic [MERGE_WIDTH-2:0][4:0]        slot_pair;
  logic [MERGE_WIDTH-1:0]             slot_overflow;
  logic [MERGE_WIDTH-1:0]             slot_sync;
  logic [MERGE_WIDTH-1:0]             slot_reachable;
  logic [MERGE_WIDTH-1:0]             slot_second;
  logic [1:0][MERGE_WIDTH:0]          slot_covered;

  always_comb begin
    slot_found     = '0;
    slot_lane      = '0;
    slot_excess    = '0;
    slot_pair      = '0;
    slot_overflow  = '0;
    slot_sync      = '0;
    slot_reachable = '0;
    slot_second    = '0;
    slot_covered   = '0;
    for (int n = 0; n <= MERGE_WIDTH; n++) begin
      for (int r = 0; r < MERGE_WIDTH; r++) begin
        if (shift[n]) begin
          slot_found[r]     |= snap_found[n+r];
          slot_lane[r]      |= snap_lane[n+r];
          slot_excess[r]    |= snap_excess[n+r];
          if (r < MERGE_WIDTH - 1) begin
            slot_pair[r] |= snap_pair[n+r];
          end
          slot_overflow[r]  |= snap_overflow[n+r];
          slot_sync[r]      |= snap_sync[n+r];
          slot_reachable[r] |= snap_reachable[n][r];
          slot_second[r]    |= snap_second[n][r];
        end
      end
      for (int m = 0; m < 2; m++) begin
        for (int r = 0; r <= MERGE_WIDTH; r++) begin
          if (shift[n]) begin
            slot_covered[m][r] |= snap_covered[m][n+r];
          end
        end
      end
    end
  end

  // A sync message starts its chunk, and a loss sync has it to itself. A
  // mark ends the chunk after the last message that it covers.
  logic [1:0]                  mark_live;
  logic [MERGE_WIDTH-1:0]      slot_open;
  logic [MERGE_WIDTH-1:0]      slot_taken;
  logic [MERGE_WIDTH-1:0][5:0] slot_end;

  // Nothing is taken while the packer stalls, so the registers fed from the
  // takes need no enable.
  logic advance;

  assign advance   = ~pack_stall;
  assign mark_live = snap_mark & ~mark_take & ~mark_arriving & {2{advance}};

  always_comb begin
    for (int r = 0; r < MERGE_WIDTH; r++) begin
      slot_open[r] = slot_found[r] & slot_reachable[r] & advance;
      if (r > 0) begin
        slot_open[r] &= ~slot_sync[r] & ~(slot_sync[0] & snap_loss);
      end
      for (int m = 0; m < 2; m++) begin
        slot_open[r] &= ~mark_live[m] | slot_covered[m][r];
      end
    end
  end

  // Every message has at least 4 bytes, so the budget is checked on the
  // bytes beyond those 4, which keeps the sums narrow. A loss sync counts as
  // 4 bytes here and closes the chunk by the rule above.
  logic [MERGE_WIDTH-1:0][6:0] slot_excess_end;

  always_comb begin
    for (int r = 0; r < MERGE_WIDTH; r++) begin
      slot_excess_end[r] = (r % 2 == 0) ? 7'(slot_excess[r]) : '0;
      for (int j = 0; j + 1 <= r; j += 2) begin
        slot_excess_end[r] += 7'(slot_pair[j]);
      end
    end
  end

  always_comb begin
    logic open;
    open = 1'b1;
    for (int r = 0; r < MERGE_WIDTH; r++) begin
      open          = open & slot_open[r];
      slot_taken[r] = open & (slot_excess_end[r] <= 7'(LINE_BYTES - 4 * (r + 1)));
      slot_end[r]   = 6'(slot_excess_end[r] + 7'(4 * (r + 1)));
    end
  end

  // A mark goes out once every message that it covers is taken. It is the
  // last item of its chunk, and never shares one with a loss sync.
  logic [1:0] mark_reached;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      mark_reached[m] = mark_live[m] & ~slot_covered[m][MERGE_WIDTH]
                      & ~(slot_taken[0] & slot_sync[0] & snap_loss);
      for (int r = 0; r < MERGE_WIDTH; r++) begin
        mark_reached[m] &= ~slot_covered[m][r] | slot_taken[r];
      end
    end
  end

  // --------------------------------------------------------------------------
  // E4b takes
  // --------------------------------------------------------------------------

  // The lanes pop the registered takes at the next edge and present their
  // heads after those pops, so head j of a lane is its j-th message from the
  // snapshot position of the current shift on.
  logic [HARTS-1:0][1:0] head_taken;
  logic [MERGE_WIDTH:0]  next_shift;

  always_comb begin
    for (int h = 0; h < HARTS; h++) begin
      head_taken[h] = '0;
      for (int r = 0; r < MERGE_WIDTH; r++) begin
        head_taken[h][0] |= slot_taken[r] & slot_lane[r][h] & ~slot_second[r];
        head_taken[h][1] |= slot_taken[r] & slot_lane[r][h] & slot_second[r];
      end
    end


    next_shift[0] = ~slot_taken[0];
    for (int r = 1; r < MERGE_WIDTH; r++) begin
      next_shift[r] = slot_taken[r-1] & ~slot_taken[r];
    end
    next_shift[MERGE_WIDTH] = slot_taken[MERGE_WIDTH-1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take      <= '0;
      sync_take <= 1'b0;
      mark_take <= '0;
      shift     <= (MERGE_WIDTH+1)'(1);
    end else begin
      take      <= head_taken;
      sync_take <= slot_taken[0] & slot_sync[0];
      mark_take <= mark_reached;
      shift     <= next_shift;
    end
  end

  // Slot messages
  logic [MERGE_WIDTH-1:0][HARTS-1:0][1:0]   slot_head;
  logic [MERGE_WIDTH-1:0]                   slot_head_sync;
  logic [MERGE_WIDTH-1:0][MESSAGE_BITS-1:0] slot_message;

  always_comb begin
    slot_head      = '0;
    slot_head_sync = '0;
    for (int n = 0; n <= MERGE_WIDTH; n++) begin
      for (int r = 0; r < MERGE_WIDTH; r++) begin
        if (shift[n]) begin
          slot_head_sync[r] |= snap_sync[n+r];
          for (int h = 0; h < HARTS; h++) begin
            slot_head[r][h][0] |= snap_lane[n+r][h] & ~snap_second[n][r];
            slot_head[r][h][1] |= snap_lane[n+r][h] & snap_second[n][r];
          end
        end
      end
    end

    for (int r = 0; r < MERGE_WIDTH; r++) begin
      slot_message[r] = slot_head_sync[r] ? SYNC_MESSAGE : '0;
      for (int h = 0; h < HARTS; h++) begin
        for (int j = 0; j < 2; j++) begin
          slot_message[r] |= slot_head[r][h][j] ? head_message[h][j] : '0;
        end
      end
    end
  end

  logic [AGE_BITS-1:0] next_start;

  always_comb begin
    next_start = '0;
    for (int n = 0; n <= MERGE_WIDTH; n++) begin
      next_start |= next_shift[n] ? position_number[n] : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start <= '0;
    end else begin
      start <= next_start;
    end
  end

  // --------------------------------------------------------------------------
  // E4b select registers
  // --------------------------------------------------------------------------

  logic [MERGE_WIDTH-1:0]                   select_valid;
  logic [MERGE_WIDTH-1:0][MESSAGE_BITS-1:0] select_message;
  logic [MERGE_WIDTH-1:0][5:0]              select_end;
  logic                                     select_sync;
  logic                                     select_loss;
  logic [1:0]                               select_mark;
  logic                                     select_overflow;
  logic                                     loss_taken;

  assign loss_taken = slot_taken[0] & slot_sync[0] & snap_loss;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid    <= '0;
      select_sync     <= 1'b0;
      select_loss     <= 1'b0;
      select_mark     <= '0;
      select_overflow <= 1'b0;
    end else if (advance) begin
      select_valid    <= slot_taken & ~MERGE_WIDTH'(loss_taken);
      select_sync     <= slot_taken[0] & slot_sync[0] & ~snap_loss;
      select_loss     <= loss_taken;
      select_mark     <= mark_reached;
      select_overflow <= |(slot_taken & slot_overflow);
    end
  end

  logic select_clock;

  clock_gate u_select_gate (
    .clk_in      (clk),
    .enable      (advance & |snap_found),
    .test_enable (scan_enable),
    .clk_out     (select_clock)
  );

  always_ff @(posedge select_clock) begin
    select_message <= slot_message;
    select_end     <= slot_end;
  end

  // --------------------------------------------------------------------------
  // E5 crossbar
  // --------------------------------------------------------------------------

  logic chunk_busy;
  logic chunk_overflow;

  merge_crossbar u_crossbar (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_enable      (scan_enable),
    .advance          (advance),
    .slot_valid       (select_valid),
    .slot_message     (select_message),
    .slot_end         (select_end),
    .sync             (select_sync),
    .loss             (select_loss),
    .mark             (select_mark),
    .overflow         (select_overflow),
    .chunk_valid      (chunk_valid),
    .chunk_data       (chunk_data),
    .chunk_length     (chunk_length),
    .chunk_sync       (chunk_sync),
    .chunk_loss       (chunk_loss),
    .chunk_mark_flush (chunk_mark_flush),
    .chunk_mark_stop  (chunk_mark_stop),
    .busy             (chunk_busy),
    .overflow_held    (chunk_overflow)
  );

  assign busy          = |select_valid | select_loss | chunk_busy;
  assign overflow_held = select_overflow | chunk_overflow;

endmodule
