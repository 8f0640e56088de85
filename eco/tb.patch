--- a/tb/atl_tb.sv
+++ b/tb/atl_tb.sv
@@ -5,7 +5,10 @@
 
 `timescale 1ns / 1ps
 
-module atl_tb;
+module atl_tb #(
+  parameter logic [7:0] BLOCK_ID  = 8'hA2,
+  parameter logic [7:0] CTRL_MASK = 8'h03
+);
   import atl_model_pkg::*;
 
   // ------------------------------------------------------------
@@ -25,6 +28,12 @@
   localparam int      ERROR_LIMIT     = 12;
   localparam int      FULL_LOAD       = LANES * LANE_RECORDS;
 
+  // A lane visits one record every two cycles, culled or not. Culled
+  // records after a line's last span are waited for at twice the visit
+  // time, since no span shows when they are done.
+  localparam int      RECORD_VISIT    = 2;
+  localparam int      CULL_VISIT      = 2 * RECORD_VISIT;
+
   // An empty line gives no span to wait for, so the next strobe follows
   // after this many cycles, twice what an empty line was seen to take. A
   // slower empty line shows as a count in LINE_DROPS.
@@ -113,12 +122,16 @@
   typedef struct {
     span_t span;
     int    id;
+    bit    optional;
   } expected_t;
 
   typedef struct {
     int     id;
     int     line;
     int     spans;
+    int     active;
+    int     tail;
+    int     lead;
     int     remaining;
     longint strobe_edge;
     bit     started;
@@ -133,6 +146,7 @@
   string       test_name;
   string       phase;
   int          seed;
+  int          workload_cull;
   realtime     period;
   realtime     ring_phase;
   realtime     ring_stretch;
@@ -181,6 +195,16 @@
   bit          ctrl_intake;
   realtime     intake_off_from;
 
+  // CULL_EN as lines take it: cull_before up to the last change, cull_after
+  // from cull_certain_from on, and either value between
+  cull_t       cull_before;
+  cull_t       cull_after;
+  realtime     cull_uncertain_from;
+  realtime     cull_certain_from;
+  bit          cull_copy_wait;
+  int          either_kept;
+  int          either_culled;
+
   // ring scoreboard
   longint      ring_edge;
   bit          ring_checks_on;
@@ -190,7 +214,7 @@
   bit          ring_served;
   bit          ring_write;
   logic [7:0]  ring_address;
-  bit          ring_ctrl;
+  logic [7:0]  ring_ctrl;
   bit          expect_valid;
   logic [7:0]  expect_data;
   bit          expect_known;
@@ -217,6 +241,7 @@
     real period_arg;
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
+    if (!$value$plusargs("cull=%d", workload_cull)) workload_cull = 0;
     if ($value$plusargs("period_ns=%f", period_arg)) period = period_arg;
     else period = 8.0;
     void'($urandom(seed));
@@ -290,6 +315,13 @@
     core_checks_on   = 0;
     ctrl_intake      = 1;
     intake_off_from  = NEVER;
+    cull_before      = CULL_OFF;
+    cull_after       = CULL_OFF;
+    cull_uncertain_from = 0;
+    cull_certain_from   = 0;
+    cull_copy_wait   = 0;
+    either_kept      = 0;
+    either_culled    = 0;
     full_line_max    = 0;
     full_lines       = 0;
     first_span_worst = 0;
@@ -307,7 +339,7 @@
     ring_reset_seen = 0;
     ring_discard    = 0;
     ring_position   = 0;
-    ring_ctrl       = 1;
+    ring_ctrl       = 8'h01;
     expect_valid    = 0;
     expect_known    = 0;
     expect_read     = 0;
@@ -415,6 +447,7 @@
       return;
     end
     ready_deadline = NEVER;
+    cull_copy_wait = 0;
 
     if (released_edges <= BUCKET_CLEAR)
       fail($sformatf("tri_ready high %0d cycles after rst_n, before the bucket clear", released_edges));
@@ -455,6 +488,7 @@
     old_allowance = 0;
     old_spans.delete();
 
+    if (expected.size() > 0 && expected[0].optional) settle_either(got);
     if (expected.size() == 0) begin
       fail($sformatf("unexpected span: %s", span_text(got)));
       return;
@@ -475,17 +509,48 @@
         if (edge_count - lines[0].strobe_edge > first_span_worst)
           first_span_worst = int'(edge_count - lines[0].strobe_edge);
         if (edge_count - lines[0].strobe_edge > FIRST_SPAN_MAX)
-          fail($sformatf("first span of line %0d came %0d cycles after line_start",
-                         lines[0].line, edge_count - lines[0].strobe_edge));
+          fail($sformatf("first span of line %0d came %0d cycles after line_start, beyond the %0d-cycle bound, %0d culls ahead",
+                         lines[0].line, edge_count - lines[0].strobe_edge, FIRST_SPAN_MAX, lines[0].lead));
       end
     end
     lines[0].remaining--;
-    if (lines[0].remaining == 0 && lines[0].spans == FULL_LOAD && lines[0].timed && !lines[0].ready_low) begin
+    if (lines[0].remaining == 0 && lines[0].active == FULL_LOAD && lines[0].timed && !lines[0].ready_low) begin
       full_lines++;
       if (edge_count - lines[0].strobe_edge > full_line_max)
         full_line_max = int'(edge_count - lines[0].strobe_edge);
       if (edge_count - lines[0].strobe_edge > FULL_LINE_MAX)
-        fail($sformatf("full line %0d took %0d cycles", lines[0].line, edge_count - lines[0].strobe_edge));
+        fail($sformatf("full line %0d took %0d cycles to its last span, beyond the %0d-cycle bound",
+                       lines[0].line, edge_count - lines[0].strobe_edge, FULL_LINE_MAX));
+    end
+  endfunction
+
+  // The first span at a place where a line walked with CULL_EN of either
+  // value holds a span that the cull would drop tells which value it took
+  function automatic void settle_either(span_t got);
+    int id;
+    int dropped;
+    expected_t left[$];
+    id = expected[0].id;
+    $display("%0t [%s] line %0d took CULL_EN %0d", $realtime, phase, expected[0].span[9:0],
+             got !== expected[0].span);
+    if (got === expected[0].span) begin
+      model.resolve(0);
+      either_kept++;
+      foreach (expected[i]) if (expected[i].id == id) expected[i].optional = 0;
+      return;
+    end
+    model.resolve(1);
+    either_culled++;
+    dropped = 0;
+    foreach (expected[i]) begin
+      if (expected[i].id == id && expected[i].optional) dropped++;
+      else left.push_back(expected[i]);
+    end
+    expected = left;
+    foreach (lines[i]) begin
+      if (lines[i].id != id) continue;
+      lines[i].spans     -= dropped;
+      lines[i].remaining -= dropped;
     end
   endfunction
 
@@ -501,8 +566,9 @@
     if (lines.size() > 0 && !lines[0].started && lines[0].by_flush && edge_count > flush_over_edge)
       start_entry();
     while (lines.size() > 0 && lines[0].started && lines[0].remaining == 0) begin
-      if (lines[0].spans == 0 && idle_after_edge < edge_count + EMPTY_LINE_GAP)
-        idle_after_edge = edge_count + EMPTY_LINE_GAP;
+      if ((lines[0].spans == 0 || lines[0].tail > 0) &&
+          idle_after_edge < edge_count + EMPTY_LINE_GAP + CULL_VISIT * lines[0].tail)
+        idle_after_edge = edge_count + EMPTY_LINE_GAP + CULL_VISIT * lines[0].tail;
       void'(lines.pop_front());
       if (lines.size() > 0) start_entry();
     end
@@ -539,6 +605,7 @@
   function automatic void apply_frame(bit during, longint strobe_edge, bit ready_at_strobe);
     int unstarted;
     unstarted = model.frame_seen ? (LINES - 1 - model.last_line) : 0;
+    if (!during && model.undecided.size() > 0) fail("bench: frame_start before CULL_EN of a line was settled");
     if (!model.frame_strobe(during)) return;
 
     foreach (expected[i]) old_spans.push_back(expected[i]);
@@ -561,7 +628,8 @@
     bit          busy;
     strobe_t     result;
     span_t       spans[$];
-    int          line;
+    bit          optional[$];
+    line_info_t  info;
     line_entry_t entry;
 
     if (frame_deferred) begin
@@ -582,13 +650,25 @@
       busy = 1;
     end
 
-    result = model.line_strobe(busy, spans, line);
+    if (model.undecided.size() > 0) begin
+      fail("bench: line_start before CULL_EN of the line ahead was settled");
+      return;
+    end
+    result = model.line_strobe(busy, cull_now(), spans, optional, info);
     if (result == STROBE_IGNORED) ignored_strobes++;
     if (result != STROBE_STARTED && result != STROBE_HELD) return;
 
+    // A line that may take either CULL_EN is told apart by the first span
+    // at which the two differ, so it must run alone and end in a span
+    if (info.undecided > 0 && (result == STROBE_HELD || lines.size() > 0 || info.last_undecided))
+      fail($sformatf("bench: line %0d may take either CULL_EN but cannot be told apart", info.line));
+
     entry.id          = line_ids++;
-    entry.line        = line;
+    entry.line        = info.line;
     entry.spans       = spans.size();
+    entry.active      = info.visited;
+    entry.tail        = info.tail;
+    entry.lead        = info.lead;
     entry.remaining   = spans.size();
     entry.strobe_edge = edge_count;
     entry.held        = (result == STROBE_HELD);
@@ -597,16 +677,52 @@
     entry.timed       = !entry.held && edge_count >= idle_after_edge && edge_count > flush_over_edge;
     entry.ready_low   = (span_ready !== 1'b1);
     entry.first_edge  = -1;
-    foreach (spans[i]) expected.push_back('{span: spans[i], id: entry.id});
+    foreach (spans[i]) expected.push_back('{span: spans[i], id: entry.id, optional: optional[i]});
 
     if (entry.spans == 0 && !entry.held) begin
-      idle_after_edge = ((idle_after_edge > edge_count) ? idle_after_edge : edge_count) + EMPTY_LINE_GAP;
+      idle_after_edge = ((idle_after_edge > edge_count) ? idle_after_edge : edge_count) +
+                        EMPTY_LINE_GAP + CULL_VISIT * entry.tail;
       return;
     end
     lines.push_back(entry);
   endfunction
 
   // ------------------------------------------------------------
+  // CULL_EN in the core
+  // ------------------------------------------------------------
+
+  function automatic cull_t cull_at(realtime when);
+    if (when >= cull_certain_from) return cull_after;
+    if (when >= cull_uncertain_from) return (cull_before == cull_after) ? cull_after : CULL_EITHER;
+    return cull_before;
+  endfunction
+
+  // After rst_n the core's copy is 0 until the configuration copy arrives,
+  // which it has once tri_ready is high
+  function automatic cull_t cull_now();
+    cull_t value;
+    value = cull_at($realtime);
+    if (cull_copy_wait && value != CULL_OFF) return CULL_EITHER;
+    return value;
+  endfunction
+
+  // A change of the ring's CULL_EN reaches the core by certain_from. Spans
+  // of a held line are computed at its strobe, so no change may meet one.
+  function automatic void cull_change(cull_t value, realtime certain_from);
+    cull_before = cull_at($realtime);
+    cull_after  = value;
+    if (cull_before == value) begin
+      cull_uncertain_from = $realtime;
+      cull_certain_from   = $realtime;
+      return;
+    end
+    cull_uncertain_from = $realtime;
+    cull_certain_from   = certain_from;
+    foreach (lines[i])
+      if (lines[i].held && !lines[i].started) fail("bench: CULL_EN changed while a line_start is held");
+  endfunction
+
+  // ------------------------------------------------------------
   // Ring monitor
   // ------------------------------------------------------------
 
@@ -618,8 +734,8 @@
   function automatic logic [7:0] ring_register(logic [7:0] address, output bit known);
     known = 1;
     case (address)
-      8'h00:   return {7'b0, ring_ctrl};
-      8'h01:   return 8'hA1;
+      8'h00:   return ring_ctrl;
+      8'h01:   return BLOCK_ID;
       8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15: begin
         known = 0;
         return 8'h00;
@@ -651,7 +767,7 @@
       ring_checks_on = 1;
       ring_discard   = 2;
       ring_position  = 0;
-      ring_ctrl      = 1;
+      ring_ctrl      = 8'h01;
       return;
     end
     if (ring_discard > 0) begin
@@ -683,7 +799,7 @@
       end
       default: begin
         if (ring_served && ring_write) begin
-          if (ring_address == 8'h00) ctrl_written(byte_in[0]);
+          if (ring_address == 8'h00) ctrl_written(byte_in & CTRL_MASK);
         end else if (ring_served) begin
           expect_data  = ring_register(ring_address, known);
           expect_known = known;
@@ -694,11 +810,13 @@
     endcase
   endfunction
 
-  function automatic void ctrl_written(bit value);
+  function automatic void ctrl_written(logic [7:0] value);
+    if (value[1] != ring_ctrl[1])
+      cull_change(value[1] ? CULL_ON : CULL_OFF, $realtime + CTRL_COPY_RING * RING_PERIOD);
     ring_ctrl       = value;
-    ctrl_intake     = value;
+    ctrl_intake     = value[0];
     ctrl_write_time = $realtime;
-    if (value) begin
+    if (value[0]) begin
       intake_off_from = NEVER;
     end else begin
       intake_off_from = $realtime + CTRL_COPY_RING * RING_PERIOD + 2 * period;
@@ -794,21 +912,24 @@
       rst_n = 0;
       model.reset();
       clear_core_state();
+      cull_copy_wait = 1;
     endtask
 
     task ring_reset_assert();
       ring_rst_n      = 0;
       ring_reset_seen = 1;
       ring_stop       = 1;
-      ring_ctrl       = 1;
+      ring_ctrl       = 8'h01;
       ctrl_intake     = 1;
       intake_off_from = NEVER;
+      cull_change(CULL_OFF, NEVER);
     endtask
 
     task ring_reset_release();
       ring_rst_n        = 1;
       ring_stop         = 0;
       ring_release_time = $realtime;
+      if (cull_certain_from == NEVER) cull_certain_from = $realtime + CTRL_COPY_RING * RING_PERIOD;
     endtask
 
     // Reset pulses at the minimum length, at any phase of either clock
@@ -999,6 +1120,12 @@
       expect_reg(8'h15, model.frames[7:0]);
     endtask
 
+    // CTRL written, and held by the core once the copy time has passed
+    task ctrl_set(logic [7:0] value);
+      ring_write_reg(8'h00, value);
+      ring_cycles(CTRL_COPY_RING + 1);
+    endtask
+
     // With the core idle, tri_ready follows INTAKE_EN within the copy time
     task ctrl_write_and_wait(bit value, bit core_idle = 1);
       ring_write_reg(8'h00, {7'b0, value});
@@ -1066,10 +1193,68 @@
         feed.push_back(sized_triangle($urandom_range(top_hi, top_lo), $urandom_range(last_hi, last_lo)));
     endtask
 
+    function record_t colored(int top, int bottom, int xl, int dxl, int xr, int dxr);
+      return with_junk(pack_record(top, bottom, xl, dxl, xr, dxr,
+                                   $urandom_range(24'hffffff), $urandom_range(20000) - 10000,
+                                   $urandom_range(4095), $urandom_range(4095),
+                                   $urandom_range(4095), $urandom_range(4095),
+                                   $urandom_range(15) - 8, $urandom_range(15) - 8,
+                                   $urandom_range(15) - 8, $urandom_range(15) - 8));
+    endfunction
+
+    // Edges that meet on close_line. The edges step towards each other by a
+    // multiple of four, so sub-row 0 has the widest gap: open on every line
+    // before close_line, closed on all four sub-rows from it on.
+    function record_t closing_triangle(int top_line, int last_line, int close_line);
+      int step;
+      int width;
+      int xl;
+      step  = 4 * $urandom_range(512, 64);
+      width = 2 * step * (close_line - top_line) - $urandom_range(2 * step - 1);
+      xl    = px(100) + $urandom_range(px(900));
+      return colored(4 * top_line + $urandom_range(3), 4 * last_line + $urandom_range(3), xl, step, xl + width, -step);
+    endfunction
+
+    // Edges equal on all four sub-rows of every line
+    function record_t flat_triangle(int top_line, int last_line);
+      int x;
+      int step;
+      x    = px(50) + $urandom_range(px(1200));
+      step = $urandom_range(1024) - 512;
+      return colored(4 * top_line + $urandom_range(3), 4 * last_line + $urandom_range(3), x, step, x, step);
+    endfunction
+
+    // Never closed: off the screen to the left, or one unit wide
+    function record_t open_triangle(int top_line, int last_line);
+      int xl;
+      int step;
+      step = $urandom_range(1024) - 512;
+      if ($urandom_range(1)) begin
+        xl = -px(300) - $urandom_range(px(400));
+        return colored(4 * top_line + $urandom_range(3), 4 * last_line + $urandom_range(3),
+                       xl, step, xl + 1 + $urandom_range(px(200)), step);
+      end
+      xl = px(20) + $urandom_range(px(1200));
+      return colored(4 * top_line + $urandom_range(3), 4 * last_line + $urandom_range(3), xl, step, xl + 1, step);
+    endfunction
+
     // ------------------------------------------------------------
     // Start of every run
     // ------------------------------------------------------------
 
+    // Stimulus settings of a fresh run, for the next run in a list
+    task defaults();
+      feed.delete();
+      feeder_on          = 1;
+      feed_gap_pct       = 0;
+      feed_withdraw_pct  = 0;
+      ready_pct          = 100;
+      ready_hold_low     = 0;
+      line_gap_max       = 0;
+      flush_end_by_ready = 0;
+      ignored_strobes    = 0;
+    endtask
+
     // Both resets at the minimum length from the random start state
     task power_on(bit ring_last);
       ring_reset_assert();
@@ -1098,10 +1283,18 @@
     // memory pins (DR-3) and the sized and spaced floorplan (DR-8, DR-9).
     task test_workload();
       int full_line;
+      int closed;
       full_line = 7;
+      closed    = 0;
+
+      if (workload_cull) begin
+        phase = "CULL_EN set";
+        ctrl_set(8'h03);
+      end
 
       phase = "first frame intake";
-      feed_sized(FULL_LOAD, 0, full_line, full_line, full_line + 3);
+      if (workload_cull) feed_workload_culls(full_line, closed);
+      else feed_sized(FULL_LOAD, 0, full_line, full_line, full_line + 3);
       wait_fed(60000, phase);
       cycles(50);
       if (tri_ready !== 1'b0) fail("tri_ready high with every record in use");
@@ -1111,7 +1304,8 @@
         frame_go();
         run_to_line(full_line + 4);
         if (frame < 2) begin
-          feed_sized(FULL_LOAD, 0, full_line, full_line, full_line + 3);
+          if (workload_cull) feed_workload_culls(full_line, closed);
+          else feed_sized(FULL_LOAD, 0, full_line, full_line, full_line + 3);
           wait_fed(60000, phase);
         end
         run_to_line(LINES - 1);
@@ -1123,10 +1317,45 @@
       wait_quiet();
       expect_counters();
       if (full_lines < 3) fail($sformatf("%0d full lines measured, expected 3", full_lines));
+      if (model.culled_total != longint'(closed))
+        fail($sformatf("%0d triangles culled, %0d built to close", model.culled_total, closed));
+      if (workload_cull)
+        $display("culled %0d of %0d triangles, %0d spans dropped, %0d spans checked",
+                 model.culled_total, accepted_total, model.culled_spans, checked_spans);
       $display("first span worst %0d cycles", first_span_worst);
       $display("FIGURE full_line_cycles %0d", full_line_max);
     endtask
 
+    // One frame of the workload with CULL_EN set. Of every eight records two
+    // close on the full line (one after spans, one on its top line) and one
+    // on a later line, and one stays open to its end although it lies off the
+    // screen or is one unit wide. The first and last records stay open, so
+    // that the full line is timed as in the base workload.
+    task feed_workload_culls(int full_line, inout int closed);
+      int top_line;
+      int last_line;
+      for (int i = 0; i < FULL_LOAD; i++) begin
+        top_line  = $urandom_range(full_line);
+        last_line = $urandom_range(full_line + 3, full_line);
+        if (i < LANES || i >= FULL_LOAD - 8) begin
+          feed.push_back(sized_triangle(top_line, last_line));
+          continue;
+        end
+        case (i % 8)
+          4: feed.push_back(closing_triangle($urandom_range(full_line - 1), last_line, full_line));
+          5: feed.push_back($urandom_range(1) ? flat_triangle(full_line, last_line)
+                                              : closing_triangle(full_line, last_line, full_line));
+          6: begin
+            last_line = $urandom_range(full_line + 3, full_line + 1);
+            feed.push_back(closing_triangle(top_line, last_line, $urandom_range(last_line, full_line + 1)));
+          end
+          7: feed.push_back(open_triangle(top_line, last_line));
+          default: feed.push_back(sized_triangle(top_line, last_line));
+        endcase
+        if (i % 8 >= 4 && i % 8 <= 6) closed++;
+      end
+    endtask
+
     // ------------------------------------------------------------
     // Run: backpressure
     // ------------------------------------------------------------
@@ -1902,7 +2131,7 @@
       // Every register after reset
       phase = "registers after reset";
       expect_reg(8'h00, 8'h01);
-      expect_reg(8'h01, 8'ha1);
+      expect_reg(8'h01, BLOCK_ID);
       expect_status(8'h04);
       expect_counters();
       undefined = '{8'h02, 8'h03, 8'h0f, 8'h16, 8'h17, 8'h20, 8'h7f, 8'h80, 8'hff};
@@ -1940,23 +2169,23 @@
       ring_write_reg(8'h01, 8'h55);
       ring_write_reg(8'h15, 8'h55);
       ring_write_reg(8'h40, 8'h55);
-      expect_reg(8'h01, 8'ha1);
+      expect_reg(8'h01, BLOCK_ID);
       expect_reg(8'h15, 8'h00);
       expect_reg(8'h40, 8'h00);
 
       // Reserved CTRL bits read 0
       phase = "CTRL bits";
       ring_write_reg(8'h00, 8'hff);
-      expect_reg(8'h00, 8'h01);
+      expect_reg(8'h00, 8'hff & CTRL_MASK);
       ring_write_reg(8'h00, 8'h03);
-      expect_reg(8'h00, 8'h01);
+      expect_reg(8'h00, 8'h03 & CTRL_MASK);
 
       // INTAKE_EN at 0 stops intake within the copy time
       phase = "INTAKE_EN";
       feed_sized(600, 0, 3, 4, 4);
       cycles(40);
       ring_write_reg(8'h00, 8'hfe);
-      expect_reg(8'h00, 8'h00);
+      expect_reg(8'h00, 8'hfe & CTRL_MASK);
       cycles(400);
       if (feed.size() == 0) fail("bench: intake drained before INTAKE_EN fell");
       expect_status(8'h00);
@@ -2542,7 +2771,7 @@
               ended_early = 1;
               break;
             end
-            2: expect_reg(8'h01, 8'ha1);
+            2: expect_reg(8'h01, BLOCK_ID);
             3: begin
               ctrl_write_and_wait(0);
               cycles($urandom_range(100));
@@ -2565,6 +2794,424 @@
       expect_counters();
     endtask
 
+    // ------------------------------------------------------------
+    // Run: cull
+    // ------------------------------------------------------------
+
+    task test_cull();
+      cull_registers();
+      cull_rules();
+      cull_back_to_back();
+      cull_enable_timing();
+      cull_ring_reset();
+      cull_core_reset();
+      cull_random();
+      wait_quiet();
+      expect_counters();
+      $display("CULL_EN of either value: %0d lines kept the triangles, %0d culled them", either_kept, either_culled);
+    endtask
+
+    task cull_registers();
+      phase = "ECO registers";
+      expect_reg(8'h01, BLOCK_ID);
+      expect_reg(8'h00, 8'h01);
+      ring_write_reg(8'h00, 8'h03);
+      expect_reg(8'h00, 8'h03 & CTRL_MASK);
+      ring_write_reg(8'h00, 8'hfe);
+      expect_reg(8'h00, 8'hfe & CTRL_MASK);
+      ring_write_reg(8'h00, 8'h02);
+      expect_reg(8'h00, 8'h02 & CTRL_MASK);
+      ring_write_reg(8'h01, 8'h00);
+      expect_reg(8'h01, BLOCK_ID);
+      ctrl_write_and_wait(1);
+      expect_reg(8'h00, 8'h01);
+    endtask
+
+    // One frame of cases of the cull rule, with CULL_EN set
+    task cull_rules();
+      int low;
+      int high;
+      low  = -(1 << 19);
+      high = (1 << 19) - 1;
+      phase = "cull rule";
+      ctrl_set(8'h03);
+
+      // Closed on the top line: edges equal on all four sub-rows, or crossed
+      feed.push_back(colored(4 * 1, 4 * 20 + 3, px(300), px(1), px(300), px(1)));
+      feed.push_back(colored(4 * 2 + 2, 4 * 9, px(700), 0, px(700), 0));
+      feed.push_back(colored(4 * 2 + 3, 4 * 6, px(500), px(3), px(499.5), -px(3)));
+
+      // Closed after spans, and closed on the bottom line
+      feed.push_back(colored(4 * 3, 4 * 20 + 1, px(400), px(2), px(420), -px(2)));
+      feed.push_back(colored(4 * 10 + 3, 4 * 13 + 1, px(200), px(2), px(212), -px(2)));
+      feed.push_back(closing_triangle(6, 12, 9));
+
+      // Top line below the bottom line
+      feed.push_back(colored(4 * 15 + 1, 4 * 12, px(900), 0, px(890), 0));
+      feed.push_back(colored(4 * 16 + 2, 4 * 13, px(900), 0, px(910), 0));
+
+      // Off the screen to the left with the right edge right of the left
+      // edge: every x clamps to 0 and the mask is set (review case R2-3)
+      feed.push_back(colored(4 * 4, 4 * 40 + 3, -px(300), -px(3), -px(250), -px(3)));
+      feed.push_back(colored(4 * 5 + 1, 4 * 25, -px(100), px(1), -px(40), -px(1)));
+      feed.push_back(colored(4 * 5 + 2, 4 * 25, -px(100), px(1), -px(90), -px(1)));
+
+      // Off the screen to the right, open and closed
+      feed.push_back(colored(4 * 6, 4 * 30, px(1400), px(1), px(1500), px(1)));
+      feed.push_back(colored(4 * 6 + 1, 4 * 30, px(1500), 0, px(1400), 0));
+
+      // Open only on a sub-row above the top or below the bottom: a span
+      // with an empty mask
+      feed.push_back(colored(4 * 7 + 3, 4 * 7 + 3, px(600), 8, px(600) + 1, 0));
+      feed.push_back(colored(4 * 8 + 1, 4 * 8 + 1, px(650), 0, px(650) - 3, 6));
+      feed.push_back(colored(4 * 9 + 2, 4 * 9 + 2, px(660), 0, px(660) - 3, 6));
+
+      // Steps below four units, rounded towards minus infinity per sub-row
+      feed.push_back(colored(4 * 20, 4 * 22 + 3, px(800), -1, px(800), 0));
+      feed.push_back(colored(4 * 20 + 1, 4 * 22 + 3, px(810), 0, px(810), -1));
+      feed.push_back(colored(4 * 21, 4 * 22 + 3, px(820), 1, px(820), 0));
+      feed.push_back(colored(4 * 21 + 2, 4 * 22, px(830), 3, px(830) + 1, 0));
+
+      // Sub-row edges past the 20-bit range
+      feed.push_back(colored(4 * 24, 4 * 24 + 3, high, high, high, 0));
+      feed.push_back(colored(4 * 24 + 1, 4 * 24 + 3, high, 0, high, high));
+      feed.push_back(colored(4 * 25, 4 * 25 + 3, low, low, low, 0));
+      feed.push_back(colored(4 * 25 + 2, 4 * 25 + 3, low, 0, low, low));
+      feed.push_back(colored(4 * 26, 4 * 26 + 3, high, -high, low, high));
+
+      // Random records, many of them closed
+      for (int i = 0; i < 40; i++) feed.push_back(wild_triangle(27, 40));
+      for (int i = 0; i < 20; i++) feed.push_back(closing_triangle(30 + i % 4, 34 + i % 6, 31 + i % 5));
+      feed.push_back(sized_triangle(0, 44));
+      wait_fed(20000, phase);
+
+      frame_go();
+      run_to_line(45);
+      wait_lines_done();
+      frame_go();
+      wait_quiet();
+    endtask
+
+    // Every record in use, with closed records back to back in each lane:
+    // lane 0 in runs of eight and its first record closed on the top line,
+    // lane 1 every other record and its last sixteen, lane 2 a run of 32 on
+    // line 1 and its last 256 on line 2, and the newest record of all at the
+    // end of line 1. Waiting triangles take the freed records at once while
+    // the frame goes on, and the next frame draws them (DR-1).
+    task cull_back_to_back();
+      int count[LANES];
+      int lane;
+      int index;
+      int close_line;
+      phase = "back-to-back culls: every record";
+      ctrl_set(8'h03);
+      frame_go();
+      run_lines(1);
+      wait_quiet();
+      expect_all_free(phase);
+      foreach (count[k]) count[k] = 0;
+      for (int i = 0; i < FULL_LOAD; i++) begin
+        lane  = (model.next_lane + i) % LANES;
+        index = count[lane]++;
+        case (lane)
+          0:       close_line = (index == 0) ? 0 : (index % 16 >= 8) ? 1 : -1;
+          1:       close_line = (index % 2 == 1 || index >= LANE_RECORDS - 16) ? 1 : -1;
+          default: close_line = (index >= 100 && index < 132) ? 1 : (index >= 256) ? 2 : -1;
+        endcase
+        if (i == FULL_LOAD - 1) close_line = 1;
+        if (close_line < 0) feed.push_back(sized_triangle(0, 3 + $urandom_range(2)));
+        else feed.push_back(closing_triangle(0, close_line + $urandom_range(3), close_line));
+      end
+      wait_fed(60000, phase);
+
+      phase = "back-to-back culls: reuse";
+      for (int i = 0; i < 900; i++) begin
+        if (i % 4 == 1) feed.push_back(closing_triangle(i % 3, i % 3 + 2, i % 3));
+        else if (i % 4 == 3) feed.push_back(closing_triangle(0, 4, 1 + i % 3));
+        else feed.push_back(sized_triangle(i % 3, 3 + i % 4));
+      end
+      frame_go();
+      line_gap_max = 12;
+      run_lines(10);
+      line_gap_max = 0;
+      wait_fed(60000, phase);
+      wait_lines_done();
+
+      phase = "back-to-back culls: reused records drawn";
+      frame_go();
+      run_lines(8);
+      wait_lines_done();
+      frame_go();
+      wait_quiet();
+      expect_all_free(phase);
+    endtask
+
+    // CULL_EN written between lines, at offsets around the ten ring cycles
+    // after which a line must take the new value, and during lines held by
+    // span_ready low. Every line holds open records, then records with equal
+    // edges, then more open records, so that a line of either value shows
+    // which it took before its end.
+    task cull_enable_timing();
+      int offsets[12] = '{-3, -8, 0, 1, 2, 5, 8, 9, 10, 11, 12, 14};
+      bit value;
+      phase = "CULL_EN timing: load";
+      ctrl_set(8'h01);
+      flat_pairs_frame(16, 100);
+
+      value = 1;
+      foreach (offsets[i]) begin
+        cull_write_near_line(value, offsets[i]);
+        value = !value;
+      end
+      run_lines(2);
+      wait_lines_done();
+      frame_go();
+      wait_quiet();
+    endtask
+
+    // A frame of lines that each hold open records, then two records with
+    // equal edges that start on the line, then more open records. Line 0
+    // has started when it returns.
+    task flat_pairs_frame(int count, int open_first);
+      run_to_line(count);
+      wait_lines_done();
+      for (int i = 0; i < open_first; i++) feed.push_back(sized_triangle(0, count));
+      for (int line = 0; line < count; line++) begin
+        feed.push_back(flat_triangle(line, line + 2));
+        feed.push_back(flat_triangle(line, line + 3));
+      end
+      for (int i = 0; i < 40; i++) feed.push_back(sized_triangle(0, count));
+      wait_fed(20000, phase);
+      frame_go();
+      wait_flush_over();
+      run_lines(1);
+    endtask
+
+    // A negative offset starts the line first and writes CULL_EN while
+    // span_ready holds it; otherwise the line_start is sampled on the first
+    // edge at least the offset in ring cycles after the data byte
+    task cull_write_near_line(bit value, int offset);
+      realtime target;
+      wait_lines_done();
+      phase = $sformatf("line_start %0d ring cycles after CULL_EN %0d is written", offset, value);
+      if (offset < 0) begin
+        pulse_line();
+        ready_hold_low = 1;
+        ring_cycles(-offset - 3);
+        ring_write_reg(8'h00, {6'b0, value, 1'b1});
+        ring_cycles(CTRL_COPY_RING + 5);
+        ready_hold_low = 0;
+        return;
+      end
+      ring_write_reg(8'h00, {6'b0, value, 1'b1});
+      target = ctrl_write_time + offset * RING_PERIOD;
+      @(negedge clk);
+      while ($realtime + 1.5 * period < target) @(negedge clk);
+      pulse_line();
+    endtask
+
+    // ring_rst_n alone with CULL_EN set: the core keeps the line in progress
+    // and its value, and takes CULL_EN at 0 from the copy time after release
+    task cull_ring_reset();
+      phase = "ring_rst_n with CULL_EN set";
+      flat_pairs_frame(8, 60);
+      ctrl_set(8'h03);
+      line_go();
+      wait_lines_done();
+      pulse_line();
+      ring_cycles(2);
+      ring_reset_pulse();
+      ring_cycles(3);
+      wait_lines_done();
+      expect_reg(8'h00, 8'h01);
+
+      ctrl_set(8'h03);
+      ring_reset_pulse();
+      line_go();
+      wait_lines_done();
+
+      ctrl_set(8'h03);
+      ring_reset_pulse();
+      ring_cycles(CTRL_COPY_RING);
+      run_lines(2);
+      wait_lines_done();
+      expect_reg(8'h00, 8'h01);
+      frame_go();
+      wait_quiet();
+    endtask
+
+    // rst_n alone: the copy after it carries CULL_EN, after an odd and an
+    // even count of writes, a cleared CULL_EN, and INTAKE_EN at 0 (DR-5).
+    // The last two cut a line with culls, with the queues full and with
+    // span_ready high.
+    task cull_core_reset();
+      logic [7:0] writes[$];
+      for (int round = 0; round < 6; round++) begin
+        case (round)
+          0:       writes = '{8'h03};
+          1:       writes = '{8'h03, 8'h03};
+          2:       writes = '{8'h03, 8'h01};
+          3:       writes = '{8'h02};
+          default: writes = '{8'h03};
+        endcase
+        phase = $sformatf("rst_n with CTRL last written %h after %0d writes", writes[writes.size() - 1], writes.size());
+        foreach (writes[i]) ring_write_reg(8'h00, writes[i]);
+        ring_cycles(CTRL_COPY_RING + 1);
+        if (round >= 4) cull_line_cut(round == 4);
+        core_reset_pulse();
+        ready_hold_low = 0;
+        if (round == 3) begin
+          cycles(READY_AFTER_RST + 100);
+          if (tri_ready !== 1'b0) fail("tri_ready high after INTAKE_EN was last written 0");
+          ring_write_reg(8'h00, 8'h03);
+        end
+        wait_ready(READY_AFTER_RST + 200, phase);
+        expect_reg(8'h00, (round == 2) ? 8'h01 : 8'h03 & CTRL_MASK);
+        for (int i = 0; i < 12; i++) begin
+          if (i % 3 == 1) feed.push_back(closing_triangle(0, 3, i % 4));
+          else if (i % 3 == 2) feed.push_back(flat_triangle(i % 2, 3));
+          else feed.push_back(sized_triangle(0, 4));
+        end
+        feed.push_back(sized_triangle(0, 4));
+        wait_fed(20000, phase);
+        frame_go();
+        run_lines(5);
+        wait_lines_done();
+        frame_go();
+        wait_quiet();
+      end
+      ctrl_set(8'h03);
+    endtask
+
+    // A line of open and culled records in progress, stalled by span_ready
+    // or not, for rst_n to cut
+    task cull_line_cut(bit stalled);
+      phase = $sformatf("rst_n in a line with culls, span_ready %s", stalled ? "low" : "high");
+      run_to_line(2);
+      wait_lines_done();
+      for (int i = 0; i < 240; i++) begin
+        if (i % 3 == 0) feed.push_back(closing_triangle(0, 5, 1 + (i / 3) % 3));
+        else if (i % 3 == 1) feed.push_back(flat_triangle(1, 4));
+        else feed.push_back(sized_triangle(0, 5));
+      end
+      wait_fed(20000, phase);
+      frame_go();
+      run_lines(2);
+      line_go();
+      if (stalled) begin
+        ready_hold_low = 1;
+        cycles(100);
+      end else begin
+        wait_remaining(60);
+      end
+      @(negedge clk);
+      #(period * 0.3);
+    endtask
+
+    // Random records with CULL_EN set, under backpressure, gaps and held
+    // line_start strobes
+    task cull_random();
+      phase = "random records with CULL_EN set";
+      run_to_line(24);
+      wait_lines_done();
+      feed_gap_pct = 20;
+      line_gap_max = 20;
+      for (int i = 0; i < 200; i++) begin
+        if (i % 5 == 0) feed.push_back(wild_triangle(i * 24 / 200, i * 24 / 200));
+        else feed.push_back(random_triangle(i * 24 / 200, i * 24 / 200, 0, 10));
+      end
+      wait_fed(40000, phase);
+      ready_pct = 50;
+      frame_go();
+      for (int line = 0; line < 36; line++) begin
+        line_go();
+        if (line % 6 != 5) continue;
+
+        // One line_start held behind a stalled line, one dropped. A line
+        // with few spans may end before the strobes, so it is left alone.
+        if (lines.size() == 0 || !lines[0].started || lines[0].remaining <= 8) continue;
+        ready_hold_low = 1;
+        cycles(20);
+        repeat (2) pulse_line();
+        ready_hold_low = 0;
+      end
+      wait_lines_done();
+      ready_pct    = 100;
+      feed_gap_pct = 0;
+      line_gap_max = 0;
+      frame_go();
+      wait_quiet();
+    endtask
+
+    // ------------------------------------------------------------
+    // Run: cull_line
+    // ------------------------------------------------------------
+
+    task test_cull_line();
+      cull_line_timing(LANE_RECORDS);
+      cull_line_timing(LANE_RECORDS / 2);
+    endtask
+
+    // A full line after a core reset, on which lane 0's first records are
+    // culled and every other record is open. Each triangle covers lines 0
+    // to 2, so line 0 visits all 1,536 records.
+    task cull_line_timing(int closed);
+      longint strobe_edge;
+      longint probe_edge;
+      int     probe_id;
+      int     full_before;
+      phase = $sformatf("full line with %0d culls in lane 0", closed);
+      core_reset_pulse();
+      wait_ready(READY_AFTER_RST + 200, phase);
+      ctrl_set(8'h03);
+      for (int i = 0; i < FULL_LOAD; i++) begin
+        if (i % LANES == 0 && i / LANES < closed)
+          feed.push_back(colored(0, 4 * 2 + 3, px(300), 0, px(290), 0));
+        else
+          feed.push_back(colored(0, 4 * 2 + 3, px(100), -px(0.25), px(200), px(0.375)));
+      end
+      wait_fed(60000, phase);
+      frame_go();
+      wait_flush_over();
+
+      // Line 0, timed by the core monitor
+      full_before = full_lines;
+      pulse_line();
+      if (lines.size() != 1 || !lines[0].timed || lines[0].ready_low || lines[0].active != FULL_LOAD ||
+          lines[0].spans != FULL_LOAD - closed) begin
+        fail("bench: line 0 of the culled full line is not timed as built");
+        return;
+      end
+      strobe_edge = lines[0].strobe_edge;
+
+      // Completion, seen through a line_start sampled one edge past the
+      // bound. Line 0 must be complete by then, so line 1 starts at once and
+      // owes its first span within the first-span bound. The case judges
+      // that span itself, so that a late completion is reported as such.
+      while (edge_count < strobe_edge + FULL_LINE_MAX) @(negedge clk);
+      line_start = 1;
+      @(negedge clk);
+      line_start = 0;
+      if (lines.size() == 1 && lines[0].line == 1 && !lines[0].held) begin
+        probe_id       = lines[0].id;
+        probe_edge     = lines[0].strobe_edge;
+        lines[0].timed = 0;
+        while (edge_count <= probe_edge + FIRST_SPAN_MAX) @(negedge clk);
+        if (lines.size() > 0 && lines[0].id == probe_id &&
+            (lines[0].first_edge < 0 || lines[0].first_edge - probe_edge > FIRST_SPAN_MAX))
+          fail($sformatf("line 0 not complete within the %0d-cycle bound: line 1, strobed %0d cycles after it, sent no span within %0d cycles",
+                         FULL_LINE_MAX, probe_edge - strobe_edge, FIRST_SPAN_MAX));
+      end
+      wait_lines_done();
+      if (full_lines != full_before + 1) fail("bench: line 0 of the culled full line was not timed to its last span");
+
+      line_go();
+      wait_lines_done();
+      frame_go();
+      wait_quiet();
+      expect_all_free(phase);
+    endtask
+
   endclass
 
   // ------------------------------------------------------------
@@ -2578,11 +3225,25 @@
     return 1_500_000;
   endfunction
 
+  // Runs named in one +test, separated by commas
+  function automatic void split_tests(string list, ref string names[$]);
+    int start;
+    start = 0;
+    for (int i = 0; i <= list.len(); i++) begin
+      if (i < list.len() && list[i] != ",") continue;
+      if (i > start) names.push_back(list.substr(start, i - 1));
+      start = i + 1;
+    end
+  endfunction
+
   initial begin
     longint       limit_ns;
     atl_sequences sequences;
+    string        tests[$];
     #0.5;
-    limit_ns = watchdog_ns(test_name);
+    split_tests(test_name, tests);
+    limit_ns = 0;
+    foreach (tests[i]) limit_ns += watchdog_ns(tests[i]);
     fork
       begin
         #(limit_ns);
@@ -2592,8 +3253,17 @@
     join_none
 
     sequences = new();
-    sequences.power_on(test_name == "reset_sweep");
-    case (test_name)
+    foreach (tests[i]) begin
+      if (i > 0) sequences.defaults();
+      sequences.power_on(tests[i] == "reset_sweep");
+      run_test(sequences, tests[i]);
+    end
+    finish_bench();
+  end
+
+  task automatic run_test(atl_sequences sequences, string name);
+    phase = "start";
+    case (name)
       "workload":           sequences.test_workload();
       "backpressure":       sequences.test_backpressure();
       "stores_full":        sequences.test_stores_full();
@@ -2607,13 +3277,14 @@
       "random":             sequences.test_random();
       "timed_status_reset": sequences.test_timed_status_reset();
       "timed_ring_reset":   sequences.test_timed_ring_reset();
-      default:              fail($sformatf("unknown test %s", test_name));
+      "cull":               sequences.test_cull();
+      "cull_line":          sequences.test_cull_line();
+      default:              fail($sformatf("unknown test %s", name));
     endcase
-    phase = "end";
+    phase = $sformatf("end of %s", name);
     sequences.wait_quiet();
     sequences.cycles(20);
     if (expected.size() != 0) fail($sformatf("%0d spans never came", expected.size()));
-    finish_bench();
-  end
+  endtask
 
 endmodule
