--- a/model/atl_model_pkg.sv
+++ b/model/atl_model_pkg.sv
@@ -24,6 +24,20 @@
 
   typedef enum int {STROBE_IGNORED, STROBE_STARTED, STROBE_HELD, STROBE_DROPPED} strobe_t;
 
+  // CULL_EN of a line, or either value while a change may still be on its way
+  typedef enum int {CULL_OFF, CULL_ON, CULL_EITHER} cull_t;
+
+  // What a walked line did beyond its spans
+  typedef struct {
+    int line;
+    int visited;
+    int culled;
+    int tail;
+    int lead;
+    int undecided;
+    bit last_undecided;
+  } line_info_t;
+
   // ------------------------------------------------------------
   // Field helpers
   // ------------------------------------------------------------
@@ -132,6 +146,22 @@
       return (bottom_line > top_line()) ? bottom_line : top_line();
     endfunction
 
+    // Unclamped sub-row edges of the current line
+    function longint left_edge(int s);
+      return longint'(xl) + ((longint'(dxl) * s) >>> 2);
+    endfunction
+
+    function longint right_edge(int s);
+      return longint'(xr) + ((longint'(dxr) * s) >>> 2);
+    endfunction
+
+    // Right edge at or left of the left edge on all four sub-rows
+    function bit edges_closed();
+      for (int s = 0; s < 4; s++)
+        if (right_edge(s) > left_edge(s)) return 0;
+      return 1;
+    endfunction
+
     // Span of the current line values
     function span_t span(int unsigned line);
       span_t  result;
@@ -142,8 +172,8 @@
       result[9:0]   = line[9:0];
       result[21:10] = seq[11:0];
       for (int s = 0; s < 4; s++) begin
-        left  = longint'(xl) + ((longint'(dxl) * s) >>> 2);
-        right = longint'(xr) + ((longint'(dxr) * s) >>> 2);
+        left  = left_edge(s);
+        right = right_edge(s);
         row   = 4 * line + s;
         result[22 + s] = (top <= row) && (row <= bottom) && (right > left);
         result[26 + 15 * s +: 15] = 15'(clamp(left >>> 4, 0, X_LIMIT));
@@ -197,6 +227,12 @@
     int              frames;
     int              last_started;
 
+    // culls
+    longint          culled_total;
+    longint          culled_spans;
+    atl_triangle     undecided[$];
+    int              undecided_spans;
+
     function new();
       foreach (bucket[l]) bucket[l] = new();
       reset();
@@ -219,6 +255,10 @@
       frame_drops  = 0;
       frames       = 0;
       last_started = 0;
+      culled_total = 0;
+      culled_spans = 0;
+      undecided.delete();
+      undecided_spans = 0;
     endfunction
 
     function bit lane_full(int unsigned lane);
@@ -264,6 +304,8 @@
       foreach (pending[i]) bucket[pending[i].top_line()].items.push_back(pending[i]);
       pending.delete();
 
+      undecided.delete();
+      undecided_spans = 0;
       frame_seen  = 1;
       all_started = 0;
       last_line   = -1;
@@ -272,16 +314,18 @@
     endfunction
 
     // line_start; busy when a line or a flush is known to be in progress.
-    // The spans of a started or held line are appended to spans.
-    function strobe_t line_strobe(bit busy, ref span_t spans[$], ref int line);
-      line = -1;
+    // The spans of a started or held line are appended to spans, and those
+    // that a CULL_EN of either value may drop are flagged in optional.
+    function strobe_t line_strobe(bit busy, cull_t cull, ref span_t spans[$], ref bit optional[$],
+                                  ref line_info_t info);
+      info = '{line: -1, default: 0};
       if (!frame_seen) return STROBE_IGNORED;
       if (last_line >= LINES - 1 && !(held && busy)) return STROBE_IGNORED;
       if (busy && held) begin
         if (line_drops < 255) line_drops++;
         return STROBE_DROPPED;
       end
-      line = run_line(spans);
+      run_line(cull, spans, optional, info);
       if (busy) begin
         held = 1;
         return STROBE_HELD;
@@ -294,10 +338,16 @@
       held = 0;
     endfunction
 
-    // Walk one line: active list merged with the line's bucket
-    function int run_line(ref span_t spans[$]);
+    // Walk one line: active list merged with the line's bucket. A culled
+    // triangle is unlinked as at its bottom line. With CULL_EN of either
+    // value the walk keeps every triangle, and resolve() later drops the
+    // triangles it would have culled.
+    function void run_line(cull_t cull, ref span_t spans[$], ref bit optional[$], ref line_info_t info);
       atl_triangle walk[$];
       atl_triangle kept[$];
+      bit          lane_open[LANES];
+      int          lane_lead[LANES];
+      bit          closed;
       int line;
       int a;
       int b;
@@ -321,8 +371,37 @@
       end
       bucket[line].items.delete();
 
+      // Culls ahead of the first span of each lane delay the line's first
+      // span, which waits for every lane's head
+      info = '{line: line, visited: walk.size(), default: 0};
+      foreach (lane_open[k]) begin
+        lane_open[k] = 0;
+        lane_lead[k] = 0;
+      end
       foreach (walk[i]) begin
+        closed = (cull != CULL_OFF) && walk[i].edges_closed();
+        if (!lane_open[walk[i].lane]) begin
+          if (closed) lane_lead[walk[i].lane]++;
+          else lane_open[walk[i].lane] = 1;
+        end
+        if (closed && cull == CULL_ON) begin
+          info.culled++;
+          info.tail++;
+          culled_total++;
+          culled_spans += walk[i].last_line() - line + 1;
+          walk[i].unlinked = 1;
+          lane_live[walk[i].lane]--;
+          continue;
+        end
+        if (closed) begin
+          undecided.push_back(walk[i]);
+          undecided_spans += walk[i].last_line() - line + 1;
+          info.undecided++;
+        end
         spans.push_back(walk[i].span(line));
+        optional.push_back(closed);
+        info.last_undecided = closed;
+        info.tail = 0;
         walk[i].spans++;
         walk[i].step();
         if (line >= int'(walk[i].last_line())) begin
@@ -333,7 +412,28 @@
         end
       end
       active = kept;
-      return line;
+      foreach (lane_lead[k])
+        if (lane_lead[k] > info.lead) info.lead = lane_lead[k];
+    endfunction
+
+    // The line walked with CULL_EN of either value took it as culled or not
+    function void resolve(bit culled);
+      atl_triangle kept[$];
+      if (culled) begin
+        culled_spans += undecided_spans;
+        foreach (undecided[i]) begin
+          culled_total++;
+          if (!undecided[i].unlinked) begin
+            undecided[i].unlinked = 1;
+            lane_live[undecided[i].lane]--;
+          end
+        end
+        foreach (active[i])
+          if (!active[i].unlinked) kept.push_back(active[i]);
+        active = kept;
+      end
+      undecided.delete();
+      undecided_spans = 0;
     endfunction
 
     // Last started line as the status registers give it: unknown after a
