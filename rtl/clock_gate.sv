// ============================================================================
// clock_gate.sv: latch-based clock gate, mapped to an ICG cell
// ============================================================================

module clock_gate (
  input  logic clk_in,
  input  logic enable,
  input  logic test_enable,
  output logic clk_out
);

  logic enable_latched;

  always_latch begin
    if (!clk_in) begin
      enable_latched = enable | test_enable;
    end
  end

  assign clk_out = clk_in & enable_latched;

endmodule
