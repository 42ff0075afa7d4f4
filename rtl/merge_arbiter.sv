// ============================================================================
// merge_arbiter.sv: oldest-first selection of lane heads into chunks
// ============================================================================

module merge_arbiter
  import dte_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     scan_enable,

  // Lane heads
  input  logic [HARTS-1:0][1:0]                    head_valid,
  input  logic [HARTS-1:0][1:0]                    head_overflow,
  input  logic [HARTS-1:0][1:0][AGE_BITS-1:0]      head_age,
  input  logic [HARTS-1:0][1:0][LENGTH_BITS-1:0]   head_length,
  input  logic [HARTS-1:0][1:0][MESSAGE_BITS-1:0]  head_message,
  input  logic [HARTS-1:0]                         third_valid,
  input  logic [HARTS-1:0][AGE_BITS-1:0]           third_age,
  output logic [HARTS-1:0][1:0]                    take,

  // Sync message and marks (0 flush, 1 stop)
  input  logic                                     sync_valid,
  input  logic                                     sync_loss,
  input  logic [AGE_BITS-1:0]                      sync_age,
  output logic                                     sync_take,
  input  logic [1:0]                               mark_valid,
  input  logic [1:0][AGE_BITS-1:0]                 mark_age,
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

  // Candidate 0 is the sync message, candidate 1 + 2h + k is head k of lane h.
  // Candidate order breaks age ties exactly as the stream requires.
  localparam int CANDIDATES = 1 + 2 * HARTS;
  localparam int RANK_BITS  = $clog2(CANDIDATES);
  localparam int END_BITS   = 8;

  localparam logic [MESSAGE_BITS-1:0] SYNC_MESSAGE = MESSAGE_BITS'(KIND_SYNC);

  // a is strictly older than b, modulo the age width
  function automatic logic ahead(input logic [AGE_BITS-1:0] a, input logic [AGE_BITS-1:0] b);
    logic [AGE_BITS-1:0] difference;
    difference = a - b;
    return difference[AGE_BITS-1];
  endfunction

  function automatic int lane_of(input int candidate);
    return (candidate - 1) / 2;
  endfunction

  // --------------------------------------------------------------------------
  // Candidates
  // --------------------------------------------------------------------------

  logic [CANDIDATES-1:0]                   valid;
  logic [CANDIDATES-1:0]                   overflow;
  logic [CANDIDATES-1:0][AGE_BITS-1:0]     age;
  logic [CANDIDATES-1:0][END_BITS-1:0]     cost;
  logic [CANDIDATES-1:0][MESSAGE_BITS-1:0] content;

  // A loss sync costs a whole line, so nothing joins it in its chunk.
  always_comb begin
    valid[0]    = sync_valid;
    overflow[0] = 1'b0;
    age[0]      = sync_age;
    cost[0]     = sync_loss ? END_BITS'(LINE_BYTES) : END_BITS'(4);
    content[0]  = SYNC_MESSAGE;
    for (int h = 0; h < HARTS; h++) begin
      for (int k = 0; k < 2; k++) begin
        valid[1+2*h+k]    = head_valid[h][k];
        overflow[1+2*h+k] = head_overflow[h][k];
        age[1+2*h+k]      = head_age[h][k];
        cost[1+2*h+k]     = END_BITS'(head_length[h][k]);
        content[1+2*h+k]  = head_message[h][k];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Age order
  // --------------------------------------------------------------------------

  // precedes[j][i]: candidate j goes ahead of candidate i
  logic [CANDIDATES-1:0][CANDIDATES-1:0] precedes;

  always_comb begin
    precedes = '0;
    for (int i = 1; i < CANDIDATES; i++) begin
      for (int j = 0; j < i; j++) begin
        if (j > 0 && lane_of(j) == lane_of(i)) begin
          precedes[j][i] = 1'b1;
        end else begin
          precedes[j][i] = ~ahead(age[i], age[j]);
        end
        precedes[i][j] = ~precedes[j][i];
      end
    end
  end

  logic [CANDIDATES-1:0][RANK_BITS-1:0]      rank;
  logic [MERGE_WIDTH-1:0][CANDIDATES-1:0]    at_rank;

  always_comb begin
    for (int i = 0; i < CANDIDATES; i++) begin
      rank[i] = '0;
      for (int j = 0; j < CANDIDATES; j++) begin
        rank[i] += RANK_BITS'(valid[j] & precedes[j][i]);
      end
    end
    for (int r = 0; r < MERGE_WIDTH; r++) begin
      for (int i = 0; i < CANDIDATES; i++) begin
        at_rank[r][i] = valid[i] & (rank[i] == RANK_BITS'(r));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Byte budget
  // --------------------------------------------------------------------------

  logic [MERGE_WIDTH-1:0][END_BITS-1:0] rank_cost;
  logic [MERGE_WIDTH-1:0][END_BITS-1:0] rank_end;
  logic [MERGE_WIDTH-1:0]               fits;

  always_comb begin
    for (int r = 0; r < MERGE_WIDTH; r++) begin
      rank_cost[r] = '0;
      for (int i = 0; i < CANDIDATES; i++) begin
        rank_cost[r] |= at_rank[r][i] ? cost[i] : '0;
      end
    end
    for (int r = 0; r < MERGE_WIDTH; r++) begin
      rank_end[r] = '0;
      for (int q = 0; q <= r; q++) begin
        rank_end[r] += rank_cost[q];
      end
      fits[r] = rank_end[r] <= END_BITS'(LINE_BYTES);
    end
  end

  // --------------------------------------------------------------------------
  // Prefix limits
  // --------------------------------------------------------------------------

  // A lane's third entry is not visible, so once both of its heads are
  // taken nothing younger than that entry may follow them.
  logic [HARTS-1:0][CANDIDATES-1:0] third_before;
  logic [1:0][CANDIDATES-1:0]       mark_before;

  always_comb begin
    for (int h = 0; h < HARTS; h++) begin
      third_before[h][0] = ahead(third_age[h], age[0]);
      for (int i = 1; i < CANDIDATES; i++) begin
        if (lane_of(i) == h) begin
          third_before[h][i] = 1'b0;
        end else if (lane_of(i) < h) begin
          third_before[h][i] = ahead(third_age[h], age[i]);
        end else begin
          third_before[h][i] = ~ahead(age[i], third_age[h]);
        end
      end
    end
    for (int m = 0; m < 2; m++) begin
      for (int i = 0; i < CANDIDATES; i++) begin
        mark_before[m][i] = ahead(mark_age[m], age[i]);
      end
    end
  end

  logic [CANDIDATES-1:0] eligible;
  logic [HARTS-1:0]      lane_full;
  logic                  sync_stops;
  logic [CANDIDATES-1:0] blocked;
  logic [CANDIDATES-1:0] taken;

  always_comb begin
    for (int i = 0; i < CANDIDATES; i++) begin
      eligible[i] = 1'b0;
      for (int r = 0; r < MERGE_WIDTH; r++) begin
        eligible[i] |= at_rank[r][i] & fits[r];
      end
    end

    for (int h = 0; h < HARTS; h++) begin
      lane_full[h] = third_valid[h] & eligible[2+2*h];
    end

    // A sync message starts its chunk, so one behind older messages waits
    // and holds back everything younger.
    sync_stops = sync_valid & (sync_loss | (rank[0] != '0));

    for (int i = 0; i < CANDIDATES; i++) begin
      blocked[i] = 1'b0;
      for (int h = 0; h < HARTS; h++) begin
        blocked[i] |= lane_full[h] & third_before[h][i];
      end
      for (int m = 0; m < 2; m++) begin
        blocked[i] |= mark_valid[m] & mark_before[m][i];
      end
      if (i == 0) begin
        blocked[i] |= rank[0] != '0;
      end else begin
        blocked[i] |= sync_stops & precedes[0][i];
      end
      taken[i] = eligible[i] & ~blocked[i];
    end
  end

  // A mark goes out once every message at or before its age is taken. It is
  // the last item of its chunk, and never shares one with a loss sync.
  logic [1:0] mark_reached;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      mark_reached[m] = mark_valid[m];
      for (int i = 0; i < CANDIDATES; i++) begin
        mark_reached[m] &= ~(valid[i] & ~mark_before[m][i] & ~taken[i]);
      end
      for (int h = 0; h < HARTS; h++) begin
        mark_reached[m] &= ~(third_valid[h] & ~ahead(mark_age[m], third_age[h]));
      end
      mark_reached[m] &= ~(sync_valid & sync_loss & ~mark_before[m][0]);
    end
  end

  logic advance;

  assign advance = ~pack_stall;

  always_comb begin
    for (int h = 0; h < HARTS; h++) begin
      for (int k = 0; k < 2; k++) begin
        take[h][k] = taken[1+2*h+k] & advance;
      end
    end
  end

  assign sync_take = taken[0] & advance;
  assign mark_take = mark_reached & {2{advance}};

  // --------------------------------------------------------------------------
  // E4 select registers
  // --------------------------------------------------------------------------

  logic [MERGE_WIDTH-1:0]                   slot_valid;
  logic [MERGE_WIDTH-1:0][MESSAGE_BITS-1:0] slot_message;

  always_comb begin
    for (int r = 0; r < MERGE_WIDTH; r++) begin
      slot_valid[r]   = |(at_rank[r] & taken);
      slot_message[r] = '0;
      for (int i = 0; i < CANDIDATES; i++) begin
        slot_message[r] |= at_rank[r][i] ? content[i] : '0;
      end
    end
    slot_valid[0] &= ~(taken[0] & sync_loss);
  end

  logic [MERGE_WIDTH-1:0]                   select_valid;
  logic [MERGE_WIDTH-1:0][MESSAGE_BITS-1:0] select_message;
  logic [MERGE_WIDTH-1:0][5:0]              select_end;
  logic                                     select_sync;
  logic                                     select_loss;
  logic [1:0]                               select_mark;
  logic                                     select_overflow;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid    <= '0;
      select_sync     <= 1'b0;
      select_loss     <= 1'b0;
      select_mark     <= '0;
      select_overflow <= 1'b0;
    end else if (advance) begin
      select_valid    <= slot_valid;
      select_sync     <= taken[0] & ~sync_loss;
      select_loss     <= taken[0] & sync_loss;
      select_mark     <= mark_reached;
      select_overflow <= |(taken & overflow);
    end
  end

  logic select_clock;

  clock_gate u_select_gate (
    .clk_in      (clk),
    .enable      (advance & |valid),
    .test_enable (scan_enable),
    .clk_out     (select_clock)
  );

  always_ff @(posedge select_clock) begin
    for (int r = 0; r < MERGE_WIDTH; r++) begin
      select_message[r] <= slot_message[r];
      select_end[r]     <= rank_end[r][5:0];
    end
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
