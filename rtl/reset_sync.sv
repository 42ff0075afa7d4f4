// ============================================================================
// reset_sync.sv: reset synchronizer, assertion and release
// ============================================================================

// Both edges of the reset are synchronized, so the internal reset changes only
// on this clock and is timed to every flip-flop that it clears.
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1;
  end

  assign rst_out_n = stage2;

endmodule
