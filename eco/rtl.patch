diff --git a/rtl/atl.sv b/rtl/atl.sv
index 0a543e3..01de45c 100644
--- a/rtl/atl.sv
+++ b/rtl/atl.sv
@@ -71,6 +71,7 @@ module atl (
   logic                   frame_start_q;
   logic                   line_go;
   logic [9:0]             line_num;
+  logic                   line_cull_en;
   logic [LANES-1:0]       bucket_valid;
   logic [LANES*9-1:0]     bucket_head;
   logic                   abort;
@@ -114,6 +115,7 @@ module atl (
   logic [LANES-1:0]       q_pop;
 
   logic                   intake_en;
+  logic                   cull_en;
   logic                   config_copied;
   logic                   line_active;
   logic                   frame_seen;
@@ -178,6 +180,7 @@ module atl (
     .frame_start_q (frame_start_q),
     .line_go       (line_go),
     .line_num      (line_num),
+    .line_cull_en  (line_cull_en),
     .bucket_valid  (bucket_valid),
     .bucket_head   (bucket_head),
     .abort         (abort),
@@ -185,6 +188,7 @@ module atl (
     .flush_frame   (flush_frame),
     .busy          (busy),
     .line_done     (line_done),
+    .cull_en       (cull_en),
     .frame         (frame),
     .line_any      (line_any),
     .all_started   (all_started),
@@ -220,6 +224,7 @@ module atl (
     .scan_en      (scan_en),
     .line_go      (line_go),
     .line_num     (line_num),
+    .line_cull_en (line_cull_en),
     .bucket_valid (bucket_valid[0]),
     .bucket_head  (bucket_head[0 +: 9]),
     .abort        (abort),
@@ -251,6 +256,7 @@ module atl (
     .scan_en      (scan_en),
     .line_go      (line_go),
     .line_num     (line_num),
+    .line_cull_en (line_cull_en),
     .bucket_valid (bucket_valid[1]),
     .bucket_head  (bucket_head[9 +: 9]),
     .abort        (abort),
@@ -282,6 +288,7 @@ module atl (
     .scan_en      (scan_en),
     .line_go      (line_go),
     .line_num     (line_num),
+    .line_cull_en (line_cull_en),
     .bucket_valid (bucket_valid[2]),
     .bucket_head  (bucket_head[18 +: 9]),
     .abort        (abort),
@@ -344,6 +351,7 @@ module atl (
     .rst_n          (core_rst_n),
     .scan_en        (scan_en),
     .intake_en      (intake_en),
+    .cull_en        (cull_en),
     .config_copied  (config_copied),
     .status         ({frame_seen, tri_ready, flushing, line_active}),
     .line           (line_num),
diff --git a/rtl/atl_lane.sv b/rtl/atl_lane.sv
index d7cd4b4..40cc6d2 100644
--- a/rtl/atl_lane.sv
+++ b/rtl/atl_lane.sv
@@ -12,6 +12,7 @@ module atl_lane #(
 
   input  logic         line_go,
   input  logic [9:0]   line_num,
+  input  logic         line_cull_en,
   input  logic         bucket_valid,
   input  logic [8:0]   bucket_head,
   input  logic         abort,
@@ -187,6 +188,7 @@ module atl_lane #(
     .scan_en     (scan_en),
     .line_go     (line_go),
     .line_num    (line_num),
+    .cull_en     (line_cull_en),
     .abort       (abort),
     .emit_record (emit_record),
     .emit_marker (emit_marker),
diff --git a/rtl/atl_line_ctrl.sv b/rtl/atl_line_ctrl.sv
index 715c693..478ebb7 100644
--- a/rtl/atl_line_ctrl.sv
+++ b/rtl/atl_line_ctrl.sv
@@ -17,6 +17,7 @@ module atl_line_ctrl #(
   // Lanes
   output logic               line_go,
   output logic [9:0]         line_num,
+  output logic               line_cull_en,
   output logic [LANES-1:0]   bucket_valid,
   output logic [LANES*9-1:0] bucket_head,
   output logic               abort,
@@ -27,6 +28,9 @@ module atl_line_ctrl #(
   // Merge
   input  logic               line_done,
 
+  // Ring
+  input  logic               cull_en,
+
   // Intake
   output logic               frame,
   output logic               line_any,
@@ -237,6 +241,16 @@ module atl_line_ctrl #(
     end
   end
 
+  // The line's CULL_EN is taken at its start and not at line_go, so that a
+  // copy that reaches the core in between leaves the line as it began.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      line_cull_en <= 1'b0;
+    end else if (start_line) begin
+      line_cull_en <= cull_en;
+    end
+  end
+
   // Held line start, one deep
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
diff --git a/rtl/atl_merge.sv b/rtl/atl_merge.sv
index 70d5ba6..da5fa57 100644
--- a/rtl/atl_merge.sv
+++ b/rtl/atl_merge.sv
@@ -65,6 +65,8 @@ module atl_merge #(
   logic             stop;
   logic             line_end;
   logic             take;
+  logic             drop;
+  logic             send;
   logic             out_load;
   logic             skid_valid;
   logic [217:0]     push_span;
@@ -75,6 +77,7 @@ module atl_merge #(
 
   logic [LANES-1:0] head_valid;
   logic [LANES-1:0] head_marker;
+  logic [LANES-1:0] head_skip;
   logic [LANES-1:0] valid_next;
   logic [LANES-1:0] marker_next;
   logic [217:0]     head_span [LANES];
@@ -123,12 +126,18 @@ module atl_merge #(
   assign taken    = take ? wins : '0;
   assign line_end = active && !stop && &head_valid && &head_marker;
 
+  // A culled record's skip entry is taken in its turn, and only the output
+  // stage leaves it out.
+  assign drop = |(wins & head_skip);
+  assign send = take && !drop;
+
   for (genvar k = 0; k < LANES; k++) begin : g_head
     logic         head_clk;
     logic [217:0] span;
 
     assign q_pop[k]     = active && !stop && q_valid[k] && (!head_valid[k] || taken[k]);
     assign head_seq[k]  = span[21:10];
+    assign head_skip[k] = &span[40:39];
     assign queue_seq[k] = q_span[218*k + 10 +: 12];
 
     atl_clock_gate u_head_gate (
@@ -222,23 +231,23 @@ module atl_merge #(
       span_valid <= 1'b0;
       skid_valid <= 1'b0;
     end else if (out_load) begin
-      span_valid <= skid_valid || take;
+      span_valid <= skid_valid || send;
       skid_valid <= 1'b0;
-    end else if (take) begin
+    end else if (send) begin
       skid_valid <= 1'b1;
     end
   end
 
   atl_clock_gate u_out_gate (
     .clk     (clk),
-    .en      (out_load && (skid_valid || take)),
+    .en      (out_load && (skid_valid || send)),
     .scan_en (scan_en),
     .gclk    (out_clk)
   );
 
   atl_clock_gate u_skid_gate (
     .clk     (clk),
-    .en      (!out_load && take),
+    .en      (!out_load && send),
     .scan_en (scan_en),
     .gclk    (skid_clk)
   );
@@ -263,6 +272,7 @@ module atl_merge #(
     end else begin
       assert (wins == choose(head_valid, head_marker, first));
       assert ($onehot0(wins));
+      assert (!span_valid || !(&out_span[40:39]));
       assert (!$past(span_valid && !span_ready) || (span_valid && $stable(span_data)));
     end
   end
diff --git a/rtl/atl_ring.sv b/rtl/atl_ring.sv
index 71a1749..05980f6 100644
--- a/rtl/atl_ring.sv
+++ b/rtl/atl_ring.sv
@@ -18,6 +18,7 @@ module atl_ring (
   input  logic        rst_n,
   input  logic        scan_en,
   output logic        intake_en,
+  output logic        cull_en,
   output logic        config_copied,
   input  logic [3:0]  status,
   input  logic [9:0]  line,
@@ -27,7 +28,7 @@ module atl_ring (
 );
 
   localparam logic [3:0] NODE     = 4'h2;
-  localparam logic [7:0] BLOCK_ID = 8'hA1;
+  localparam logic [7:0] BLOCK_ID = 8'hA2;
   localparam int         STATUS_W = 38;
 
   // ==========================================================================
@@ -40,6 +41,7 @@ module atl_ring (
   logic [2:0]  select;
   logic        select_ok;
   logic        ctrl_intake_en;
+  logic        ctrl_cull_en;
   logic [STATUS_W-1:0] snapshot;
 
   logic        header_byte;
@@ -93,19 +95,21 @@ module atl_ring (
     end
   end
 
-  // CTRL, of which only INTAKE_EN has a flop
+  // CTRL, with flops for INTAKE_EN and CULL_EN only
   always_ff @(posedge ring_clk or negedge ring_rst_n) begin
     if (!ring_rst_n) begin
       ctrl_intake_en <= 1'b1;
+      ctrl_cull_en   <= 1'b0;
     end else if (data_byte && serve && write_op && select_ok && select == 3'd0) begin
       ctrl_intake_en <= ring_in_data[0];
+      ctrl_cull_en   <= ring_in_data[1];
     end
   end
 
   // Read data
   always_comb begin
     case (select)
-      3'd0:    read_value = {7'd0, ctrl_intake_en};
+      3'd0:    read_value = {6'd0, ctrl_cull_en, ctrl_intake_en};
       3'd1:    read_value = BLOCK_ID;
       3'd2:    read_value = {4'd0, snapshot[3:0]};
       3'd3:    read_value = snapshot[11:4];
@@ -145,6 +149,7 @@ module atl_ring (
   logic cfg_load;
   logic cfg_resend;
   logic cfg_value;
+  logic cfg_cull_en;
   logic cfg_ack;
   logic cfg_ack_sync;
   logic cfg_req_sync;
@@ -168,7 +173,8 @@ module atl_ring (
 
   // A transfer follows a change, a ring reset or a request from the core.
   assign cfg_start = !cfg_req && !cfg_load && !cfg_ack_sync
-                  && (cfg_resend || copy_request_sync || cfg_value != ctrl_intake_en);
+                  && (cfg_resend || copy_request_sync || cfg_value != ctrl_intake_en
+                      || cfg_cull_en != ctrl_cull_en);
 
   // cfg_load, a flop that a ring reset can only clear, is the held value's
   // load enable: the value is loaded at the edge after cfg_start, with the
@@ -195,7 +201,8 @@ module atl_ring (
   // cfg_ack_sync are both low.
   always_ff @(posedge ring_clk) begin
     if (cfg_load) begin
-      cfg_value <= ctrl_intake_en;
+      cfg_value   <= ctrl_intake_en;
+      cfg_cull_en <= ctrl_cull_en;
     end
   end
 
@@ -212,10 +219,12 @@ module atl_ring (
       cfg_ack      <= 1'b0;
       copy_request <= 1'b1;
       intake_en    <= 1'b0;
+      cull_en      <= 1'b0;
     end else if (cfg_req_sync && !cfg_ack) begin
       cfg_ack      <= 1'b1;
       copy_request <= 1'b0;
       intake_en    <= cfg_value;
+      cull_en      <= cfg_cull_en;
     end else if (!cfg_req_sync && cfg_ack) begin
       cfg_ack      <= 1'b0;
     end
diff --git a/rtl/atl_stepper.sv b/rtl/atl_stepper.sv
index 316cb09..9bb1d00 100644
--- a/rtl/atl_stepper.sv
+++ b/rtl/atl_stepper.sv
@@ -10,6 +10,7 @@ module atl_stepper (
 
   input  logic         line_go,
   input  logic [9:0]   line_num,
+  input  logic         cull_en,
   input  logic         abort,
 
   input  logic         emit_record,
@@ -323,6 +324,7 @@ module atl_stepper (
   // --------------------------------------------------------------------------
 
   logic [3:0]  gt_next;
+  logic        cull_next;
   logic [14:0] xl_clamped [4];
   logic [14:0] xr_clamped [4];
 
@@ -334,6 +336,9 @@ module atl_stepper (
     end
   end
 
+  // Cull on the unclamped compares, top and bottom aside
+  assign cull_next = cull_en && !(|gt_next);
+
   // Pixel part in Q11.4, clamped to 0 .. 20480 (1,280.0)
   function automatic logic [14:0] clamp_x(input logic [16:0] pixel);
     if (pixel[16]) begin
@@ -377,7 +382,7 @@ module atl_stepper (
     s2_seq       <= s1_seq;
     s2_rows      <= s1_rows;
     s2_gt        <= gt_next;
-    s2_past_last <= s1_past_last;
+    s2_past_last <= s1_past_last || cull_next;
     s2_xl        <= xl_clamped;
     s2_xr        <= xr_clamped;
     s2_z         <= z;
@@ -391,13 +396,25 @@ module atl_stepper (
   // Retire, push and span
   // --------------------------------------------------------------------------
 
+  // The retire flag already holds the cull, so the loop sees no new term.
+  // cull_en holds through the line, since the next line starts only once
+  // this stage is empty.
+  logic        culled;
+  logic [14:0] xl_first;
+
   assign retire      = s2_past_last;
   assign span_push   = s2_record;
   assign marker_push = s2_marker;
 
+  // A culled record is still pushed, as a skip entry that keeps the merge
+  // going in sequence order and is dropped there. It is marked by bits 14
+  // and 13 of its first xl, a value above the clamp's 20480.
+  assign culled   = cull_en && !(|s2_gt);
+  assign xl_first = {s2_xl[0][14:13] | {2{culled}}, s2_xl[0][12:0]};
+
   assign span = {s2_alpha, s2_blue, s2_green, s2_red, s2_z,
                  s2_xr[3], s2_xr[2], s2_xr[1], s2_xr[0],
-                 s2_xl[3], s2_xl[2], s2_xl[1], s2_xl[0],
+                 s2_xl[3], s2_xl[2], s2_xl[1], xl_first,
                  s2_gt & s2_rows, s2_seq, line_q};
 
   // --------------------------------------------------------------------------
