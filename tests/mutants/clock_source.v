// ============================================================================
// clock_source.v: free-running clock for the multiclock proofs
// ============================================================================

// Free-running clock for multiclock proofs: one edge per formal step.
module clock_source (output reg clk);
  initial clk = 1'b0;
  always @($global_clock) clk <= !clk;
endmodule
