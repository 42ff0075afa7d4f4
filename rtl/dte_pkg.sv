// ============================================================================
// dte_pkg.sv: sizes and codes shared by the encoder units
// ============================================================================

package dte_pkg;

  // Sizing
  localparam int MERGE_WIDTH   = 3;
  localparam int HARTS         = 4;
  localparam int SLOTS         = 2 * HARTS;
  localparam int LINE_BYTES    = 32;
  localparam int QUEUE_DEPTH   = 12;
  localparam int AGE_BITS      = 8;
  localparam int MESSAGE_BYTES = 18;
  localparam int RANGES        = 4;

  // Record fields
  localparam int ADDR_BITS  = 48;
  localparam int DATA_BITS  = 64;
  localparam int INDEX_BITS = 16;

  // Record types
  localparam logic [1:0] TYPE_LOAD  = 2'd0;
  localparam logic [1:0] TYPE_STORE = 2'd1;
  localparam logic [1:0] TYPE_AMO   = 2'd2;

  // Message kinds in header byte 0
  localparam logic [1:0] KIND_RECORD   = 2'd1;
  localparam logic [1:0] KIND_OVERFLOW = 2'd2;
  localparam logic [1:0] KIND_SYNC     = 2'd3;

  // Burst FIFO
  localparam int LINES      = 256;
  localparam int LINE_BITS  = 9;
  localparam int SRAM_WORDS = 128;
  localparam int SRAM_BITS  = 64;

  // Asynchronous FIFO
  localparam int ASYNC_DEPTH = 8;
  localparam int ATB_ID_BITS = 7;

  // Encoder messages and counters
  localparam int MESSAGE_BITS  = 8 * MESSAGE_BYTES;
  localparam int LENGTH_BITS   = 5;
  localparam int CHUNK_BITS    = 8 * LINE_BYTES;
  localparam int COUNT_BITS    = 16;
  localparam int DROP_BITS     = 32;

endpackage
