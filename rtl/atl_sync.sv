// ============================================================================
// atl_sync.sv
// Two-flop synchronizer
// ============================================================================

module atl_sync #(
  parameter logic RESET_VALUE = 1'b0,
  // 0: the stages have no reset and rst_n is unused, so that d, a reset
  // taken as data, is asserted and released at clk edges alike
  parameter bit   ASYNC_RESET = 1'b1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic meta;

  if (ASYNC_RESET) begin : g_reset
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        meta <= RESET_VALUE;
        q    <= RESET_VALUE;
      end else begin
        meta <= d;
        q    <= meta;
      end
    end
  end else begin : g_plain
    always_ff @(posedge clk) begin
      meta <= d;
      q    <= meta;
    end
  end

endmodule
