// ============================================================================
// acq_clock_gate.sv : latch-based clock gate of the kit
// ============================================================================

module acq_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  // The kit's gate is on the platform's do-not-use list, so it is placed by
  // name here and never inferred.
  sg13g2_slgcp_1 u_gate (
    .GATE (enable),
    .SCE  (scan_en),
    .CLK  (clk),
    .GCLK (gated_clk)
  );

endmodule
