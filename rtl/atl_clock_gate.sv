// ============================================================================
// atl_clock_gate.sv
// Latch-based clock gate on the kit cell
// ============================================================================

module atl_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic scan_en,
  output logic gclk
);

  sg13g2_slgcp_1 u_cell (
    .GCLK (gclk),
    .GATE (en),
    .CLK  (clk),
    .SCE  (scan_en)
  );

endmodule
