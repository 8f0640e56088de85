// ============================================================
// atl_model_pkg.sv
// Reference model of the Onitsha-ATL interface
// ============================================================

`timescale 1ns / 1ps

package atl_model_pkg;

  // ------------------------------------------------------------
  // Sizes
  // ------------------------------------------------------------

  localparam int LANES        = 3;
  localparam int LANE_RECORDS = 512;
  localparam int LINES        = 1024;
  localparam int SEQ_SPAN     = 4096;
  localparam int X_LIMIT      = 20480;
  localparam int Z_MAX        = (1 << 24) - 1;
  localparam int COLOR_MAX    = 4095;

  typedef logic [255:0] record_t;
  typedef logic [223:0] span_t;

  typedef enum int {STROBE_IGNORED, STROBE_STARTED, STROBE_HELD, STROBE_DROPPED} strobe_t;

  // ------------------------------------------------------------
  // Field helpers
  // ------------------------------------------------------------

  function automatic int wrap20(longint value);
    logic [19:0] bits;
    bits = value[19:0];
    return int'($signed(bits));
  endfunction

  function automatic longint clamp(longint value, longint low, longint high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic record_t pack_record(int unsigned top, int unsigned bottom,
                                          int xl, int dxl, int xr, int dxr,
                                          int unsigned z, int dz,
                                          int unsigned r, int unsigned g,
                                          int unsigned b, int unsigned a,
                                          int dr, int dg, int db, int da);
    record_t rec;
    rec = '0;
    rec[11:0]    = top[11:0];
    rec[23:12]   = bottom[11:0];
    rec[43:24]   = xl[19:0];
    rec[63:44]   = dxl[19:0];
    rec[83:64]   = xr[19:0];
    rec[103:84]  = dxr[19:0];
    rec[127:104] = z[23:0];
    rec[151:128] = dz[23:0];
    rec[163:152] = r[11:0];
    rec[175:164] = g[11:0];
    rec[187:176] = b[11:0];
    rec[199:188] = a[11:0];
    rec[207:200] = dr[7:0];
    rec[215:208] = dg[7:0];
    rec[223:216] = db[7:0];
    rec[231:224] = da[7:0];
    return rec;
  endfunction

  function automatic string span_text(span_t span);
    string text;
    text = $sformatf("line %0d seq %0d mask %b xl %0d %0d %0d %0d", span[9:0], span[21:10], span[25:22],
                     span[40:26], span[55:41], span[70:56], span[85:71]);
    text = {text, $sformatf(" xr %0d %0d %0d %0d", span[100:86], span[115:101], span[130:116], span[145:131])};
    text = {text, $sformatf(" z %h rgba %h %h %h %h top %h", span[169:146], span[181:170], span[193:182],
                            span[205:194], span[217:206], span[223:218])};
    return text;
  endfunction

  // ------------------------------------------------------------
  // Triangle
  // ------------------------------------------------------------

  class atl_triangle;
    int unsigned top;
    int unsigned bottom;
    int          xl;
    int          dxl;
    int          xr;
    int          dxr;
    int unsigned z;
    int          dz;
    int unsigned color[4];
    int          dcolor[4];
    int unsigned seq;
    int unsigned lane;
    longint unsigned order;
    int unsigned spans;
    bit          unlinked;

    function new(record_t rec, int unsigned seq, int unsigned lane, longint unsigned order);
      this.top       = rec[11:0];
      this.bottom    = rec[23:12];
      this.xl        = int'($signed(rec[43:24]));
      this.dxl       = int'($signed(rec[63:44]));
      this.xr        = int'($signed(rec[83:64]));
      this.dxr       = int'($signed(rec[103:84]));
      this.z         = rec[127:104];
      this.dz        = int'($signed(rec[151:128]));
      this.color[0]  = rec[163:152];
      this.color[1]  = rec[175:164];
      this.color[2]  = rec[187:176];
      this.color[3]  = rec[199:188];
      this.dcolor[0] = int'($signed(rec[207:200]));
      this.dcolor[1] = int'($signed(rec[215:208]));
      this.dcolor[2] = int'($signed(rec[223:216]));
      this.dcolor[3] = int'($signed(rec[231:224]));
      this.seq       = seq;
      this.lane      = lane;
      this.order     = order;
      this.spans     = 0;
      this.unlinked  = 0;
    endfunction

    function int unsigned top_line();
      return top >> 2;
    endfunction

    function int unsigned last_line();
      int unsigned bottom_line;
      bottom_line = bottom >> 2;
      return (bottom_line > top_line()) ? bottom_line : top_line();
    endfunction

    // Span of the current line values
    function span_t span(int unsigned line);
      span_t  result;
      longint left;
      longint right;
      int unsigned row;
      result = '0;
      result[9:0]   = line[9:0];
      result[21:10] = seq[11:0];
      for (int s = 0; s < 4; s++) begin
        left  = longint'(xl) + ((longint'(dxl) * s) >>> 2);
        right = longint'(xr) + ((longint'(dxr) * s) >>> 2);
        row   = 4 * line + s;
        result[22 + s] = (top <= row) && (row <= bottom) && (right > left);
        result[26 + 15 * s +: 15] = 15'(clamp(left >>> 4, 0, X_LIMIT));
        result[86 + 15 * s +: 15] = 15'(clamp(right >>> 4, 0, X_LIMIT));
      end
      result[169:146] = z[23:0];
      for (int c = 0; c < 4; c++)
        result[170 + 12 * c +: 12] = color[c][11:0];
      return result;
    endfunction

    // Values of the next line
    function void step();
      xl = wrap20(longint'(xl) + dxl);
      xr = wrap20(longint'(xr) + dxr);
      z  = int'(clamp(longint'(z) + dz, 0, Z_MAX));
      for (int c = 0; c < 4; c++)
        color[c] = int'(clamp(longint'(color[c]) + dcolor[c], 0, COLOR_MAX));
    endfunction
  endclass

  // ------------------------------------------------------------
  // Block
  // ------------------------------------------------------------

  // Bucket of one line. Arrays of queues are avoided, because the simulator
  // mixes up their elements when indexed by a variable.
  class atl_line_list;
    atl_triangle items[$];
  endclass

  class atl_model;
    // intake
    int unsigned     next_seq;
    int unsigned     next_lane;
    longint unsigned accepted;
    int              lane_live[LANES];
    atl_triangle     pending[$];

    // current frame
    atl_line_list    bucket[LINES];
    atl_triangle     active[$];
    bit              frame_seen;
    bit              all_started;
    int              last_line;
    bit              held;

    // status counters
    int              line_drops;
    int              frame_drops;
    int              frames;
    int              last_started;

    function new();
      foreach (bucket[l]) bucket[l] = new();
      reset();
    endfunction

    // Core reset
    function void reset();
      next_seq   = 0;
      next_lane  = 0;
      accepted   = 0;
      foreach (lane_live[k]) lane_live[k] = 0;
      pending.delete();
      foreach (bucket[l]) bucket[l].items.delete();
      active.delete();
      frame_seen   = 0;
      all_started  = 1;
      last_line    = -1;
      held         = 0;
      line_drops   = 0;
      frame_drops  = 0;
      frames       = 0;
      last_started = 0;
    endfunction

    function bit lane_full(int unsigned lane);
      return lane_live[lane] >= LANE_RECORDS;
    endfunction

    function bit next_lane_full();
      return lane_full(next_lane);
    endfunction

    // A triangle whose top line has not started waits at intake
    function bit line_started(int unsigned line);
      return all_started || (int'(line) <= last_line);
    endfunction

    // Acceptance at a rising edge, ahead of any strobe at that edge
    function atl_triangle accept(record_t rec);
      atl_triangle tri_new;
      tri_new = new(rec, next_seq, next_lane, accepted);
      lane_live[next_lane]++;
      accepted++;
      next_seq  = (next_seq + 1) % SEQ_SPAN;
      next_lane = (next_lane + 1) % LANES;
      pending.push_back(tri_new);
      return tri_new;
    endfunction

    // frame_start; during_flush when a flush is known to be running
    function bit frame_strobe(bit during_flush);
      if (during_flush) begin
        if (frame_drops < 255) frame_drops++;
        return 0;
      end
      frames = (frames + 1) % 256;

      foreach (active[i]) lane_live[active[i].lane]--;
      active.delete();
      foreach (bucket[l]) begin
        foreach (bucket[l].items[i]) lane_live[bucket[l].items[i].lane]--;
        bucket[l].items.delete();
      end

      foreach (pending[i]) bucket[pending[i].top_line()].items.push_back(pending[i]);
      pending.delete();

      frame_seen  = 1;
      all_started = 0;
      last_line   = -1;
      held        = 0;
      return 1;
    endfunction

    // line_start; busy when a line or a flush is known to be in progress.
    // The spans of a started or held line are appended to spans.
    function strobe_t line_strobe(bit busy, ref span_t spans[$], ref int line);
      line = -1;
      if (!frame_seen) return STROBE_IGNORED;
      if (last_line >= LINES - 1 && !(held && busy)) return STROBE_IGNORED;
      if (busy && held) begin
        if (line_drops < 255) line_drops++;
        return STROBE_DROPPED;
      end
      line = run_line(spans);
      if (busy) begin
        held = 1;
        return STROBE_HELD;
      end
      return STROBE_STARTED;
    endfunction

    // The held line has started
    function void held_started();
      held = 0;
    endfunction

    // Walk one line: active list merged with the line's bucket
    function int run_line(ref span_t spans[$]);
      atl_triangle walk[$];
      atl_triangle kept[$];
      int line;
      int a;
      int b;

      last_line++;
      line = last_line;
      last_started = line;
      if (line == LINES - 1) all_started = 1;

      a = 0;
      b = 0;
      while (a < active.size() || b < bucket[line].items.size()) begin
        if (b >= bucket[line].items.size() ||
            (a < active.size() && active[a].order < bucket[line].items[b].order)) begin
          walk.push_back(active[a]);
          a++;
        end else begin
          walk.push_back(bucket[line].items[b]);
          b++;
        end
      end
      bucket[line].items.delete();

      foreach (walk[i]) begin
        spans.push_back(walk[i].span(line));
        walk[i].spans++;
        walk[i].step();
        if (line >= int'(walk[i].last_line())) begin
          walk[i].unlinked = 1;
          lane_live[walk[i].lane]--;
        end else begin
          kept.push_back(walk[i]);
        end
      end
      active = kept;
      return line;
    endfunction

    // Last started line as the status registers give it: unknown after a
    // frame_start until a line of the new frame has started
    function bit last_started_known();
      return !(frame_seen && last_line < 0);
    endfunction
  endclass

endpackage
