// ============================================================================
// atl_merge.sv
// Sequence-order merge of the lanes and output stage
// ============================================================================

module atl_merge #(
  parameter int LANES = 3
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Line control
  input  logic                 line_go,
  input  logic                 abort,
  input  logic                 frame_start_q,
  output logic                 line_done,

  // Lane queues
  input  logic [LANES-1:0]     q_valid,
  input  logic [LANES-1:0]     q_marker,
  input  logic [LANES*218-1:0] q_span,
  output logic [LANES-1:0]     q_pop,

  // Span port at the south pins
  output logic                 span_valid,
  input  logic                 span_ready,
  output logic [223:0]         span_data
);

  // One bit for each pair i < j: head i precedes head j
  localparam int PAIRS = LANES * (LANES - 1) / 2;

  function automatic int pair(int i, int j);
    return i * LANES - i * (i + 1) / 2 + j - i - 1;
  endfunction

  // Sequence numbers of live spans differ by less than 2,048, so one 12-bit
  // difference orders a pair.
  function automatic logic precedes(logic [11:0] a, logic [11:0] b);
    return 12'(b - a) < 12'd2048;
  endfunction

  function automatic logic [LANES-1:0] choose(logic [LANES-1:0] valid,
                                              logic [LANES-1:0] marker,
                                              logic [PAIRS-1:0] order);
    logic [LANES-1:0] result;
    for (int i = 0; i < LANES; i++) begin
      result[i] = &valid && !marker[i];
      for (int j = 0; j < LANES; j++) begin
        if (j > i) begin
          result[i] = result[i] && (marker[j] || order[pair(i, j)]);
        end
        if (j < i) begin
          result[i] = result[i] && (marker[j] || !order[pair(j, i)]);
        end
      end
    end
    return result;
  endfunction

  logic             line_go_q;
  logic             abort_q;
  logic             active;
  logic             stop;
  logic             line_end;
  logic             take;
  logic             out_load;
  logic             skid_valid;
  logic [217:0]     push_span;
  logic [217:0]     out_span;
  logic [217:0]     skid_span;
  logic             out_clk;
  logic             skid_clk;

  logic [LANES-1:0] head_valid;
  logic [LANES-1:0] head_marker;
  logic [LANES-1:0] valid_next;
  logic [LANES-1:0] marker_next;
  logic [217:0]     head_span [LANES];
  logic [11:0]      head_seq [LANES];
  logic [11:0]      queue_seq [LANES];
  logic [PAIRS-1:0] first;
  logic [PAIRS-1:0] first_next;
  logic [LANES-1:0] wins;
  logic [LANES-1:0] taken;

  // ==========================================================================
  // Strobes from line control
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_go_q <= 1'b0;
      abort_q   <= 1'b0;
    end else begin
      line_go_q <= line_go;
      abort_q   <= abort;
    end
  end

  // The registered frame_start stops the merge at once, so that no span of
  // the old frame enters the output stage after the strobe's edge.
  assign stop = frame_start_q || abort_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (stop || line_end) begin
      active <= 1'b0;
    end else if (line_go_q) begin
      active <= 1'b1;
    end
  end

  // ==========================================================================
  // Queue heads
  // ==========================================================================

  // The winner is a register, found from the heads' next state, so that the
  // pops to the lanes leave early in the cycle.
  assign take     = active && !stop && !skid_valid && |wins;
  assign taken    = take ? wins : '0;
  assign line_end = active && !stop && &head_valid && &head_marker;

  for (genvar k = 0; k < LANES; k++) begin : g_head
    logic         head_clk;
    logic [217:0] span;

    assign q_pop[k]     = active && !stop && q_valid[k] && (!head_valid[k] || taken[k]);
    assign head_seq[k]  = span[21:10];
    assign queue_seq[k] = q_span[218*k + 10 +: 12];

    atl_clock_gate u_head_gate (
      .clk     (clk),
      .en      (q_pop[k]),
      .scan_en (scan_en),
      .gclk    (head_clk)
    );

    // No reset: read only while head_valid is set
    always_ff @(posedge head_clk) begin
      span <= q_span[218*k +: 218];
    end

    assign head_span[k] = span;
  end

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      valid_next[k]  = head_valid[k];
      marker_next[k] = head_marker[k];
      if (stop) begin
        valid_next[k]  = 1'b0;
      end else if (q_pop[k]) begin
        valid_next[k]  = 1'b1;
        marker_next[k] = q_marker[k];
      end else if (taken[k] || line_end) begin
        valid_next[k]  = 1'b0;
      end
    end
  end

  // Pair order as the heads load. The three compares stay apart from the
  // pop select, which arrives late.
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      for (int j = i + 1; j < LANES; j++) begin
        logic queue_queue;
        logic queue_head;
        logic head_queue;
        queue_queue = precedes(queue_seq[i], queue_seq[j]);
        queue_head  = precedes(queue_seq[i], head_seq[j]);
        head_queue  = precedes(head_seq[i], queue_seq[j]);
        first_next[pair(i, j)] = (q_pop[i] & q_pop[j] & queue_queue)
                               | (q_pop[i] & !q_pop[j] & queue_head)
                               | (!q_pop[i] & q_pop[j] & head_queue)
                               | (!q_pop[i] & !q_pop[j] & first[pair(i, j)]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid  <= '0;
      head_marker <= '0;
      first       <= '0;
      wins        <= '0;
    end else begin
      head_valid  <= valid_next;
      head_marker <= marker_next;
      first       <= first_next;
      wins        <= choose(valid_next, marker_next, first_next);
    end
  end

  always_comb begin
    push_span = '0;
    for (int k = 0; k < LANES; k++) begin
      push_span = push_span | ({218{taken[k]}} & head_span[k]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_done <= 1'b0;
    end else begin
      line_done <= line_end;
    end
  end

  // ==========================================================================
  // Output stage
  // ==========================================================================

  // span_ready reaches only the load enables of this stage. The merge sees
  // the registered skid_valid in its place.
  assign out_load = span_ready || !span_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      span_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_load) begin
      span_valid <= skid_valid || take;
      skid_valid <= 1'b0;
    end else if (take) begin
      skid_valid <= 1'b1;
    end
  end

  atl_clock_gate u_out_gate (
    .clk     (clk),
    .en      (out_load && (skid_valid || take)),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  atl_clock_gate u_skid_gate (
    .clk     (clk),
    .en      (!out_load && take),
    .scan_en (scan_en),
    .gclk    (skid_clk)
  );

  // No reset on the span data: qualified by span_valid and skid_valid
  always_ff @(posedge out_clk) begin
    out_span <= skid_valid ? skid_span : push_span;
  end

  always_ff @(posedge skid_clk) begin
    skid_span <= push_span;
  end

  assign span_data = {6'd0, out_span};

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      assert (wins == choose(head_valid, head_marker, first));
      assert ($onehot0(wins));
      assert (!$past(span_valid && !span_ready) || (span_valid && $stable(span_data)));
    end
  end

endmodule
