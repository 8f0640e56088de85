// ============================================================================
// atl_reset_sync.sv
// Reset synchronizer with test bypass
// ============================================================================

module atl_reset_sync #(
  // 0: asserted asynchronously, released after two edges.
  // 1: asserted and released at the second clk edge after the port reset
  //    falls or rises, for a reset whose registers feed registers of
  //    another reset domain of the same clock.
  parameter bit SYNC_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic released;

  atl_sync #(
    .RESET_VALUE (1'b0),
    .ASYNC_RESET (!SYNC_ASSERT)
  ) u_sync (
    .clk   (clk),
    .rst_n (SYNC_ASSERT ? 1'b1 : rst_n),
    .d     (SYNC_ASSERT ? rst_n : 1'b1),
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
