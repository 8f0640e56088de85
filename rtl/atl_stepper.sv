// ============================================================================
// atl_stepper.sv
// Sub-row edges, span and write-back of a lane
// ============================================================================

module atl_stepper (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         line_go,
  input  logic [9:0]   line_num,
  input  logic         abort,

  input  logic         emit_record,
  input  logic         emit_marker,
  input  logic [8:0]   emit_index,
  input  logic [11:0]  emit_seq,
  input  logic [11:0]  emit_top,
  input  logic [11:0]  emit_bottom,
  input  logic [7:0]   emit_dr,
  input  logic [7:0]   emit_dg,

  input  logic         rec_write,
  input  logic [8:0]   rec_index,
  input  logic [63:0]  rec_word1,
  input  logic [63:0]  rec_word2,
  input  logic [63:0]  rec_word3,

  output logic         word_en,
  output logic         word_we,
  output logic [8:0]   word_addr,
  output logic [63:0]  word1_din,
  output logic [63:0]  word1_bm,
  output logic [63:0]  word2_din,
  output logic [63:0]  word2_bm,
  output logic [63:0]  word3_din,
  output logic [63:0]  word3_bm,
  input  logic [63:0]  word1_dout,
  input  logic [63:0]  word2_dout,
  input  logic [63:0]  word3_dout,

  output logic         s2_record,
  output logic         s2_marker,
  output logic [8:0]   s2_index,
  output logic         retire,
  output logic         span_push,
  output logic         marker_push,
  output logic [217:0] span,
  output logic         pipe_busy
);

  // --------------------------------------------------------------------------
  // Line number
  // --------------------------------------------------------------------------

  logic [9:0] line_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_q <= '0;
    end else if (line_go) begin
      line_q <= line_num;
    end
  end

  // --------------------------------------------------------------------------
  // Stage valids
  // --------------------------------------------------------------------------

  logic e3_record;
  logic e3_marker;
  logic e4_record;
  logic e4_marker;
  logic s1_record;
  logic s1_marker;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e3_record <= 1'b0;
      e3_marker <= 1'b0;
      e4_record <= 1'b0;
      e4_marker <= 1'b0;
      s1_record <= 1'b0;
      s1_marker <= 1'b0;
      s2_record <= 1'b0;
      s2_marker <= 1'b0;
    end else if (abort) begin
      e3_record <= 1'b0;
      e3_marker <= 1'b0;
      e4_record <= 1'b0;
      e4_marker <= 1'b0;
      s1_record <= 1'b0;
      s1_marker <= 1'b0;
      s2_record <= 1'b0;
      s2_marker <= 1'b0;
    end else begin
      e3_record <= emit_record;
      e3_marker <= emit_marker;
      e4_record <= e3_record;
      e4_marker <= e3_marker;
      s1_record <= e4_record;
      s1_marker <= e4_marker;
      s2_record <= s1_record;
      s2_marker <= s1_marker;
    end
  end

  assign pipe_busy = e3_record | e3_marker | e4_record | e4_marker | s1_record | s1_marker | s2_record | s2_marker;

  // --------------------------------------------------------------------------
  // Word 0 fields up to the word registers
  // --------------------------------------------------------------------------

  logic        e3_clk;
  logic        e4_clk;
  logic [8:0]  e3_index;
  logic [11:0] e3_seq;
  logic [11:0] e3_top;
  logic [11:0] e3_bottom;
  logic [7:0]  e3_dr;
  logic [7:0]  e3_dg;
  logic [8:0]  e4_index;
  logic [11:0] e4_seq;
  logic [11:0] e4_top;
  logic [11:0] e4_bottom;
  logic [7:0]  e4_dr;
  logic [7:0]  e4_dg;

  atl_clock_gate u_gate_e3 (
    .clk     (clk),
    .en      (emit_record),
    .scan_en (scan_en),
    .gclk    (e3_clk)
  );

  always_ff @(posedge e3_clk) begin
    e3_index  <= emit_index;
    e3_seq    <= emit_seq;
    e3_top    <= emit_top;
    e3_bottom <= emit_bottom;
    e3_dr     <= emit_dr;
    e3_dg     <= emit_dg;
  end

  atl_clock_gate u_gate_e4 (
    .clk     (clk),
    .en      (e3_record),
    .scan_en (scan_en),
    .gclk    (e4_clk)
  );

  always_ff @(posedge e4_clk) begin
    e4_index  <= e3_index;
    e4_seq    <= e3_seq;
    e4_top    <= e3_top;
    e4_bottom <= e3_bottom;
    e4_dr     <= e3_dr;
    e4_dg     <= e3_dg;
  end

  // --------------------------------------------------------------------------
  // Record fields at the word registers
  // --------------------------------------------------------------------------

  logic [19:0] xl;
  logic [19:0] dxl;
  logic [19:0] xr;
  logic [19:0] dxr;
  logic [23:0] z;
  logic [23:0] dz;
  logic [11:0] red;
  logic [11:0] green;
  logic [11:0] blue;
  logic [11:0] alpha;
  logic [7:0]  d_blue;
  logic [7:0]  d_alpha;

  assign xl      = word1_dout[19:0];
  assign dxl     = word1_dout[39:20];
  assign red     = word1_dout[51:40];
  assign green   = word1_dout[63:52];
  assign xr      = word2_dout[19:0];
  assign dxr     = word2_dout[39:20];
  assign blue    = word2_dout[51:40];
  assign alpha   = word2_dout[63:52];
  assign z       = word3_dout[23:0];
  assign dz      = word3_dout[47:24];
  assign d_blue  = word3_dout[55:48];
  assign d_alpha = word3_dout[63:56];

  // --------------------------------------------------------------------------
  // S1: sub-row edges
  // --------------------------------------------------------------------------

  // Each sum is 4x + s*dx, so sum >>> 2 is x + ((s*dx) >>> 2) exactly.
  // The sum for sub-row 3 adds its three terms in carry-save form first,
  // because two chained adders miss the cycle.
  logic signed [22:0] xl_x4;
  logic signed [22:0] dxl_x1;
  logic signed [22:0] dxl_x2;
  logic signed [22:0] xr_x4;
  logic signed [22:0] dxr_x1;
  logic signed [22:0] dxr_x2;
  logic signed [22:0] xl_save3;
  logic signed [22:0] xl_carry3;
  logic signed [22:0] xr_save3;
  logic signed [22:0] xr_carry3;
  logic signed [22:0] xl_sum1;
  logic signed [22:0] xl_sum2;
  logic signed [22:0] xl_sum3;
  logic signed [22:0] xr_sum1;
  logic signed [22:0] xr_sum2;
  logic signed [22:0] xr_sum3;

  assign xl_x4   = {xl[19], xl, 2'b00};
  assign dxl_x1  = {{3{dxl[19]}}, dxl};
  assign dxl_x2  = {{2{dxl[19]}}, dxl, 1'b0};
  assign xr_x4   = {xr[19], xr, 2'b00};
  assign dxr_x1  = {{3{dxr[19]}}, dxr};
  assign dxr_x2  = {{2{dxr[19]}}, dxr, 1'b0};

  assign xl_save3  = xl_x4 ^ dxl_x1 ^ dxl_x2;
  assign xl_carry3 = (xl_x4 & dxl_x1) | (xl_x4 & dxl_x2) | (dxl_x1 & dxl_x2);
  assign xr_save3  = xr_x4 ^ dxr_x1 ^ dxr_x2;
  assign xr_carry3 = (xr_x4 & dxr_x1) | (xr_x4 & dxr_x2) | (dxr_x1 & dxr_x2);

  assign xl_sum1 = xl_x4 + dxl_x1;
  assign xl_sum2 = xl_x4 + dxl_x2;
  assign xl_sum3 = xl_save3 + (xl_carry3 <<< 1);
  assign xr_sum1 = xr_x4 + dxr_x1;
  assign xr_sum2 = xr_x4 + dxr_x2;
  assign xr_sum3 = xr_save3 + (xr_carry3 <<< 1);

  // --------------------------------------------------------------------------
  // S1: next-line values
  // --------------------------------------------------------------------------

  // Depth and colours are saturated on the way to the memories.
  logic [19:0] xl_next;
  logic [19:0] xr_next;
  logic [25:0] z_sum;
  logic [13:0] red_sum;
  logic [13:0] green_sum;
  logic [13:0] blue_sum;
  logic [13:0] alpha_sum;

  assign xl_next = xl + dxl;
  assign xr_next = xr + dxr;

  assign z_sum = {2'b00, z} + {{2{dz[23]}}, dz};

  assign red_sum   = {2'b00, red} + {{6{e4_dr[7]}}, e4_dr};
  assign green_sum = {2'b00, green} + {{6{e4_dg[7]}}, e4_dg};
  assign blue_sum  = {2'b00, blue} + {{6{d_blue[7]}}, d_blue};
  assign alpha_sum = {2'b00, alpha} + {{6{d_alpha[7]}}, d_alpha};

  // --------------------------------------------------------------------------
  // S1: row compares
  // --------------------------------------------------------------------------

  logic [3:0] rows;
  logic       past_last;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      rows[s] = (e4_top <= {line_q, 2'(s)}) && ({line_q, 2'(s)} <= e4_bottom);
    end
  end

  assign past_last = line_q >= e4_bottom[11:2];

  // --------------------------------------------------------------------------
  // S1 registers
  // --------------------------------------------------------------------------

  logic        s1_clk;
  logic [8:0]  s1_index;
  logic [11:0] s1_seq;
  logic [3:0]  s1_rows;
  logic        s1_past_last;
  logic [20:0] s1_xl [4];
  logic [20:0] s1_xr [4];
  logic [19:0] s1_xl_next;
  logic [19:0] s1_xr_next;
  logic [25:0] s1_z_sum;
  logic [13:0] s1_red_sum;
  logic [13:0] s1_green_sum;
  logic [13:0] s1_blue_sum;
  logic [13:0] s1_alpha_sum;

  atl_clock_gate u_gate_s1 (
    .clk     (clk),
    .en      (e4_record),
    .scan_en (scan_en),
    .gclk    (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_index      <= e4_index;
    s1_seq        <= e4_seq;
    s1_rows       <= rows;
    s1_past_last  <= past_last;
    s1_xl[0]      <= {xl[19], xl};
    s1_xl[1]      <= 21'(xl_sum1 >>> 2);
    s1_xl[2]      <= 21'(xl_sum2 >>> 2);
    s1_xl[3]      <= 21'(xl_sum3 >>> 2);
    s1_xr[0]      <= {xr[19], xr};
    s1_xr[1]      <= 21'(xr_sum1 >>> 2);
    s1_xr[2]      <= 21'(xr_sum2 >>> 2);
    s1_xr[3]      <= 21'(xr_sum3 >>> 2);
    s1_xl_next    <= xl_next;
    s1_xr_next    <= xr_next;
    s1_z_sum      <= z_sum;
    s1_red_sum    <= red_sum;
    s1_green_sum  <= green_sum;
    s1_blue_sum   <= blue_sum;
    s1_alpha_sum  <= alpha_sum;
  end

  // --------------------------------------------------------------------------
  // S2: edge compares and clamps
  // --------------------------------------------------------------------------

  logic [3:0]  gt_next;
  logic [14:0] xl_clamped [4];
  logic [14:0] xr_clamped [4];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      gt_next[s]    = $signed(s1_xr[s]) > $signed(s1_xl[s]);
      xl_clamped[s] = clamp_x(s1_xl[s][20:4]);
      xr_clamped[s] = clamp_x(s1_xr[s][20:4]);
    end
  end

  // Pixel part in Q11.4, clamped to 0 .. 20480 (1,280.0)
  function automatic logic [14:0] clamp_x(input logic [16:0] pixel);
    if (pixel[16]) begin
      clamp_x = 15'd0;
    end else if (pixel[15:0] > 16'd20480) begin
      clamp_x = 15'd20480;
    end else begin
      clamp_x = pixel[14:0];
    end
  endfunction

  // --------------------------------------------------------------------------
  // S2 registers
  // --------------------------------------------------------------------------

  // Depth and colours come from the word registers, which still hold this
  // record here, because the next read of words 1 to 3 reaches them only
  // at this edge.
  logic        s2_clk;
  logic [11:0] s2_seq;
  logic [3:0]  s2_rows;
  logic [3:0]  s2_gt;
  logic        s2_past_last;
  logic [14:0] s2_xl [4];
  logic [14:0] s2_xr [4];
  logic [23:0] s2_z;
  logic [11:0] s2_red;
  logic [11:0] s2_green;
  logic [11:0] s2_blue;
  logic [11:0] s2_alpha;

  atl_clock_gate u_gate_s2 (
    .clk     (clk),
    .en      (s1_record),
    .scan_en (scan_en),
    .gclk    (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_index     <= s1_index;
    s2_seq       <= s1_seq;
    s2_rows      <= s1_rows;
    s2_gt        <= gt_next;
    s2_past_last <= s1_past_last;
    s2_xl        <= xl_clamped;
    s2_xr        <= xr_clamped;
    s2_z         <= z;
    s2_red       <= red;
    s2_green     <= green;
    s2_blue      <= blue;
    s2_alpha     <= alpha;
  end

  // --------------------------------------------------------------------------
  // Retire, push and span
  // --------------------------------------------------------------------------

  assign retire      = s2_past_last;
  assign span_push   = s2_record;
  assign marker_push = s2_marker;

  assign span = {s2_alpha, s2_blue, s2_green, s2_red, s2_z,
                 s2_xr[3], s2_xr[2], s2_xr[1], s2_xr[0],
                 s2_xl[3], s2_xl[2], s2_xl[1], s2_xl[0],
                 s2_gt & s2_rows, s2_seq, line_q};

  // --------------------------------------------------------------------------
  // Words 1 to 3: read, write-back, record write
  // --------------------------------------------------------------------------

  logic [23:0] z_next;
  logic [11:0] red_next;
  logic [11:0] green_next;
  logic [11:0] blue_next;
  logic [11:0] alpha_next;

  assign z_next     = s1_z_sum[25] ? 24'h000000 : (s1_z_sum[24] ? 24'hffffff : s1_z_sum[23:0]);
  assign red_next   = clamp_colour(s1_red_sum);
  assign green_next = clamp_colour(s1_green_sum);
  assign blue_next  = clamp_colour(s1_blue_sum);
  assign alpha_next = clamp_colour(s1_alpha_sum);

  function automatic logic [11:0] clamp_colour(input logic [13:0] sum);
    if (sum[13]) begin
      clamp_colour = 12'h000;
    end else if (sum[12]) begin
      clamp_colour = 12'hfff;
    end else begin
      clamp_colour = sum[11:0];
    end
  endfunction

  // Steps are written by a record write only, so their data bits come
  // straight from the record and their mask bits follow rec_write.
  assign word_en   = emit_record | s1_record | rec_write;
  assign word_we   = s1_record | rec_write;
  assign word_addr = s1_record ? s1_index : (rec_write ? rec_index : emit_index);

  assign word1_din = {rec_write ? rec_word1[63:40] : {green_next, red_next},
                      rec_word1[39:20],
                      rec_write ? rec_word1[19:0] : s1_xl_next};
  assign word2_din = {rec_write ? rec_word2[63:40] : {alpha_next, blue_next},
                      rec_word2[39:20],
                      rec_write ? rec_word2[19:0] : s1_xr_next};
  assign word3_din = {rec_word3[63:24],
                      rec_write ? rec_word3[23:0] : z_next};

  assign word1_bm = {24'hffffff, {20{rec_write}}, 20'hfffff};
  assign word2_bm = {24'hffffff, {20{rec_write}}, 20'hfffff};
  assign word3_bm = {{40{rec_write}}, 24'hffffff};

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // Reads, write-backs and record writes never share a cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      assert ($onehot0({emit_record, s1_record, rec_write}));
    end
  end

endmodule
