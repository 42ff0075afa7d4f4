// ============================================================================
// encoder.sv: lanes, merge arbiter and stop control
// ============================================================================

module encoder
  import dte_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_enable,

  // Record port
  input  logic [SLOTS-1:0]              rec_valid,
  input  logic [2*SLOTS-1:0]            rec_type,
  input  logic [2*SLOTS-1:0]            rec_size,
  input  logic [ADDR_BITS*SLOTS-1:0]    rec_addr,
  input  logic [DATA_BITS*SLOTS-1:0]    rec_data,
  input  logic [INDEX_BITS*SLOTS-1:0]   rec_index,

  // Configuration
  input  logic [HARTS-1:0]              hart_enable,
  input  logic [ADDR_BITS*RANGES-1:0]   range_low,
  input  logic [ADDR_BITS*RANGES-1:0]   range_high,
  input  logic [4*RANGES-1:0]           range_config,
  input  logic                          sync_request,
  input  logic                          atb_sync_toggle,
  input  logic                          flush_request,
  input  logic                          atb_restart,

  // Control and status
  input  logic                          ctl_stop,
  output logic                          ctl_stopped,
  output logic                          ctl_overflow,
  output logic [DROP_BITS*HARTS-1:0]    drop_count,
  output logic                          marked,
  output logic                          flush_done,

  // Packer
  output logic                          chunk_valid,
  output logic [CHUNK_BITS-1:0]         chunk_data,
  output logic [5:0]                    chunk_length,
  output logic                          chunk_sync,
  output logic                          chunk_loss,
  output logic                          chunk_mark_flush,
  output logic                          chunk_mark_stop,
  output logic                          encoder_idle,
  input  logic                          pack_stall,
  input  logic                          flush_marked,
  input  logic                          stop_marked,
  input  logic                          flush_sent,
  input  logic                          stop_sent
);

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  logic                                  admit_enable;
  logic                                  mark_now;
  logic                                  sync_now;
  logic                                  sync_clear;
  logic [HARTS-1:0][1:0]                 lane_count;
  logic [HARTS-1:0][AGE_BITS-1:0]        sequence_base;
  logic [HARTS-1:0]                      lane_busy;
  logic [HARTS-1:0]                      lane_overflow;

  logic [HARTS-1:0][1:0]                   take;
  logic [AGE_BITS-1:0]                       start;
  logic [HARTS-1:0][2*MERGE_WIDTH-1:0]       position_found;
  logic [HARTS-1:0][2*MERGE_WIDTH-1:0][3:0]  position_excess;
  logic [HARTS-1:0][2*MERGE_WIDTH-1:0]       position_overflow;
  logic [HARTS-1:0][1:0][MESSAGE_BITS-1:0] head_message;

  for (genvar h = 0; h < HARTS; h++) begin : g_lane
    lane #(
      .HART (2'(h))
    ) u_lane (
      .clk                      (clk),
      .rst_n                    (rst_n),
      .scan_enable              (scan_enable),
      .record_valid             (rec_valid[2*h +: 2]),
      .record_type              (rec_type[4*h +: 4]),
      .record_size              (rec_size[4*h +: 4]),
      .record_address           (rec_addr[2*ADDR_BITS*h +: 2*ADDR_BITS]),
      .record_data              (rec_data[2*DATA_BITS*h +: 2*DATA_BITS]),
      .record_index             (rec_index[2*INDEX_BITS*h +: 2*INDEX_BITS]),
      .hart_enable              (hart_enable[h]),
      .range_low                (range_low),
      .range_high               (range_high),
      .range_config             (range_config),
      .admit_enable             (admit_enable),
      .mark_now                 (mark_now),
      .sync_now                 (sync_now),
      .sync_clear               (sync_clear),
      .write_count              (lane_count[h]),
      .sequence_base            (sequence_base[h]),
      .take                     (take[h]),
      .start                    (start),
      .position_found           (position_found[h]),
      .position_excess          (position_excess[h]),
      .position_overflow        (position_overflow[h]),
      .head_message             (head_message[h]),
      .busy                     (lane_busy[h]),
      .overflow_pending         (lane_overflow[h]),
      .drop_count               (drop_count[DROP_BITS*h +: DROP_BITS])
    );
  end

  // --------------------------------------------------------------------------
  // Merge
  // --------------------------------------------------------------------------

  logic                      sync_valid;
  logic                      sync_loss;
  logic [AGE_BITS-1:0]       sync_sequence;
  logic                      sync_take;
  logic                      sync_busy;
  logic [1:0]                mark_valid;
  logic [1:0]                mark_arriving;
  logic [1:0][AGE_BITS-1:0]  mark_sequence;
  logic [1:0]                mark_take;
  logic                      merge_busy;
  logic                      merge_overflow;

  merge_arbiter u_merge (
    .clk                      (clk),
    .rst_n                    (rst_n),
    .scan_enable              (scan_enable),
    .start                    (start),
    .position_found           (position_found),
    .position_excess          (position_excess),
    .position_overflow        (position_overflow),
    .head_message             (head_message),
    .take                     (take),
    .sync_valid               (sync_valid),
    .sync_loss                (sync_loss),
    .sync_sequence            (sync_sequence),
    .sync_take                (sync_take),
    .mark_valid               (mark_valid),
    .mark_arriving            (mark_arriving),
    .mark_sequence            (mark_sequence),
    .mark_take                (mark_take),
    .chunk_valid              (chunk_valid),
    .chunk_data               (chunk_data),
    .chunk_length             (chunk_length),
    .chunk_sync               (chunk_sync),
    .chunk_loss               (chunk_loss),
    .chunk_mark_flush         (chunk_mark_flush),
    .chunk_mark_stop          (chunk_mark_stop),
    .pack_stall               (pack_stall),
    .busy                     (merge_busy),
    .overflow_held            (merge_overflow)
  );

  // --------------------------------------------------------------------------
  // Stop control
  // --------------------------------------------------------------------------

  stop_control u_stop (
    .clk              (clk),
    .rst_n            (rst_n),
    .sync_request     (sync_request),
    .atb_sync_toggle  (atb_sync_toggle),
    .atb_restart      (atb_restart),
    .flush_request    (flush_request),
    .ctl_stop         (ctl_stop),
    .lane_count       (lane_count),
    .sequence_base    (sequence_base),
    .overflow_pending (|lane_overflow | merge_overflow),
    .admit_enable     (admit_enable),
    .mark_now         (mark_now),
    .sync_now         (sync_now),
    .sync_clear       (sync_clear),
    .sync_valid       (sync_valid),
    .sync_loss        (sync_loss),
    .sync_sequence    (sync_sequence),
    .sync_take        (sync_take),
    .mark_valid       (mark_valid),
    .mark_arriving    (mark_arriving),
    .mark_sequence    (mark_sequence),
    .mark_take        (mark_take),
    .sync_busy        (sync_busy),
    .chunk_valid      (chunk_valid),
    .chunk_sync       (chunk_sync),
    .chunk_loss       (chunk_loss),
    .pack_stall       (pack_stall),
    .flush_marked     (flush_marked),
    .stop_marked      (stop_marked),
    .flush_sent       (flush_sent),
    .stop_sent        (stop_sent),
    .ctl_stopped      (ctl_stopped),
    .ctl_overflow     (ctl_overflow),
    .flush_done       (flush_done),
    .marked           (marked)
  );

  assign encoder_idle = ~|lane_busy & ~merge_busy & ~sync_busy;

endmodule
