// ============================================================================
// harness.sv: burst FIFO with registered inputs
// ============================================================================

// burst_fifo with its inputs registered on clk, as the packer, the reset
// synchronizers and the release-pointer synchronizer drive them in dte.
module harness
  import dte_pkg::*;
();
  logic clk;
  clock_source u_clock (.clk (clk));

  logic                         free_rst_n;
  logic                         free_atb_reset_core_n;
  logic [1:0]                   free_write_enable;
  logic [1:0][6:0]              free_write_address;
  logic [1:0][8*LINE_BYTES-1:0] free_write_data;
  logic [1:0][LINE_BYTES-1:0]   free_write_mask;
  logic [LINE_BITS-1:0]         free_line_pointer;
  logic                         free_line_open;
  logic                         free_flush_marked;
  logic                         free_stop_marked;
  logic [3:0]                   free_beats_released;

  logic                         rst_n;
  logic                         atb_reset_core_n;
  logic [1:0]                   write_enable;
  logic [1:0][6:0]              write_address;
  logic [1:0][8*LINE_BYTES-1:0] write_data;
  logic [1:0][LINE_BYTES-1:0]   write_mask;
  logic [LINE_BITS-1:0]         line_pointer;
  logic                         line_open;
  logic                         flush_marked;
  logic                         stop_marked;
  logic [3:0]                   beats_released;

  // Power-up starts in reset, so no read is requested before the first
  // falling edge.
  initial begin
    rst_n            = 1'b0;
    atb_reset_core_n = 1'b0;
  end

  always @(posedge clk) begin
    rst_n            <= free_rst_n;
    atb_reset_core_n <= free_atb_reset_core_n;
  end

  // UNREGISTERED is a control run only: the other inputs may then change
  // at the falling edge too, which no driver in dte does.
`ifdef UNREGISTERED
  always @* begin
    write_enable   = free_write_enable;
    write_address  = free_write_address;
    write_data     = free_write_data;
    write_mask     = free_write_mask;
    line_pointer   = free_line_pointer;
    line_open      = free_line_open;
    flush_marked   = free_flush_marked;
    stop_marked    = free_stop_marked;
    beats_released = free_beats_released;
  end
`else
  always @(posedge clk) begin
    write_enable   <= free_write_enable;
    write_address  <= free_write_address;
    write_data     <= free_write_data;
    write_mask     <= free_write_mask;
    line_pointer   <= free_line_pointer;
    line_open      <= free_line_open;
    flush_marked   <= free_flush_marked;
    stop_marked    <= free_stop_marked;
    beats_released <= free_beats_released;
  end
`endif

  logic [LINE_BITS-1:0] read_line;
  logic                 beat_valid;
  logic [127:0]         beat_data;
  logic                 flush_sent;
  logic                 stop_sent;
  logic                 atb_restart;
  logic                 fifo_empty;

  burst_fifo dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .atb_reset_core_n (atb_reset_core_n),
    .scan_enable      (1'b0),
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
endmodule
