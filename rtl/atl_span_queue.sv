// ============================================================================
// atl_span_queue.sv
// Four-entry span queue with registered head
// ============================================================================

module atl_span_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         abort,
  input  logic         span_push,
  input  logic         marker_push,
  input  logic [217:0] span,

  output logic         q_valid,
  output logic         q_marker,
  output logic [217:0] q_span,
  input  logic         q_pop,
  output logic         popped
);

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  // The head register drives the lane's outputs, and three entries wait
  // behind it.
  logic       push;
  logic       head_free;
  logic       spare_empty;
  logic       head_load;
  logic       head_from_push;
  logic       spare_write;
  logic       spare_read;
  logic [1:0] spare_count;
  logic [2:0] write_sel;
  logic [2:0] read_sel;
  logic [2:0] spare_marker;
  logic       spare_head_marker;

  assign push           = span_push | marker_push;
  assign head_free      = !q_valid || q_pop;
  assign spare_empty    = spare_count == 2'd0;
  assign head_load      = head_free && (push || !spare_empty);
  assign head_from_push = spare_empty;
  assign spare_write    = push && !(head_free && spare_empty);
  assign spare_read     = head_free && !spare_empty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q_valid      <= 1'b0;
      q_marker     <= 1'b0;
      spare_count  <= 2'd0;
      write_sel    <= 3'b001;
      read_sel     <= 3'b001;
      spare_marker <= 3'b000;
      popped       <= 1'b0;
    end else if (abort) begin
      q_valid      <= 1'b0;
      spare_count  <= 2'd0;
      write_sel    <= 3'b001;
      read_sel     <= 3'b001;
      popped       <= 1'b0;
    end else begin
      popped <= q_pop;

      if (head_load) begin
        q_valid  <= 1'b1;
        q_marker <= head_from_push ? marker_push : spare_head_marker;
      end else if (q_pop) begin
        q_valid <= 1'b0;
      end

      if (spare_write) begin
        spare_marker <= (spare_marker & ~write_sel) | ({3{marker_push}} & write_sel);
        write_sel    <= {write_sel[1:0], write_sel[2]};
      end

      if (spare_read) begin
        read_sel <= {read_sel[1:0], read_sel[2]};
      end

      spare_count <= spare_count + {1'b0, spare_write} - {1'b0, spare_read};
    end
  end

  // --------------------------------------------------------------------------
  // Spare entries
  // --------------------------------------------------------------------------

  logic [217:0] spare_span [3];
  logic [217:0] spare_head_span;

  for (genvar entry = 0; entry < 3; entry++) begin : g_spare
    logic         entry_clk;
    logic [217:0] entry_span;

    atl_clock_gate u_gate (
      .clk     (clk),
      .en      (spare_write && write_sel[entry]),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_span <= span;
    end

    assign spare_span[entry] = entry_span;
  end

  // Oldest spare entry
  always_comb begin
    spare_head_span   = '0;
    spare_head_marker = 1'b0;
    for (int n = 0; n < 3; n++) begin
      spare_head_span   = spare_head_span | ({218{read_sel[n]}} & spare_span[n]);
      spare_head_marker = spare_head_marker | (read_sel[n] & spare_marker[n]);
    end
  end

  // --------------------------------------------------------------------------
  // Head
  // --------------------------------------------------------------------------

  logic head_clk;

  atl_clock_gate u_gate_head (
    .clk     (clk),
    .en      (head_load),
    .scan_en (scan_en),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk) begin
    q_span <= head_from_push ? span : spare_head_span;
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      assert (!(span_push && marker_push));
      assert (!q_pop || q_valid);
      assert (!(push && q_valid && !q_pop && spare_count == 2'd3));
    end
  end

endmodule
