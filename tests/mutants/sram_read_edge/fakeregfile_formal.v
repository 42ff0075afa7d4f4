// ============================================================================
// fakeregfile_formal.v: SRAM model read at both clock edges
// ============================================================================

// Formal model of the register file macro with one watched word.
//
// The word at the anyconst address "watched" is kept exactly; every other
// address reads back as a fixed function of the address, the same on both
// read registers. read_rising is the macro as wired (rclk = clk) and drives
// rdata_out. read_falling is the same read taken at the falling clock edge,
// as in mutant 11 (rclk inverted). The assertion holds at every edge at
// which the data of a read made at the previous edge can be used.
module fakeregfile_128x64 (
  input         rclk,
  input         wclk,
  input         ren_in,
  input         wen_in,
  input  [6:0]  raddr_in,
  input  [6:0]  waddr_in,
  input  [63:0] wdata_in,
  input  [63:0] wmask_in,
  output [63:0] rdata_out
);
  (* anyconst *) wire [6:0] watched;

  reg [63:0] word;
  reg [63:0] read_rising;
  reg [63:0] read_falling;
  reg        read_at_last_edge;

  initial begin
    read_rising       = 64'd0;
    read_falling      = 64'd0;
    read_at_last_edge = 1'b0;
  end

  wire [63:0] read_value = (raddr_in == watched) ? word : {57'd0, raddr_in};

  always @(posedge wclk)
    if (wen_in && waddr_in == watched)
      word <= (word & ~wmask_in) | (wdata_in & wmask_in);

  always @(posedge rclk)
    if (ren_in)
      read_rising <= read_value;

  always @(negedge rclk)
    if (ren_in)
      read_falling <= read_value;

  always @(posedge rclk)
    read_at_last_edge <= ren_in;

`ifdef EVERY_EDGE
  always @(posedge rclk)
    assert (read_falling == read_rising);
`else
  always @(posedge rclk)
    if (read_at_last_edge)
      assert (read_falling == read_rising);
`endif

  assign rdata_out = read_rising;
endmodule
