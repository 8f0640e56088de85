// ============================================================================
// atl_scan_tb.sv
// Shift test through every scan chain of a netlist
// ============================================================================

`timescale 1ns/1ps

module atl_scan_tb;

  localparam int CHAINS = 17;
  localparam int FLUSH  = 800;
  localparam int SHIFT  = 900;

  logic         clk;
  logic         ring_clk;
  logic [16:0]  scan_in;
  logic [16:0]  scan_out;
  logic         tri_ready;
  logic         span_valid;
  logic [223:0] span_data;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;

  int length [CHAINS];
  bit pattern [CHAINS][$];
  int errors;
  int checked;

  atl dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .tri_valid      (1'b0),
    .tri_ready      (tri_ready),
    .tri_data       (256'd0),
    .span_valid     (span_valid),
    .span_ready     (1'b0),
    .span_data      (span_data),
    .line_start     (1'b0),
    .frame_start    (1'b0),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .ring_in_data   (8'd0),
    .ring_in_valid  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Both clocks at the shift period
  initial begin
    clk = 0;
    forever #20 clk = ~clk;
  end

  assign ring_clk = clk;

  initial begin
    errors  = 0;
    checked = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("len%0d=%%d", chain), length[chain])) begin
        $error("no length given for chain %0d", chain);
        $finish;
      end
    end
    scan_in = '0;

    // Flush
    repeat (FLUSH) @(negedge clk);

    // Shift a random pattern and compare each output with the bit shifted
    // in one chain length earlier
    for (int cycle = 0; cycle < SHIFT; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          checked++;
          if (scan_out[chain] !== pattern[chain][cycle - length[chain]]) begin
            errors++;
            if (errors < 20)
              $error("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                     scan_out[chain], pattern[chain][cycle - length[chain]]);
          end
        end
        pattern[chain].push_back($urandom_range(1));
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    if (errors == 0 && checked > 0) $display("SCAN PASS %0d bits over %0d chains", checked, CHAINS);
    else $display("SCAN FAIL %0d errors", errors);
    $finish;
  end

endmodule
