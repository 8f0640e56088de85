// ============================================================================
// atl_xcheck_tb.sv
// Four-state check of control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module atl_xcheck_tb;

  logic         clk;
  logic         rst_n;
  logic         tri_valid;
  logic         tri_ready;
  logic [255:0] tri_data;
  logic         span_valid;
  logic         span_ready;
  logic [223:0] span_data;
  logic         line_start;
  logic         frame_start;
  logic         ring_clk;
  logic         ring_rst_n;
  logic [7:0]   ring_in_data;
  logic         ring_in_valid;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;
  logic [16:0]  scan_out;

  int errors;
  bit reset_off;

  atl dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .tri_valid      (tri_valid),
    .tri_ready      (tri_ready),
    .tri_data       (tri_data),
    .span_valid     (span_valid),
    .span_ready     (span_ready),
    .span_data      (span_data),
    .line_start     (line_start),
    .frame_start    (frame_start),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (17'd0),
    .scan_out       (scan_out)
  );

  // Clocks
  initial begin
    clk = 0;
    forever #4 clk = ~clk;
  end

  initial begin
    ring_clk = 0;
    #7.3;
    forever #25 ring_clk = ~ring_clk;
  end

  // Control outputs are judged from the first edge after the reset ends
  task automatic check_controls(string when);
    if ($isunknown({tri_ready, span_valid, ring_out_valid})) begin
      errors++;
      $error("%s: unknown control output tri_ready %b span_valid %b ring_out_valid %b",
             when, tri_ready, span_valid, ring_out_valid);
    end
  endtask

  // Inputs idle, resets at their minimum length
  initial begin
    reset_off     = $test$plusargs("no_reset");
    errors        = 0;
    tri_valid     = 0;
    tri_data      = '0;
    span_ready    = 1;
    line_start    = 0;
    frame_start   = 0;
    ring_in_data  = 0;
    ring_in_valid = 0;
    rst_n         = reset_off ? 1'bx : 1'b0;
    ring_rst_n    = reset_off ? 1'bx : 1'b0;
    #160;
    if (!reset_off) begin
      rst_n      = 1;
      ring_rst_n = 1;
    end
    repeat (4) @(posedge ring_clk);
    repeat (600) begin
      @(negedge clk);
      check_controls("after reset");
    end
    frame_start = 1;
    @(negedge clk);
    frame_start = 0;
    line_start  = 1;
    @(negedge clk);
    line_start  = 0;
    repeat (50) begin
      @(negedge clk);
      check_controls("after the first line");
    end
    if (errors == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL %0d errors", errors);
    $finish;
  end

endmodule
