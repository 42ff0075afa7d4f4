// ============================================================================
// dte.sv: top level of the data trace encoder
// ============================================================================

module dte (
  // Clocks and resets
  input  logic           clk_core,
  input  logic           clk_cfg,
  input  logic           clk_atb,
  input  logic           scan_clk,
  input  logic           core_rst_n,
  input  logic           cfg_rst_n,
  input  logic           atb_rst_n,

  // Record port
  input  logic [7:0]     rec_valid,
  input  logic [15:0]    rec_type,
  input  logic [15:0]    rec_size,
  input  logic [383:0]   rec_addr,
  input  logic [511:0]   rec_data,
  input  logic [127:0]   rec_index,

  // ATB master
  output logic [127:0]   atb_data,
  output logic [3:0]     atb_bytes,
  output logic [6:0]     atb_id,
  output logic           atb_valid,
  input  logic           atb_ready,
  input  logic           atb_afvalid,
  output logic           atb_afready,
  input  logic           atb_syncreq,

  // AXI4-Lite slave
  input  logic           axi_awvalid,
  output logic           axi_awready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]     axi_awaddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic           axi_wvalid,
  output logic           axi_wready,
  input  logic [31:0]    axi_wdata,
  input  logic [3:0]     axi_wstrb,
  output logic           axi_bvalid,
  input  logic           axi_bready,
  output logic [1:0]     axi_bresp,
  input  logic           axi_arvalid,
  output logic           axi_arready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]     axi_araddr,
  // verilator lint_on UNUSEDSIGNAL
  output logic           axi_rvalid,
  input  logic           axi_rready,
  output logic [31:0]    axi_rdata,
  output logic [1:0]     axi_rresp,

  // Control and status
  input  logic           ctl_stop,
  output logic           ctl_stopped,
  output logic           ctl_overflow,

  // Scan
  input  logic           scan_mode,
  input  logic           scan_enable,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]    scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]    scan_out
);

  // ----------------------------------------------------------------------------
  // Clock roots
  // ----------------------------------------------------------------------------

  logic core_clock;
  logic cfg_clock;
  logic atb_clock;

  clock_mux u_core_clock_mux (
    .clk_func    (clk_core),
    .clk_scan    (scan_clk),
    .select_scan (scan_mode),
    .clk_out     (core_clock)
  );

  clock_mux u_cfg_clock_mux (
    .clk_func    (clk_cfg),
    .clk_scan    (scan_clk),
    .select_scan (scan_mode),
    .clk_out     (cfg_clock)
  );

  clock_mux u_atb_clock_mux (
    .clk_func    (clk_atb),
    .clk_scan    (scan_clk),
    .select_scan (scan_mode),
    .clk_out     (atb_clock)
  );

  // ----------------------------------------------------------------------------
  // Reset synchronizers
  // ----------------------------------------------------------------------------

  logic core_reset_n;
  logic cfg_reset_n;
  logic atb_reset_n;
  logic atb_reset_core_n;
  logic core_reset_atb_n;

  reset_sync u_core_reset_sync (
    .clk       (core_clock),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_reset_n)
  );

  reset_sync u_cfg_reset_sync (
    .clk       (cfg_clock),
    .rst_in_n  (cfg_rst_n),
    .rst_out_n (cfg_reset_n)
  );

  reset_sync u_atb_reset_sync (
    .clk       (atb_clock),
    .rst_in_n  (atb_rst_n),
    .rst_out_n (atb_reset_n)
  );

  reset_sync u_atb_reset_core_sync (
    .clk       (core_clock),
    .rst_in_n  (atb_rst_n),
    .rst_out_n (atb_reset_core_n)
  );

  reset_sync u_core_reset_atb_sync (
    .clk       (atb_clock),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_reset_atb_n)
  );

  // ----------------------------------------------------------------------------
  // ATB requests into clk_core
  // ----------------------------------------------------------------------------

  logic atb_sync_toggle;
  logic atb_sync_toggle_core;
  logic atb_flush_request;
  logic flush_request;

  sync_2ff u_flush_request_sync (
    .clk (core_clock),
    .d   (atb_flush_request),
    .q   (flush_request)
  );

  sync_2ff u_atb_sync_toggle_sync (
    .clk (core_clock),
    .d   (atb_sync_toggle),
    .q   (atb_sync_toggle_core)
  );

  // ----------------------------------------------------------------------------
  // Configuration
  // ----------------------------------------------------------------------------

  logic           write_enable;
  logic [5:0]     write_address;
  logic [31:0]    write_data;
  logic [3:0]     write_strobe;
  logic [5:0]     read_address;
  logic [31:0]    read_data;

  logic [3:0]     hart_enable;
  logic [191:0]   range_low;
  logic [191:0]   range_high;
  logic [15:0]    range_config;
  logic [6:0]     trace_id;
  logic [15:0]    idle_flush;
  logic           sync_request;

  logic [127:0]   drop_count;
  logic           marked;
  logic           fifo_empty;

  axil_slave u_axil_slave (
    .clk           (cfg_clock),
    .rst_n         (cfg_reset_n),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr[7:2]),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr[7:2]),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_strobe  (write_strobe),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  config_regs u_config_regs (
    .clk           (cfg_clock),
    .rst_n         (cfg_reset_n),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_strobe  (write_strobe),
    .read_address  (read_address),
    .read_data     (read_data),
    .hart_enable   (hart_enable),
    .range_low     (range_low),
    .range_high    (range_high),
    .range_config  (range_config),
    .trace_id      (trace_id),
    .idle_flush    (idle_flush),
    .sync_request  (sync_request),
    .drop_count    (drop_count),
    .stopped       (ctl_stopped),
    .overflow      (ctl_overflow),
    .fifo_empty    (fifo_empty),
    .marked        (marked)
  );

  // ----------------------------------------------------------------------------
  // Encoder
  // ----------------------------------------------------------------------------

  logic           chunk_valid;
  logic [255:0]   chunk_data;
  logic [5:0]     chunk_length;
  logic           chunk_sync;
  logic           chunk_loss;
  logic           chunk_mark_flush;
  logic           chunk_mark_stop;
  logic           encoder_idle;
  logic           pack_stall;
  logic           flush_marked;
  logic           stop_marked;
  logic           flush_sent;
  logic           stop_sent;
  logic           atb_restart;
  logic           flush_done;

  encoder u_encoder (
    .clk              (core_clock),
    .rst_n            (core_reset_n),
    .scan_enable      (scan_enable),
    .rec_valid        (rec_valid),
    .rec_type         (rec_type),
    .rec_size         (rec_size),
    .rec_addr         (rec_addr),
    .rec_data         (rec_data),
    .rec_index        (rec_index),
    .hart_enable      (hart_enable),
    .range_low        (range_low),
    .range_high       (range_high),
    .range_config     (range_config),
    .sync_request     (sync_request),
    .atb_sync_toggle  (atb_sync_toggle_core),
    .flush_request    (flush_request),
    .atb_restart      (atb_restart),
    .ctl_stop         (ctl_stop),
    .ctl_stopped      (ctl_stopped),
    .ctl_overflow     (ctl_overflow),
    .drop_count       (drop_count),
    .marked           (marked),
    .flush_done       (flush_done),
    .chunk_valid      (chunk_valid),
    .chunk_data       (chunk_data),
    .chunk_length     (chunk_length),
    .chunk_sync       (chunk_sync),
    .chunk_loss       (chunk_loss),
    .chunk_mark_flush (chunk_mark_flush),
    .chunk_mark_stop  (chunk_mark_stop),
    .encoder_idle     (encoder_idle),
    .pack_stall       (pack_stall),
    .flush_marked     (flush_marked),
    .stop_marked      (stop_marked),
    .flush_sent       (flush_sent),
    .stop_sent        (stop_sent)
  );

  // ----------------------------------------------------------------------------
  // Trace buffer
  // ----------------------------------------------------------------------------

  trace_buffer u_trace_buffer (
    .clk_core         (core_clock),
    .core_rst_n       (core_reset_n),
    .atb_reset_core_n (atb_reset_core_n),
    .clk_atb          (atb_clock),
    .atb_rst_n        (atb_reset_n),
    .core_reset_atb_n (core_reset_atb_n),
    .scan_enable      (scan_enable),
    .chunk_valid      (chunk_valid),
    .chunk_data       (chunk_data),
    .chunk_length     (chunk_length),
    .chunk_sync       (chunk_sync),
    .chunk_loss       (chunk_loss),
    .chunk_mark_flush (chunk_mark_flush),
    .chunk_mark_stop  (chunk_mark_stop),
    .encoder_idle     (encoder_idle),
    .pack_stall       (pack_stall),
    .flush_marked     (flush_marked),
    .stop_marked      (stop_marked),
    .flush_sent       (flush_sent),
    .stop_sent        (stop_sent),
    .atb_restart      (atb_restart),
    .trace_id         (trace_id),
    .idle_flush       (idle_flush),
    .flush_done       (flush_done),
    .fifo_empty       (fifo_empty),
    .atb_data         (atb_data),
    .atb_bytes        (atb_bytes),
    .atb_id           (atb_id),
    .atb_valid        (atb_valid),
    .atb_ready        (atb_ready),
    .atb_afvalid      (atb_afvalid),
    .atb_afready      (atb_afready),
    .atb_syncreq       (atb_syncreq),
    .atb_sync_toggle   (atb_sync_toggle),
    .atb_flush_request (atb_flush_request)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
