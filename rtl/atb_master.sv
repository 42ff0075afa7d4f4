// ============================================================================
// atb_master.sv: ATB beat register, flush handshake and sync request
// ============================================================================

module atb_master
  import dte_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   peer_rst_n,
  input  logic                   scan_enable,

  input  logic                   read_valid,
  input  logic [127:0]           read_data,
  input  logic [ATB_ID_BITS-1:0] read_id,
  output logic                   read_take,
  output logic                   read_release,

  input  logic                   flush_done,

  output logic [127:0]           atb_data,
  output logic [3:0]             atb_bytes,
  output logic [ATB_ID_BITS-1:0] atb_id,
  output logic                   atb_valid,
  input  logic                   atb_ready,
  input  logic                   atb_afvalid,
  output logic                   atb_afready,
  output logic                   atb_flush_request,
  input  logic                   atb_syncreq,
  output logic                   atb_sync_toggle
);

  // --------------------------------------------------------------------------
  // Beat register
  // --------------------------------------------------------------------------

  logic load;
  logic accept;
  logic beat_clock;
  logic owned;

  assign load         = read_valid && (!atb_valid || atb_ready);
  assign accept       = atb_valid && atb_ready;
  assign read_take    = load;
  assign read_release = accept && owned;
  assign atb_bytes    = 4'd15;

  clock_gate beat_gate (
    .clk_in      (clk),
    .enable      (load),
    .test_enable (scan_enable),
    .clk_out     (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    atb_data <= read_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      atb_id <= '0;
    end else if (load) begin
      atb_id <= read_id;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      atb_valid <= 1'b0;
    end else begin
      atb_valid <= load || (atb_valid && !atb_ready);
    end
  end

  // A beat held across a core reset is still sent, but its FIFO entry is
  // gone, so its acceptance must not move the release pointer.
  always_ff @(posedge clk) begin
    if (!rst_n || !peer_rst_n) begin
      owned <= 1'b0;
    end else if (load) begin
      owned <= 1'b1;
    end else if (accept) begin
      owned <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Sync request
  // --------------------------------------------------------------------------

  // The samples run through reset, so a level that is already high when the
  // reset ends is not taken for a rising edge.
  logic syncreq_sample;
  logic syncreq_previous;

  always_ff @(posedge clk) begin
    syncreq_sample   <= atb_syncreq;
    syncreq_previous <= syncreq_sample;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      atb_sync_toggle <= 1'b0;
    end else if (syncreq_sample && !syncreq_previous) begin
      atb_sync_toggle <= !atb_sync_toggle;
    end
  end

  // --------------------------------------------------------------------------
  // Flush handshake
  // --------------------------------------------------------------------------

  logic flush_done_synced;
  logic flush_done_previous;

  // The request leaves clk_atb from a register, so that its path to the
  // clk_core synchronizer does not carry the port's input delay.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      atb_flush_request <= 1'b0;
    end else begin
      atb_flush_request <= atb_afvalid;
    end
  end

  sync_2ff flush_sync (
    .clk (clk),
    .d   (flush_done),
    .q   (flush_done_synced)
  );

  always_ff @(posedge clk) begin
    flush_done_previous <= flush_done_synced;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      atb_afready <= 1'b0;
    end else begin
      atb_afready <= flush_done_synced && !flush_done_previous && atb_afvalid;
    end
  end

endmodule
