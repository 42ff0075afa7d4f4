// ============================================================================
// lane_compare.sv: unsigned greater-than as a balanced tree
// ============================================================================

module lane_compare
  import dte_pkg::*;
(
  input  logic [ADDR_BITS-1:0] a,
  input  logic [ADDR_BITS-1:0] b,
  output logic                 greater
);

  // The operands are padded with equal bits up to a power of two, so every
  // level halves the width.
  localparam int LEVELS = $clog2(ADDR_BITS);
  localparam int WIDTH  = 1 << LEVELS;

  logic [WIDTH-1:0] level_greater [LEVELS+1];
  logic [WIDTH-1:0] level_equal   [LEVELS+1];

  // --------------------------------------------------------------------------
  // Bits
  // --------------------------------------------------------------------------

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    if (i < ADDR_BITS) begin : g_operand
      assign level_greater[0][i] = a[i] & ~b[i];
      assign level_equal[0][i]   = a[i] ~^ b[i];
    end else begin : g_pad
      assign level_greater[0][i] = 1'b0;
      assign level_equal[0][i]   = 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Tree
  // --------------------------------------------------------------------------

  for (genvar l = 1; l <= LEVELS; l++) begin : g_level
    for (genvar i = 0; i < WIDTH; i++) begin : g_node
      if (i < (WIDTH >> l)) begin : g_used
        assign level_greater[l][i] = level_greater[l-1][2*i+1]
                                   | (level_equal[l-1][2*i+1] & level_greater[l-1][2*i]);
        assign level_equal[l][i]   = level_equal[l-1][2*i+1] & level_equal[l-1][2*i];
      end else begin : g_unused
        assign level_greater[l][i] = 1'b0;
        assign level_equal[l][i]   = 1'b1;
      end
    end
  end

  assign greater = level_greater[LEVELS][0];

endmodule
