// ============================================================================
// fakeregfile_128x64.sv: behavioural model of the ASAP7 register file
// ============================================================================

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [128];

  // Masked write
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Registered read
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  // Both clock pins share one clock in the design, so a write enable seen at
  // a read edge is a write at that same edge.
  always @(posedge rclk) begin
    if (ren_in && wen_in) begin
      assert (raddr_in != waddr_in)
        else $error("fakeregfile_128x64: address %0d read and written at one edge", raddr_in);
    end
  end

endmodule
