// ============================================================================
// dte_tb_pkg.sv: testbench types, checks and shared handles
// ============================================================================

package dte_tb_pkg;

  // --------------------------------------------------------------------------
  // Sizes and codes
  // --------------------------------------------------------------------------

  localparam int     HARTS       = 4;
  localparam int     SLOTS       = 8;
  localparam int     RANGES      = 4;
  localparam int     MERGE_WIDTH = 3;
  localparam longint NEVER       = 64'h3fff_ffff_ffff_ffff;

  // A flush or stop mark is set at most this many clk_core cycles after the
  // request reaches the block (synchronizer and edge detection). The window
  // of a flush mark runs on to its answer or withdrawal, plus this allowance.
  localparam longint MARK_DELAY  = 8;

  localparam bit [7:0] REG_CTRL       = 8'h00;
  localparam bit [7:0] REG_STATUS     = 8'h04;
  localparam bit [7:0] REG_ATB_ID     = 8'h08;
  localparam bit [7:0] REG_IDLE_FLUSH = 8'h0C;
  localparam bit [7:0] REG_DROPS      = 8'h10;
  localparam bit [7:0] REG_RANGES     = 8'h20;
  localparam bit [7:0] REG_CFG        = 8'h60;

  localparam bit [31:0] CTRL_SYNC   = 32'h100;
  localparam bit [31:0] CTRL_COMMIT = 32'h200;

  localparam bit [3:0] CFG_EN    = 4'b0001;
  localparam bit [3:0] CFG_LOAD  = 4'b0010;
  localparam bit [3:0] CFG_STORE = 4'b0100;
  localparam bit [3:0] CFG_AMO   = 4'b1000;
  localparam bit [3:0] CFG_ALL   = 4'b1111;

  localparam bit [6:0]  ATB_ID_RESET     = 7'h10;
  localparam bit [15:0] IDLE_FLUSH_RESET = 16'h100;

  // Judgement of an offered record
  localparam int MANDATORY = 0;
  localparam int OPTIONAL  = 1;
  localparam int FILTERED  = 2;

  // Message kinds, numbered as in the vector files
  localparam int KIND_RECORD   = 1;
  localparam int KIND_OVERFLOW = 2;
  localparam int KIND_SYNC     = 3;
  localparam int KIND_LOSS     = 4;

  // --------------------------------------------------------------------------
  // Types
  // --------------------------------------------------------------------------

  typedef struct {
    longint    cycle;
    int        slot;
    int        hart;
    int        access_type;
    int        size;
    bit [47:0] address;
    bit [63:0] value;
    bit [15:0] index;
    bit        decoded;
  } record_t;

  typedef struct {
    bit        valid;
    int        access_type;
    int        size;
    bit [47:0] address;
    bit [63:0] data;
    bit        fixed_index;
    bit [15:0] index;
  } slot_plan_t;

  typedef struct {
    slot_plan_t slot [SLOTS];
  } cycle_plan_t;

  typedef struct packed {
    bit [3:0]       hart_enable;
    bit [3:0][47:0] low;
    bit [3:0][47:0] high;
    bit [3:0][3:0]  range_config;
  } live_t;

  typedef struct {
    longint lo;
    longint hi;
    live_t  after;
  } config_event_t;

  typedef struct {
    longint lo;
    longint hi;
    int     outcome;
  } window_t;

  typedef struct {
    int        kind;
    int        hart;
    int        access_type;
    int        size;
    bit [15:0] index;
    bit [47:0] address;
    bit [63:0] value;
  } message_t;

  typedef struct {
    int rate [SLOTS];
    int near_percent;
    int step_max;
    int repeat_percent;
    int value_step_percent;
    int size_weight [4];
    int type_weight [4];
    int outside_percent;
    bit rotate;
  } traffic_t;

  // --------------------------------------------------------------------------
  // Error reporting
  // --------------------------------------------------------------------------

  int errors      = 0;
  int error_limit = 20;

  function automatic void fail(string text);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, text);
    if (errors == error_limit) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Encoding rules
  // --------------------------------------------------------------------------

  function automatic bit [63:0] sign_extend(bit [63:0] raw, int bytes);
    int shift;
    if (bytes == 0) return 64'd0;
    shift = 64 - 8 * bytes;
    return 64'($signed(raw << shift) >>> shift);
  endfunction

  function automatic bit [63:0] size_mask(int size);
    if (size == 3) return '1;
    return (64'd1 << (8 << size)) - 64'd1;
  endfunction

  function automatic int fewest_bytes(bit [63:0] delta, int width);
    bit [63:0] mask;
    mask = (width == 64) ? '1 : ((64'd1 << width) - 64'd1);
    if ((delta & mask) == 0) return 0;
    for (int n = 1; n < width / 8; n++) begin
      if ((sign_extend(delta, n) & mask) == (delta & mask)) return n;
    end
    return width / 8;
  endfunction

  function automatic bit admits(live_t live, record_t r);
    if (r.access_type == 3) return 0;
    if (!live.hart_enable[r.hart]) return 0;
    for (int i = 0; i < RANGES; i++) begin
      if (live.range_config[i][0] && live.range_config[i][1 + r.access_type] &&
          r.address >= live.low[i] && r.address <= live.high[i])
        return 1;
    end
    return 0;
  endfunction

  `include "register_model.svh"
  `include "scoreboard.svh"
  `include "stream_decoder.svh"

  // --------------------------------------------------------------------------
  // Shared handles
  // --------------------------------------------------------------------------

  scoreboard     board;
  stream_decoder decoder;
  register_model registers;

endpackage
