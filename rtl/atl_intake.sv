// ============================================================================
// atl_intake.sv
// Triangle intake and bucket append
// ============================================================================

module atl_intake #(
  parameter int LANES = 3
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // Triangle port at the north pins
  input  logic               tri_valid,
  input  logic [255:0]       tri_data,
  output logic               tri_ready,

  // Conditions for intake
  input  logic               intake_en,
  input  logic               config_copied,
  input  logic               clear_done,
  input  logic               flushing,
  input  logic               frame_start_q,
  input  logic               frame,
  input  logic               line_any,
  input  logic               all_started,
  input  logic [9:0]         line_num,

  // Append handshake and bucket access
  output logic               append_req,
  output logic               append_first,
  output logic               append_done,
  input  logic               append_grant,
  output logic               bucket_en,
  output logic               bucket_we,
  output logic               bucket_odd,
  output logic [8:0]         bucket_addr,
  output logic [63:0]        bucket_din,
  output logic [63:0]        bucket_bm,
  input  logic [63:0]        bucket_rdata,

  // Lanes
  input  logic [LANES-1:0]   busy,
  input  logic [LANES-1:0]   free_valid,
  input  logic [LANES*9-1:0] free_index,
  output logic [LANES-1:0]   alloc,
  output logic               alloc_frame,
  output logic [LANES-1:0]   rec_write,
  output logic [8:0]         rec_index,
  output logic [11:0]        rec_seq,
  output logic [231:0]       rec_data,
  output logic [LANES-1:0]   link_write,
  output logic [8:0]         link_index,
  output logic [8:0]         link_next
);

  typedef enum logic [2:0] {
    ST_WAIT,
    ST_ISSUE,
    ST_GAP,
    ST_WRITE,
    ST_STALL,
    ST_LINK,
    ST_FINISH
  } step_t;

  step_t            step;
  logic             held;
  logic             tag_valid;
  logic             tag;
  logic [231:0]     tri_record;
  logic [11:0]      sequence_number;
  logic [LANES-1:0] lane;
  logic [8:0]       record_index;
  logic [8:0]       tail;

  logic             intake_open;
  logic             lane_busy;
  logic             lane_free;
  logic [8:0]       lane_index;
  logic             field_valid;
  logic [8:0]       field_tail;
  logic [9:0]       top_line;
  logic             top_started;
  logic             issue;
  logic             record_clk;

  assign top_line = tri_record[11:2];

  // Lane in turn, one-hot
  always_comb begin
    lane_busy   = 1'b0;
    lane_free   = 1'b0;
    lane_index  = 9'd0;
    field_valid = 1'b0;
    field_tail  = 9'd0;
    for (int k = 0; k < LANES; k++) begin
      lane_busy   = lane_busy   | (lane[k] & busy[k]);
      lane_free   = lane_free   | (lane[k] & free_valid[k]);
      lane_index  = lane_index  | ({9{lane[k]}} & free_index[9*k +: 9]);
      field_valid = field_valid | (lane[k] & bucket_rdata[19*k + 18]);
      field_tail  = field_tail  | ({9{lane[k]}} & bucket_rdata[19*k + 9 +: 9]);
    end
  end

  assign intake_open = clear_done && config_copied && intake_en && !flushing && !frame_start_q;

  // ==========================================================================
  // Input register and ready
  // ==========================================================================

  // Ready falls at every acceptance, since the input register is the only
  // slot. It is low from the edge after a frame_start until the flush ends.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tri_ready <= 1'b0;
      held      <= 1'b0;
    end else begin
      tri_ready <= intake_open && lane_free && !held && !(tri_ready && tri_valid);
      if (tri_ready) begin
        held <= tri_valid;
      end else if (append_done) begin
        held <= 1'b0;
      end
    end
  end

  atl_clock_gate u_record_gate (
    .clk     (clk),
    .en      (tri_ready),
    .scan_en (scan_en),
    .gclk    (record_clk)
  );

  // No reset: read only while held is set. Bits 255 to 232 are unused.
  always_ff @(posedge record_clk) begin
    tri_record <= tri_data[231:0];
  end

  // ==========================================================================
  // Frame tag
  // ==========================================================================

  // Taken one edge after acceptance, when the frame bit already reflects a
  // frame_start sampled before the acceptance edge but not one sampled at it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= 1'b0;
      tag       <= 1'b0;
    end else if (append_done) begin
      tag_valid <= 1'b0;
    end else if (held && !tag_valid) begin
      tag_valid <= 1'b1;
      tag       <= !frame;
    end
  end

  // A triangle of the next frame waits until its top line has started.
  assign top_started  = all_started || (line_any && top_line <= line_num);
  assign append_first = held && tag_valid && tag == frame;
  assign append_req   = held && tag_valid && step == ST_WAIT && !append_grant && !lane_busy
                     && (append_first || top_started);

  // ==========================================================================
  // Append sequence
  // ==========================================================================

  // Every lane command and bucket access is decoded from the step register,
  // so that the lanes see them early in the cycle.
  assign issue       = step == ST_ISSUE;
  assign append_done = step == ST_LINK || step == ST_FINISH;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= ST_WAIT;
    end else begin
      case (step)
        ST_WAIT: begin
          if (held && append_grant && !lane_busy) begin
            step <= ST_ISSUE;
          end
        end
        ST_ISSUE: begin
          step <= ST_GAP;
        end
        ST_GAP: begin
          step <= ST_WRITE;
        end
        ST_WRITE: begin
          if (!field_valid) begin
            step <= ST_FINISH;
          end else begin
            step <= lane_busy ? ST_STALL : ST_LINK;
          end
        end
        ST_STALL: begin
          step <= lane_busy ? ST_STALL : ST_LINK;
        end
        default: begin
          step <= ST_WAIT;
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_index <= 9'd0;
      tail         <= 9'd0;
    end else begin
      if (issue) begin
        record_index <= lane_index;
      end
      if (step == ST_WRITE) begin
        tail <= field_tail;
      end
    end
  end

  // Sequence number and lane rotation advance once the append ends.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_number <= 12'd0;
      lane            <= LANES'(1);
    end else if (append_done) begin
      sequence_number <= sequence_number + 12'd1;
      lane            <= {lane[LANES-2:0], lane[LANES-1]};
    end
  end

  // ==========================================================================
  // Bucket access
  // ==========================================================================

  // Read at issue, then a masked write of this lane's entry: head, tail and
  // valid into an empty entry, the tail alone otherwise.
  assign bucket_en   = issue || step == ST_WRITE;
  assign bucket_we   = step == ST_WRITE;
  assign bucket_odd  = top_line[0];
  assign bucket_addr = top_line[9:1];

  always_comb begin
    bucket_din = 64'd0;
    bucket_bm  = 64'd0;
    for (int k = 0; k < LANES; k++) begin
      bucket_din[19*k +: 19] = {1'b1, record_index, record_index};
      if (lane[k]) begin
        bucket_bm[19*k +: 19] = field_valid ? {1'b0, 9'h1FF, 9'h000} : {19{1'b1}};
      end
    end
  end

  // ==========================================================================
  // Lane writes
  // ==========================================================================

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    assign alloc[k]      = issue && lane[k];
    assign rec_write[k]  = issue && lane[k];
    assign link_write[k] = step == ST_LINK && lane[k];
  end

  assign alloc_frame = tag;
  assign rec_index   = lane_index;
  assign rec_seq     = sequence_number;
  assign rec_data    = tri_record;
  assign link_index  = tail;
  assign link_next   = record_index;

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      assert (!(tri_ready && held));
      assert (!issue || lane_free);
      assert (!append_done || append_grant);
      assert ($onehot(lane));
    end
  end

endmodule
