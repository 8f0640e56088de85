// ============================================================================
// atl.sv
// Onitsha-ATL active-triangle list engine, top level
// ============================================================================

module atl (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         tri_valid,
  output logic         tri_ready,
  input  logic [255:0] tri_data,
  output logic         span_valid,
  input  logic         span_ready,
  output logic [223:0] span_data,
  input  logic         line_start,
  input  logic         frame_start,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  localparam int LANES = 3;

  // Chains are stitched in the layout.
  assign scan_out = 17'd0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_n;
  logic ring_sync_rst_n;
  logic status_rst_n;

  atl_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  atl_reset_sync u_ring_reset (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (ring_sync_rst_n)
  );

  // The status side of the ring node follows the core reset, asserted and
  // released at ring_clk edges, since the ring's forwarded byte reads it.
  atl_reset_sync #(
    .SYNC_ASSERT (1'b1)
  ) u_status_reset (
    .clk        (ring_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (status_rst_n)
  );

  // ==========================================================================
  // Nets between units
  // ==========================================================================

  logic                   frame_start_q;
  logic                   line_go;
  logic [9:0]             line_num;
  logic [LANES-1:0]       bucket_valid;
  logic [LANES*9-1:0]     bucket_head;
  logic                   abort;
  logic                   flush;
  logic                   flush_frame;
  logic                   line_done;

  logic                   frame;
  logic                   line_any;
  logic                   all_started;
  logic                   flushing;
  logic                   clear_done;
  logic                   append_req;
  logic                   append_first;
  logic                   append_done;
  logic                   append_grant;
  logic                   bucket_en;
  logic                   bucket_we;
  logic                   bucket_odd;
  logic [8:0]             bucket_addr;
  logic [63:0]            bucket_din;
  logic [63:0]            bucket_bm;
  logic [63:0]            bucket_rdata;

  logic [LANES-1:0]       busy;
  logic [LANES-1:0]       free_valid;
  logic [LANES*9-1:0]     free_index;
  logic [LANES-1:0]       alloc;
  logic                   alloc_frame;
  logic [LANES-1:0]       rec_write;
  logic [8:0]             rec_index;
  logic [11:0]            rec_seq;
  logic [231:0]           rec_data;
  logic [LANES-1:0]       link_write;
  logic [8:0]             link_index;
  logic [8:0]             link_next;

  logic [LANES-1:0]       q_valid;
  logic [LANES-1:0]       q_marker;
  logic [LANES*218-1:0]   q_span;
  logic [LANES-1:0]       q_pop;

  logic                   intake_en;
  logic                   config_copied;
  logic                   line_active;
  logic                   frame_seen;
  logic [7:0]             line_drops;
  logic [7:0]             frame_drops;
  logic [7:0]             frames;

  // ==========================================================================
  // Intake and line control
  // ==========================================================================

  atl_intake #(
    .LANES (LANES)
  ) u_intake (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .tri_valid     (tri_valid),
    .tri_data      (tri_data),
    .tri_ready     (tri_ready),
    .intake_en     (intake_en),
    .config_copied (config_copied),
    .clear_done    (clear_done),
    .flushing      (flushing),
    .frame_start_q (frame_start_q),
    .frame         (frame),
    .line_any      (line_any),
    .all_started   (all_started),
    .line_num      (line_num),
    .append_req    (append_req),
    .append_first  (append_first),
    .append_done   (append_done),
    .append_grant  (append_grant),
    .bucket_en     (bucket_en),
    .bucket_we     (bucket_we),
    .bucket_odd    (bucket_odd),
    .bucket_addr   (bucket_addr),
    .bucket_din    (bucket_din),
    .bucket_bm     (bucket_bm),
    .bucket_rdata  (bucket_rdata),
    .busy          (busy),
    .free_valid    (free_valid),
    .free_index    (free_index),
    .alloc         (alloc),
    .alloc_frame   (alloc_frame),
    .rec_write     (rec_write),
    .rec_index     (rec_index),
    .rec_seq       (rec_seq),
    .rec_data      (rec_data),
    .link_write    (link_write),
    .link_index    (link_index),
    .link_next     (link_next)
  );

  atl_line_ctrl #(
    .LANES (LANES)
  ) u_line_ctrl (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .line_start    (line_start),
    .frame_start   (frame_start),
    .frame_start_q (frame_start_q),
    .line_go       (line_go),
    .line_num      (line_num),
    .bucket_valid  (bucket_valid),
    .bucket_head   (bucket_head),
    .abort         (abort),
    .flush         (flush),
    .flush_frame   (flush_frame),
    .busy          (busy),
    .line_done     (line_done),
    .frame         (frame),
    .line_any      (line_any),
    .all_started   (all_started),
    .flushing      (flushing),
    .clear_done    (clear_done),
    .append_req    (append_req),
    .append_first  (append_first),
    .append_done   (append_done),
    .append_grant  (append_grant),
    .bucket_en     (bucket_en),
    .bucket_we     (bucket_we),
    .bucket_odd    (bucket_odd),
    .bucket_addr   (bucket_addr),
    .bucket_din    (bucket_din),
    .bucket_bm     (bucket_bm),
    .bucket_rdata  (bucket_rdata),
    .line_active   (line_active),
    .frame_seen    (frame_seen),
    .line_drops    (line_drops),
    .frame_drops   (frame_drops),
    .frames        (frames)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================

  atl_lane #(
    .LANE (0)
  ) u_lane_0 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .line_go      (line_go),
    .line_num     (line_num),
    .bucket_valid (bucket_valid[0]),
    .bucket_head  (bucket_head[0 +: 9]),
    .abort        (abort),
    .flush        (flush),
    .flush_frame  (flush_frame),
    .busy         (busy[0]),
    .free_valid   (free_valid[0]),
    .free_index   (free_index[0 +: 9]),
    .alloc        (alloc[0]),
    .alloc_frame  (alloc_frame),
    .rec_write    (rec_write[0]),
    .rec_index    (rec_index),
    .rec_seq      (rec_seq),
    .rec_data     (rec_data),
    .link_write   (link_write[0]),
    .link_index   (link_index),
    .link_next    (link_next),
    .q_valid      (q_valid[0]),
    .q_marker     (q_marker[0]),
    .q_span       (q_span[0 +: 218]),
    .q_pop        (q_pop[0])
  );

  atl_lane #(
    .LANE (1)
  ) u_lane_1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .line_go      (line_go),
    .line_num     (line_num),
    .bucket_valid (bucket_valid[1]),
    .bucket_head  (bucket_head[9 +: 9]),
    .abort        (abort),
    .flush        (flush),
    .flush_frame  (flush_frame),
    .busy         (busy[1]),
    .free_valid   (free_valid[1]),
    .free_index   (free_index[9 +: 9]),
    .alloc        (alloc[1]),
    .alloc_frame  (alloc_frame),
    .rec_write    (rec_write[1]),
    .rec_index    (rec_index),
    .rec_seq      (rec_seq),
    .rec_data     (rec_data),
    .link_write   (link_write[1]),
    .link_index   (link_index),
    .link_next    (link_next),
    .q_valid      (q_valid[1]),
    .q_marker     (q_marker[1]),
    .q_span       (q_span[218 +: 218]),
    .q_pop        (q_pop[1])
  );

  atl_lane #(
    .LANE (2)
  ) u_lane_2 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .line_go      (line_go),
    .line_num     (line_num),
    .bucket_valid (bucket_valid[2]),
    .bucket_head  (bucket_head[18 +: 9]),
    .abort        (abort),
    .flush        (flush),
    .flush_frame  (flush_frame),
    .busy         (busy[2]),
    .free_valid   (free_valid[2]),
    .free_index   (free_index[18 +: 9]),
    .alloc        (alloc[2]),
    .alloc_frame  (alloc_frame),
    .rec_write    (rec_write[2]),
    .rec_index    (rec_index),
    .rec_seq      (rec_seq),
    .rec_data     (rec_data),
    .link_write   (link_write[2]),
    .link_index   (link_index),
    .link_next    (link_next),
    .q_valid      (q_valid[2]),
    .q_marker     (q_marker[2]),
    .q_span       (q_span[436 +: 218]),
    .q_pop        (q_pop[2])
  );

  // ==========================================================================
  // Merge and output stage
  // ==========================================================================

  atl_merge #(
    .LANES (LANES)
  ) u_merge (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .line_go       (line_go),
    .abort         (abort),
    .frame_start_q (frame_start_q),
    .line_done     (line_done),
    .q_valid       (q_valid),
    .q_marker      (q_marker),
    .q_span        (q_span),
    .q_pop         (q_pop),
    .span_valid    (span_valid),
    .span_ready    (span_ready),
    .span_data     (span_data)
  );

  // ==========================================================================
  // Register ring
  // ==========================================================================

  atl_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_sync_rst_n),
    .status_rst_n   (status_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .intake_en      (intake_en),
    .config_copied  (config_copied),
    .status         ({frame_seen, tri_ready, flushing, line_active}),
    .line           (line_num),
    .line_drops     (line_drops),
    .frame_drops    (frame_drops),
    .frames         (frames)
  );

endmodule
