// ============================================================================
// atl_reset_sync.sv
// Reset synchronizer with test bypass
// ============================================================================

module atl_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic released;

  // Asynchronous assertion, release after two edges
  atl_sync #(
    .RESET_VALUE (1'b0)
  ) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (released)
  );

  // Scan takes the port reset directly. A kit multiplexer, not gates, so
  // that the reset cannot glitch when test_mode and an arm turn together.
  sg13g2_mux2_1 u_bypass (
    .A0 (released),
    .A1 (rst_n),
    .S  (test_mode),
    .X  (rst_sync_n)
  );

endmodule
