// ============================================================================
// trace_buffer.sv: packer, burst FIFO and ATB master
// ============================================================================

module trace_buffer
  import dte_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    core_rst_n,
  input  logic                    atb_reset_core_n,
  input  logic                    clk_atb,
  input  logic                    atb_rst_n,
  input  logic                    core_reset_atb_n,
  input  logic                    scan_enable,

  input  logic                    chunk_valid,
  input  logic [8*LINE_BYTES-1:0] chunk_data,
  input  logic [5:0]              chunk_length,
  input  logic                    chunk_sync,
  input  logic                    chunk_loss,
  input  logic                    chunk_mark_flush,
  input  logic                    chunk_mark_stop,
  input  logic                    encoder_idle,
  output logic                    pack_stall,
  output logic                    flush_marked,
  output logic                    stop_marked,
  output logic                    flush_sent,
  output logic                    stop_sent,
  output logic                    atb_restart,

  input  logic [ATB_ID_BITS-1:0]  trace_id,
  input  logic [15:0]             idle_flush,
  input  logic                    flush_done,
  output logic                    fifo_empty,

  output logic [127:0]            atb_data,
  output logic [3:0]              atb_bytes,
  output logic [ATB_ID_BITS-1:0]  atb_id,
  output logic                    atb_valid,
  input  logic                    atb_ready,
  input  logic                    atb_afvalid,
  output logic                    atb_afready,
  input  logic                    atb_syncreq,
  output logic                    atb_sync_toggle,
  output logic                    atb_flush_request
);

  // --------------------------------------------------------------------------
  // Packer
  // --------------------------------------------------------------------------

  logic [1:0]                   write_enable;
  logic [1:0][6:0]              write_address;
  logic [1:0][8*LINE_BYTES-1:0] write_data;
  logic [1:0][LINE_BYTES-1:0]   write_mask;
  logic [LINE_BITS-1:0]         line_pointer;
  logic [LINE_BITS-1:0]         read_line;
  logic                         line_open;

  packer packer (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_enable      (scan_enable),
    .chunk_valid      (chunk_valid),
    .chunk_data       (chunk_data),
    .chunk_length     (chunk_length),
    .chunk_sync       (chunk_sync),
    .chunk_loss       (chunk_loss),
    .chunk_mark_flush (chunk_mark_flush),
    .chunk_mark_stop  (chunk_mark_stop),
    .encoder_idle     (encoder_idle),
    .idle_flush       (idle_flush),
    .pack_stall       (pack_stall),
    .read_line        (read_line),
    .write_enable     (write_enable),
    .write_address    (write_address),
    .write_data       (write_data),
    .write_mask       (write_mask),
    .line_pointer     (line_pointer),
    .line_open        (line_open),
    .flush_marked     (flush_marked),
    .stop_marked      (stop_marked)
  );

  // --------------------------------------------------------------------------
  // Burst FIFO
  // --------------------------------------------------------------------------

  logic         beat_valid;
  logic [127:0] beat_data;
  logic [3:0]   beats_released;

  burst_fifo burst_fifo (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .atb_reset_core_n (atb_reset_core_n),
    .scan_enable      (scan_enable),
    .write_enable     (write_enable),
    .write_address    (write_address),
    .write_data       (write_data),
    .write_mask       (write_mask),
    .line_pointer     (line_pointer),
    .line_open        (line_open),
    .flush_marked     (flush_marked),
    .stop_marked      (stop_marked),
    .read_line        (read_line),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beats_released   (beats_released),
    .flush_sent       (flush_sent),
    .stop_sent        (stop_sent),
    .atb_restart      (atb_restart),
    .fifo_empty       (fifo_empty)
  );

  // --------------------------------------------------------------------------
  // Asynchronous FIFO
  // --------------------------------------------------------------------------

  logic                   read_valid;
  logic [127:0]           read_data;
  logic [ATB_ID_BITS-1:0] read_id;
  logic                   read_take;
  logic                   read_release;

  async_fifo async_fifo (
    .write_clk        (clk_core),
    .write_rst_n      (core_rst_n),
    .write_peer_rst_n (atb_reset_core_n),
    .scan_enable      (scan_enable),
    .write_valid      (beat_valid),
    .write_data       (beat_data),
    .write_id         (trace_id),
    .write_released   (beats_released),
    .read_clk         (clk_atb),
    .read_rst_n       (atb_rst_n),
    .read_peer_rst_n  (core_reset_atb_n),
    .read_valid       (read_valid),
    .read_data        (read_data),
    .read_id          (read_id),
    .read_take        (read_take),
    .read_release     (read_release)
  );

  // --------------------------------------------------------------------------
  // ATB master
  // --------------------------------------------------------------------------

  atb_master atb_master (
    .clk             (clk_atb),
    .rst_n           (atb_rst_n),
    .peer_rst_n      (core_reset_atb_n),
    .scan_enable     (scan_enable),
    .read_valid      (read_valid),
    .read_data       (read_data),
    .read_id         (read_id),
    .read_take       (read_take),
    .read_release    (read_release),
    .flush_done      (flush_done),
    .atb_data        (atb_data),
    .atb_bytes       (atb_bytes),
    .atb_id          (atb_id),
    .atb_valid       (atb_valid),
    .atb_ready       (atb_ready),
    .atb_afvalid     (atb_afvalid),
    .atb_afready       (atb_afready),
    .atb_flush_request (atb_flush_request),
    .atb_syncreq       (atb_syncreq),
    .atb_sync_toggle   (atb_sync_toggle)
  );

endmodule
