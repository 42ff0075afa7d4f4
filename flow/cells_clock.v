// ============================================================================
// cells_clock.v: clock wrappers onto ASAP7 cells
// ============================================================================

// ----------------------------------------------------------------------------
// Clock gate
// ----------------------------------------------------------------------------

module clock_gate (
  input  clk_in,
  input  enable,
  input  test_enable,
  output clk_out
);

  ICGx2_ASAP7_75t_L _TECHMAP_REPLACE_ (
    .CLK  (clk_in),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (clk_out)
  );

endmodule

// ----------------------------------------------------------------------------
// Clock root mux
// ----------------------------------------------------------------------------

// ASAP7 has no two-input mux, so the root is one AO22 whose instance takes
// the wrapper's name; the select inverter is shared by every root.
module clock_mux (
  input  clk_func,
  input  clk_scan,
  input  select_scan,
  output clk_out
);

  wire select_func;

  INVx2_ASAP7_75t_L select_inverter (
    .A (select_scan),
    .Y (select_func)
  );

  AO22x2_ASAP7_75t_L _TECHMAP_REPLACE_ (
    .A1 (clk_func),
    .A2 (select_func),
    .B1 (clk_scan),
    .B2 (select_scan),
    .Y  (clk_out)
  );

endmodule
