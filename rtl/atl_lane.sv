// ============================================================================
// atl_lane.sv
// One lane with record memories, list manager and stepper
// ============================================================================

module atl_lane #(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         line_go,
  input  logic [9:0]   line_num,
  input  logic         bucket_valid,
  input  logic [8:0]   bucket_head,
  input  logic         abort,
  input  logic         flush,
  input  logic         flush_frame,
  output logic         busy,

  output logic         free_valid,
  output logic [8:0]   free_index,
  input  logic         alloc,
  input  logic         alloc_frame,

  input  logic         rec_write,
  input  logic [8:0]   rec_index,
  input  logic [11:0]  rec_seq,
  input  logic [231:0] rec_data,
  input  logic         link_write,
  input  logic [8:0]   link_index,
  input  logic [8:0]   link_next,

  output logic         q_valid,
  output logic         q_marker,
  output logic [217:0] q_span,
  input  logic         q_pop
);

  // --------------------------------------------------------------------------
  // Record words as stored
  // --------------------------------------------------------------------------

  logic [63:0] rec_word0;
  logic [63:0] rec_word1;
  logic [63:0] rec_word2;
  logic [63:0] rec_word3;

  // A new record ends its list.
  assign rec_word0 = {2'b00, rec_data[11:0], rec_data[23:12], rec_seq, 1'b1, 9'd0, rec_data[215:208], rec_data[207:200]};
  assign rec_word1 = {rec_data[175:164], rec_data[163:152], rec_data[63:44], rec_data[43:24]};
  assign rec_word2 = {rec_data[199:188], rec_data[187:176], rec_data[103:84], rec_data[83:64]};
  assign rec_word3 = {rec_data[231:224], rec_data[223:216], rec_data[151:128], rec_data[127:104]};

  // --------------------------------------------------------------------------
  // Record memories
  // --------------------------------------------------------------------------

  logic        word0_en;
  logic        word0_we;
  logic [8:0]  word0_addr;
  logic [63:0] word0_din;
  logic [63:0] word0_bm;
  logic [63:0] word0_dout;
  logic        word_en;
  logic        word_we;
  logic [8:0]  word_addr;
  logic [63:0] word1_din;
  logic [63:0] word1_bm;
  logic [63:0] word1_dout;
  logic [63:0] word2_din;
  logic [63:0] word2_bm;
  logic [63:0] word2_dout;
  logic [63:0] word3_din;
  logic [63:0] word3_bm;
  logic [63:0] word3_dout;

  atl_sram_512x64 u_word_0 (
    .clk  (clk),
    .en   (word0_en),
    .we   (word0_we),
    .addr (word0_addr),
    .din  (word0_din),
    .bm   (word0_bm),
    .dout (word0_dout)
  );

  atl_sram_512x64 u_word_1 (
    .clk  (clk),
    .en   (word_en),
    .we   (word_we),
    .addr (word_addr),
    .din  (word1_din),
    .bm   (word1_bm),
    .dout (word1_dout)
  );

  atl_sram_512x64 u_word_2 (
    .clk  (clk),
    .en   (word_en),
    .we   (word_we),
    .addr (word_addr),
    .din  (word2_din),
    .bm   (word2_bm),
    .dout (word2_dout)
  );

  atl_sram_512x64 u_word_3 (
    .clk  (clk),
    .en   (word_en),
    .we   (word_we),
    .addr (word_addr),
    .din  (word3_din),
    .bm   (word3_bm),
    .dout (word3_dout)
  );

  // --------------------------------------------------------------------------
  // List manager
  // --------------------------------------------------------------------------

  logic        emit_record;
  logic        emit_marker;
  logic [8:0]  emit_index;
  logic [11:0] emit_seq;
  logic [11:0] emit_top;
  logic [11:0] emit_bottom;
  logic [7:0]  emit_dr;
  logic [7:0]  emit_dg;
  logic        s2_record;
  logic        s2_marker;
  logic [8:0]  s2_index;
  logic        retire;
  logic        pipe_busy;
  logic        popped;

  atl_list u_list (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .line_go      (line_go),
    .bucket_valid (bucket_valid),
    .bucket_head  (bucket_head),
    .abort        (abort),
    .flush        (flush),
    .busy         (busy),
    .rec_write    (rec_write),
    .rec_index    (rec_index),
    .rec_word0    (rec_word0),
    .link_write   (link_write),
    .link_index   (link_index),
    .link_next    (link_next),
    .word_en      (word0_en),
    .word_we      (word0_we),
    .word_addr    (word0_addr),
    .word_din     (word0_din),
    .word_bm      (word0_bm),
    .word_dout    (word0_dout),
    .emit_record  (emit_record),
    .emit_marker  (emit_marker),
    .emit_index   (emit_index),
    .emit_seq     (emit_seq),
    .emit_top     (emit_top),
    .emit_bottom  (emit_bottom),
    .emit_dr      (emit_dr),
    .emit_dg      (emit_dg),
    .s2_record    (s2_record),
    .s2_marker    (s2_marker),
    .s2_index     (s2_index),
    .retire       (retire),
    .pipe_busy    (pipe_busy),
    .popped       (popped)
  );

  // --------------------------------------------------------------------------
  // Stepper
  // --------------------------------------------------------------------------

  logic         span_push;
  logic         marker_push;
  logic [217:0] span;

  atl_stepper u_stepper (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .line_go     (line_go),
    .line_num    (line_num),
    .abort       (abort),
    .emit_record (emit_record),
    .emit_marker (emit_marker),
    .emit_index  (emit_index),
    .emit_seq    (emit_seq),
    .emit_top    (emit_top),
    .emit_bottom (emit_bottom),
    .emit_dr     (emit_dr),
    .emit_dg     (emit_dg),
    .rec_write   (rec_write),
    .rec_index   (rec_index),
    .rec_word1   (rec_word1),
    .rec_word2   (rec_word2),
    .rec_word3   (rec_word3),
    .word_en     (word_en),
    .word_we     (word_we),
    .word_addr   (word_addr),
    .word1_din   (word1_din),
    .word1_bm    (word1_bm),
    .word2_din   (word2_din),
    .word2_bm    (word2_bm),
    .word3_din   (word3_din),
    .word3_bm    (word3_bm),
    .word1_dout  (word1_dout),
    .word2_dout  (word2_dout),
    .word3_dout  (word3_dout),
    .s2_record   (s2_record),
    .s2_marker   (s2_marker),
    .s2_index    (s2_index),
    .retire      (retire),
    .span_push   (span_push),
    .marker_push (marker_push),
    .span        (span),
    .pipe_busy   (pipe_busy)
  );

  // --------------------------------------------------------------------------
  // Free map
  // --------------------------------------------------------------------------

  atl_free_map u_free_map (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .alloc          (alloc),
    .alloc_frame    (alloc_frame),
    .release_record (s2_record && retire),
    .release_index  (s2_index),
    .flush          (flush),
    .flush_frame    (flush_frame),
    .free_valid     (free_valid),
    .free_index     (free_index)
  );

  // --------------------------------------------------------------------------
  // Span queue
  // --------------------------------------------------------------------------

  atl_span_queue u_span_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .abort       (abort),
    .span_push   (span_push),
    .marker_push (marker_push),
    .span        (span),
    .q_valid     (q_valid),
    .q_marker    (q_marker),
    .q_span      (q_span),
    .q_pop       (q_pop),
    .popped      (popped)
  );

endmodule
