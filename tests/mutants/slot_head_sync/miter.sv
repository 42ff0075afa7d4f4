// ============================================================================
// miter.sv: merge arbiter against its mutant 23
// ============================================================================

// Miter of merge_arbiter against mutant 23 (slot_head_sync[2] forced to 0
// under shift[3]); inputs are registered on clk as in the design, and every
// output is compared in every step.
module miter
  import dte_pkg::*;
();
  logic clk;
  clock_source u_clock (.clk (clk));

  (* anyseq *) logic                                     free_rst_n;
  (* anyseq *) logic                                     free_scan_enable;
  (* anyseq *) logic [HARTS-1:0][2*MERGE_WIDTH-1:0]      free_position_found;
  (* anyseq *) logic [HARTS-1:0][2*MERGE_WIDTH-1:0][3:0] free_position_excess;
  (* anyseq *) logic [HARTS-1:0][2*MERGE_WIDTH-1:0]      free_position_overflow;
  (* anyseq *) logic [HARTS-1:0][1:0][MESSAGE_BITS-1:0]  free_head_message;
  (* anyseq *) logic                                     free_sync_valid;
  (* anyseq *) logic                                     free_sync_loss;
  (* anyseq *) logic [AGE_BITS-1:0]                      free_sync_sequence;
  (* anyseq *) logic [1:0]                               free_mark_valid;
  (* anyseq *) logic [1:0]                               free_mark_arriving;
  (* anyseq *) logic [1:0][AGE_BITS-1:0]                 free_mark_sequence;
  (* anyseq *) logic                                     free_pack_stall;

  logic                                     rst_n;
  logic                                     scan_enable;
  logic [HARTS-1:0][2*MERGE_WIDTH-1:0]      position_found;
  logic [HARTS-1:0][2*MERGE_WIDTH-1:0][3:0] position_excess;
  logic [HARTS-1:0][2*MERGE_WIDTH-1:0]      position_overflow;
  logic [HARTS-1:0][1:0][MESSAGE_BITS-1:0]  head_message;
  logic                                     sync_valid;
  logic                                     sync_loss;
  logic [AGE_BITS-1:0]                      sync_sequence;
  logic [1:0]                               mark_valid;
  logic [1:0]                               mark_arriving;
  logic [1:0][AGE_BITS-1:0]                 mark_sequence;
  logic                                     pack_stall;

  always @(posedge clk) begin
    rst_n             <= free_rst_n;
    position_found    <= free_position_found;
    position_excess   <= free_position_excess;
    position_overflow <= free_position_overflow;
    head_message      <= free_head_message;
    sync_valid        <= free_sync_valid;
    sync_loss         <= free_sync_loss;
    sync_sequence     <= free_sync_sequence;
    mark_valid        <= free_mark_valid;
    mark_arriving     <= free_mark_arriving;
    mark_sequence     <= free_mark_sequence;
    pack_stall        <= free_pack_stall;
  end

  // Mode func holds scan_enable at 0; SCAN_FREE lets it move, to show that a
  // difference then needs a clock gate's test pin.
`ifdef SCAN_FREE
  always @(posedge clk) scan_enable <= free_scan_enable;
`else
  assign scan_enable = 1'b0;
`endif

  typedef struct packed {
    logic [AGE_BITS-1:0]   start;
    logic [HARTS-1:0][1:0] take;
    logic                  sync_take;
    logic [1:0]            mark_take;
    logic                  chunk_valid;
    logic [CHUNK_BITS-1:0] chunk_data;
    logic [5:0]            chunk_length;
    logic                  chunk_sync;
    logic                  chunk_loss;
    logic                  chunk_mark_flush;
    logic                  chunk_mark_stop;
    logic                  busy;
    logic                  overflow_held;
  } outputs_t;

  outputs_t gold;
  outputs_t gate;

  merge_arbiter u_gold (
    .clk (clk), .rst_n (rst_n), .scan_enable (scan_enable),
    .start (gold.start), .position_found (position_found), .position_excess (position_excess),
    .position_overflow (position_overflow), .head_message (head_message), .take (gold.take),
    .sync_valid (sync_valid), .sync_loss (sync_loss), .sync_sequence (sync_sequence),
    .sync_take (gold.sync_take), .mark_valid (mark_valid), .mark_arriving (mark_arriving),
    .mark_sequence (mark_sequence), .mark_take (gold.mark_take),
    .chunk_valid (gold.chunk_valid), .chunk_data (gold.chunk_data), .chunk_length (gold.chunk_length),
    .chunk_sync (gold.chunk_sync), .chunk_loss (gold.chunk_loss), .chunk_mark_flush (gold.chunk_mark_flush),
    .chunk_mark_stop (gold.chunk_mark_stop), .pack_stall (pack_stall),
    .busy (gold.busy), .overflow_held (gold.overflow_held)
  );

  merge_arbiter_mutant u_gate (
    .clk (clk), .rst_n (rst_n), .scan_enable (scan_enable),
    .start (gate.start), .position_found (position_found), .position_excess (position_excess),
    .position_overflow (position_overflow), .head_message (head_message), .take (gate.take),
    .sync_valid (sync_valid), .sync_loss (sync_loss), .sync_sequence (sync_sequence),
    .sync_take (gate.sync_take), .mark_valid (mark_valid), .mark_arriving (mark_arriving),
    .mark_sequence (mark_sequence), .mark_take (gate.mark_take),
    .chunk_valid (gate.chunk_valid), .chunk_data (gate.chunk_data), .chunk_length (gate.chunk_length),
    .chunk_sync (gate.chunk_sync), .chunk_loss (gate.chunk_loss), .chunk_mark_flush (gate.chunk_mark_flush),
    .chunk_mark_stop (gate.chunk_mark_stop), .pack_stall (pack_stall),
    .busy (gate.busy), .overflow_held (gate.overflow_held)
  );

  always @* assert (gold == gate);

endmodule
