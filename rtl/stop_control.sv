// ============================================================================
// stop_control.sv: sequence numbers, sync requests, flush and stop marks
// ============================================================================

module stop_control
  import dte_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  // Requests
  input  logic                                 sync_request,
  input  logic                                 atb_sync_toggle,
  input  logic                                 atb_restart,
  input  logic                                 flush_request,
  input  logic                                 ctl_stop,

  // Lanes
  input  logic [HARTS-1:0][1:0]                lane_count,
  output logic [HARTS-1:0][AGE_BITS-1:0]       sequence_base,
  input  logic                                 overflow_pending,
  output logic                                 admit_enable,
  output logic                                 mark_now,
  output logic                                 sync_now,
  output logic                                 sync_clear,

  // Merge
  output logic                                 sync_valid,
  output logic                                 sync_loss,
  output logic [AGE_BITS-1:0]                  sync_sequence,
  input  logic                                 sync_take,
  output logic [1:0]                           mark_valid,
  output logic [1:0]                           mark_arriving,
  output logic [1:0][AGE_BITS-1:0]             mark_sequence,
  input  logic [1:0]                           mark_take,
  output logic                                 sync_busy,

  // Packer
  input  logic                                 chunk_valid,
  input  logic                                 chunk_sync,
  input  logic                                 chunk_loss,
  input  logic                                 pack_stall,
  input  logic                                 flush_marked,
  input  logic                                 stop_marked,
  input  logic                                 flush_sent,
  input  logic                                 stop_sent,

  // Status
  output logic                                 ctl_stopped,
  output logic                                 ctl_overflow,
  output logic                                 flush_done,
  output logic                                 marked
);

  // --------------------------------------------------------------------------
  // Request edges
  // --------------------------------------------------------------------------

  logic stop_sample;
  logic stop_previous;
  logic flush_previous;
  logic request_previous;
  logic toggle_previous;
  logic running;

  // ctl_stop is a port, so it is registered at E0 beside the records.
  always_ff @(posedge clk) begin
    stop_sample <= ctl_stop;
  end

  // The toggle follows its input through reset, so that a level left from
  // before the reset is not taken for a request.
  always_ff @(posedge clk) begin
    toggle_previous <= atb_sync_toggle;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stop_previous    <= 1'b0;
      flush_previous   <= 1'b0;
      request_previous <= 1'b0;
      running          <= 1'b0;
    end else begin
      stop_previous    <= stop_sample;
      flush_previous   <= flush_request;
      request_previous <= sync_request;
      running          <= 1'b1;
    end
  end

  logic [1:0] mark_set;
  logic       sync_asked;

  assign mark_set[0] = flush_request & ~flush_previous;
  assign mark_set[1] = stop_sample & ~stop_previous;
  assign sync_asked  = (sync_request & ~request_previous) | (atb_sync_toggle ^ toggle_previous);

  // The record sampled with the first high ctl_stop is still admitted and
  // covered by the stop mark.
  assign admit_enable = running & ~(stop_sample & stop_previous);
  assign mark_now     = |mark_set;

  // --------------------------------------------------------------------------
  // Sync requests
  // --------------------------------------------------------------------------

  // A loss sync is owed from reset on. While a sync message is on its way to
  // the packer, new requests wait, and a sync and a loss sync that both wait
  // act as one loss sync.
  logic sync_act;
  logic sync_wanted;
  logic loss_wanted;
  logic sync_sent;

  assign sync_act  = ~sync_busy & (sync_wanted | loss_wanted);
  assign sync_sent = chunk_valid & (chunk_sync | chunk_loss) & ~pack_stall;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_wanted <= 1'b0;
      loss_wanted <= 1'b1;
      sync_busy   <= 1'b0;
    end else begin
      sync_wanted <= (sync_wanted & ~sync_act) | sync_asked;
      loss_wanted <= (loss_wanted & ~sync_act) | atb_restart;
      if (sync_act) begin
        sync_busy <= 1'b1;
      end else if (sync_sent) begin
        sync_busy <= 1'b0;
      end
    end
  end

  // Sync pipeline, E1 to E3 beside the records
  logic sync_e1_valid;
  logic sync_e1_loss;
  logic sync_e2_valid;
  logic sync_e2_loss;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_e1_valid <= 1'b0;
      sync_e2_valid <= 1'b0;
      sync_valid    <= 1'b0;
    end else begin
      sync_e1_valid <= sync_act;
      sync_e2_valid <= sync_e1_valid;
      if (sync_e2_valid) begin
        sync_valid <= 1'b1;
      end else if (sync_take) begin
        sync_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    sync_e1_loss <= loss_wanted;
    sync_e2_loss <= sync_e1_loss;
    if (sync_e2_valid) begin
      sync_loss <= sync_e2_loss;
    end
  end

  assign sync_now   = sync_act;
  assign sync_clear = sync_e1_valid;

  // --------------------------------------------------------------------------
  // Marks
  // --------------------------------------------------------------------------

  // A mark that arrives while one of its kind still waits replaces it, since
  // the newer mark covers everything the older one does.
  logic [1:0] mark_e1_valid;
  logic [1:0] mark_e2_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_e1_valid <= '0;
      mark_e2_valid <= '0;
      mark_valid    <= '0;
    end else begin
      mark_e1_valid <= mark_set;
      mark_e2_valid <= mark_e1_valid;
      mark_valid    <= mark_e2_valid | (mark_valid & ~mark_take);
    end
  end

  assign mark_arriving = mark_e2_valid;

  // Every mark taken by the merge reaches the packer, which passes it on to
  // the burst FIFO as flush_marked or stop_marked, and marks are never
  // merged past the take. A report from the burst FIFO belongs to the newest
  // mark of its kind only while no later mark is still on its way, so that
  // the line of an older, replaced or abandoned mark answers no request.
  logic [1:0][1:0] marks_travelling;
  logic [1:0]      mark_on_way;
  logic [1:0]      mark_landed;

  assign mark_landed = {stop_marked, flush_marked};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marks_travelling <= '0;
    end else begin
      for (int m = 0; m < 2; m++) begin
        marks_travelling[m] <= marks_travelling[m] + 2'(mark_take[m]) - 2'(mark_landed[m]);
      end
    end
  end

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      mark_on_way[m] = mark_set[m] | mark_e1_valid[m] | mark_e2_valid[m] | mark_valid[m]
                     | (marks_travelling[m] != 2'd0);
    end
  end

  // --------------------------------------------------------------------------
  // Sequence numbers
  // --------------------------------------------------------------------------

  // Every message is numbered in stream order as it enters the merge, at the
  // E3 edge. The sync message of the edge comes first, then each lane in
  // turn, and a mark covers every number below the one after the edge.
  logic [AGE_BITS-1:0] next_sequence;
  logic [AGE_BITS-1:0] edge_end;

  always_comb begin
    logic [AGE_BITS-1:0] number;
    number = next_sequence + AGE_BITS'(sync_e2_valid);
    for (int h = 0; h < HARTS; h++) begin
      sequence_base[h] = number;
      number           = number + AGE_BITS'(lane_count[h]);
    end
    edge_end = number;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_sequence <= '0;
    end else begin
      next_sequence <= edge_end;
    end
  end

  always_ff @(posedge clk) begin
    if (sync_e2_valid) begin
      sync_sequence <= next_sequence;
    end
    for (int m = 0; m < 2; m++) begin
      if (mark_e2_valid[m]) begin
        mark_sequence[m] <= edge_end;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  // A request raised in the cycle of a report has its mark on the way, and a
  // stop counts only while its ctl_stop sample is high, so a report answers
  // the request whose mark produced it.
  logic flush_answer;
  logic stop_answer;
  logic [1:0] waiting;

  assign flush_answer = flush_sent & ~mark_on_way[0];
  assign stop_answer  = stop_sent & stop_sample & ~mark_on_way[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_done   <= 1'b0;
      ctl_stopped  <= 1'b0;
      ctl_overflow <= 1'b0;
      waiting      <= '0;
    end else begin
      flush_done   <= flush_request & (flush_done | flush_answer);
      ctl_stopped  <= ctl_stop & (ctl_stopped | stop_answer);
      ctl_overflow <= overflow_pending;
      waiting[0]   <= flush_request & ~(flush_done | flush_answer);
      waiting[1]   <= stop_sample & ~(ctl_stopped | stop_answer);
    end
  end

  assign marked = |waiting;

endmodule
