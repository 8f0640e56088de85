// ============================================================
// atl_tb.sv
// Self-checking top-level testbench of atl
// ============================================================

`timescale 1ns / 1ps

module atl_tb;
  import atl_model_pkg::*;

  // ------------------------------------------------------------
  // Constants
  // ------------------------------------------------------------

  localparam realtime RING_PERIOD     = 50.0;
  localparam realtime RESET_MIN       = 150.0;
  localparam int      FIRST_SPAN_MAX  = 40;
  localparam int      FULL_LINE_MAX   = 1600;
  localparam int      LINE_PERIOD     = 1953;
  localparam int      FLUSH_MAX       = 600;
  localparam int      READY_AFTER_RST = 700;
  localparam int      BUCKET_CLEAR    = 512;
  localparam int      CTRL_COPY_RING  = 10;
  localparam int      STATUS_AGE_RING = 16;
  localparam int      ERROR_LIMIT     = 12;
  localparam int      FULL_LOAD       = LANES * LANE_RECORDS;

  // An empty line gives no span to wait for, so the next strobe follows
  // after this many cycles, twice what an empty line was seen to take. A
  // slower empty line shows as a count in LINE_DROPS.
  localparam int      EMPTY_LINE_GAP  = 24;

  localparam longint  NEVER           = 64'h3fff_ffff_ffff_ffff;

  // Resets at a crossing's sampling edge. rst_n is held longer than its
  // minimum in the CTRL case so that the ring side raises the transfer
  // inside it on either revision of the ring node. The swept runs step the
  // reset over a range that covers the layout's clock insertion delays.
  localparam realtime COPY_RESET      = 200.0;
  localparam int      CAPTURE_EDGE    = 5;
  localparam int      RING_RESET_LAG  = 3;
  localparam realtime SWEEP_FROM      = -5.0;
  localparam realtime SWEEP_TO        = 4.0;
  localparam realtime SWEEP_STEP      = 0.025;

  // ------------------------------------------------------------
  // Ports
  // ------------------------------------------------------------

  logic         clk;
  logic         rst_n;
  logic         tri_valid;
  logic         tri_ready;
  logic [255:0] tri_data;
  logic         span_valid;
  logic         span_ready;
  logic [223:0] span_data;
  logic         line_start;
  logic         frame_start;
  logic         ring_clk;
  logic         ring_rst_n;
  logic [7:0]   ring_in_data;
  logic         ring_in_valid;
  logic [7:0]   ring_in_data_pin;
  logic         ring_in_valid_pin;

  // Ring pin drivers. In Verilator a write to the ring inputs from the
  // test class raises no event, so the node's input logic would not rerun
  // before the next edge. The pins copy the test's values from module-level
  // code just after each falling edge and just before each rising edge.
  always @(negedge ring_clk) begin
    #0.25;
    ring_in_data_pin  = ring_in_data;
    ring_in_valid_pin = ring_in_valid;
    #(RING_PERIOD / 2.0 - 0.5);
    ring_in_data_pin  = ring_in_data;
    ring_in_valid_pin = ring_in_valid;
  end
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;
  logic         scan_en;
  logic         test_mode;
  logic [16:0]  scan_in;
  logic [16:0]  scan_out;

  atl dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .tri_valid      (tri_valid),
    .tri_ready      (tri_ready),
    .tri_data       (tri_data),
    .span_valid     (span_valid),
    .span_ready     (span_ready),
    .span_data      (span_data),
    .line_start     (line_start),
    .frame_start    (frame_start),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data_pin),
    .ring_in_valid  (ring_in_valid_pin),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ------------------------------------------------------------
  // Bench state
  // ------------------------------------------------------------

  typedef struct {
    span_t span;
    int    id;
  } expected_t;

  typedef struct {
    int     id;
    int     line;
    int     spans;
    int     remaining;
    longint strobe_edge;
    bit     started;
    bit     held;
    bit     by_flush;
    bit     timed;
    bit     ready_low;
    longint first_edge;
  } line_entry_t;

  // run
  string       test_name;
  string       phase;
  int          seed;
  realtime     period;
  realtime     ring_phase;
  realtime     ring_stretch;
  bit          timed_run;
  realtime     sweep_from;
  realtime     sweep_to;
  realtime     sweep_step;
  int          errors;
  int          checked_spans;
  int          accepted_total;
  int          ring_packets;

  // core scoreboard
  atl_model    model;
  expected_t   expected[$];
  expected_t   old_spans[$];
  int          old_allowance;
  int          old_after_strobe;
  line_entry_t lines[$];
  int          line_ids;
  longint      edge_count;
  longint      released_edges;
  longint      reset_edges;
  bit          core_checks_on;
  longint      last_accept_edge;
  longint      idle_after_edge;
  longint      flush_edge;
  longint      flush_sure_end;
  longint      flush_over_edge;
  bit          waiting;
  int          waiting_line;
  bit          span_pending;
  span_t       span_pending_data;
  longint      ready_deadline;
  int          full_line_max;
  int          full_lines;
  int          ignored_strobes;
  longint      line0_first_edge;
  int          first_span_worst;
  bit          flush_end_by_ready;
  bit          frame_deferred;
  longint      frame_deferred_edge;
  bit          frame_deferred_ready;

  // configuration as the ring holds it, and when the core must follow
  bit          ctrl_intake;
  realtime     intake_off_from;

  // ring scoreboard
  longint      ring_edge;
  bit          ring_checks_on;
  bit          ring_reset_seen;
  int          ring_discard;
  int          ring_position;
  bit          ring_served;
  bit          ring_write;
  logic [7:0]  ring_address;
  bit          ring_ctrl;
  bit          expect_valid;
  logic [7:0]  expect_data;
  bit          expect_known;
  bit          expect_read;
  logic [7:0]  ring_reads[$];
  realtime     ctrl_write_time;
  realtime     ring_release_time;
  bit          ring_stop;

  // stimulus
  record_t     feed[$];
  bit          feeder_on;
  int          feed_gap_pct;
  int          feed_withdraw_pct;
  int          ready_pct;
  bit          ready_hold_low;
  int          line_gap_max;

  // ------------------------------------------------------------
  // Run options and clocks
  // ------------------------------------------------------------

  initial begin
    real period_arg;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if ($value$plusargs("period_ns=%f", period_arg)) period = period_arg;
    else period = 8.0;
    void'($urandom(seed));
    $timeformat(-9, 1, " ns", 0);
    ring_phase   = 3.0 + ($urandom_range(4000) / 100.0);
    ring_stretch = 0;
    timed_run    = (test_name.substr(0, 5) == "timed_");
    if (!$value$plusargs("sweep_from=%f", period_arg)) period_arg = SWEEP_FROM;
    sweep_from   = period_arg;
    if (!$value$plusargs("sweep_to=%f", period_arg)) period_arg = SWEEP_TO;
    sweep_to     = period_arg;
    if (!$value$plusargs("sweep_step=%f", period_arg)) period_arg = SWEEP_STEP;
    sweep_step   = period_arg;
    phase        = "reset";
  end

  initial begin
    clk = 0;
    #1;
    forever #(period / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 0;
    #1;
    #(ring_phase);
    forever begin
      #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
      if (!ring_clk && ring_stretch > 0) begin
        #(ring_stretch);
        ring_stretch = 0;
      end
    end
  end

  // Reset edges in ps, which the timing check of a netlist run reads
  always @(rst_n) if (timed_run) $display("RESET rst_n %b %0d", rst_n, longint'($realtime * 1000.0));
  always @(ring_rst_n) if (timed_run) $display("RESET ring_rst_n %b %0d", ring_rst_n, longint'($realtime * 1000.0));

  // ------------------------------------------------------------
  // Reporting
  // ------------------------------------------------------------

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0t cycle %0d [%s: %s] %s", $realtime, edge_count, test_name, phase, message);
    if (errors >= ERROR_LIMIT) finish_bench();
  endfunction

  function automatic void finish_bench();
    $display("run %s: %0d cycles, %0d triangles accepted, %0d spans checked, %0d ring packets served, %0d errors",
             test_name, edge_count, accepted_total, checked_spans, ring_packets, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in run %s", errors, test_name);
      $error("atl_tb: %0d errors", errors);
    end
    $finish;
  endfunction

  // ------------------------------------------------------------
  // Initial values
  // ------------------------------------------------------------

  initial begin
    model            = new();
    edge_count       = 0;
    released_edges   = 0;
    reset_edges      = 0;
    core_checks_on   = 0;
    ctrl_intake      = 1;
    intake_off_from  = NEVER;
    full_line_max    = 0;
    full_lines       = 0;
    first_span_worst = 0;
    ignored_strobes  = 0;
    errors           = 0;
    checked_spans    = 0;
    accepted_total   = 0;
    ring_packets     = 0;
    line_ids         = 0;
    flush_end_by_ready = 0;
    clear_core_state();

    ring_edge       = 0;
    ring_checks_on  = 0;
    ring_reset_seen = 0;
    ring_discard    = 0;
    ring_position   = 0;
    ring_ctrl       = 1;
    expect_valid    = 0;
    expect_known    = 0;
    expect_read     = 0;
    ctrl_write_time = 0;
    ring_stop       = 0;

    rst_n         = 0;
    ring_rst_n    = 0;
    tri_valid     = 0;
    tri_data      = '0;
    span_ready    = 0;
    line_start    = 0;
    frame_start   = 0;
    ring_in_data  = 0;
    ring_in_valid = 0;
    scan_en       = 0;
    test_mode     = 0;
    scan_in       = '0;

    feeder_on         = 1;
    feed_gap_pct      = 0;
    feed_withdraw_pct = 0;
    ready_pct         = 100;
    ready_hold_low    = 0;
    line_gap_max      = 0;
  end

  function automatic void clear_core_state();
    expected.delete();
    old_spans.delete();
    lines.delete();
    old_allowance     = 0;
    old_after_strobe  = 0;
    last_accept_edge  = -10;
    idle_after_edge   = 0;
    flush_edge        = -NEVER;
    flush_sure_end    = -NEVER;
    flush_over_edge   = -NEVER;
    waiting           = 0;
    span_pending      = 0;
    ready_deadline    = NEVER;
    line0_first_edge  = -1;
    frame_deferred    = 0;
  endfunction

  // ------------------------------------------------------------
  // Core monitor
  // ------------------------------------------------------------

  always @(posedge clk) begin
    edge_count++;
    core_edge();
  end

  function automatic void core_edge();
    if (rst_n !== 1'b1) begin
      if (reset_edges >= 1) begin
        core_checks_on = 1;
        if (tri_ready !== 1'b0) fail("tri_ready not low during rst_n");
        if (span_valid !== 1'b0) fail("span_valid not low during rst_n");
      end
      reset_edges++;
      released_edges = 0;
      return;
    end
    reset_edges = 0;
    released_edges++;
    if (!core_checks_on) return;

    if (released_edges == 1)
      ready_deadline = (ctrl_intake && intake_off_from == NEVER) ? edge_count + READY_AFTER_RST - 1 : NEVER;

    check_span_handshake();
    check_tri_ready();

    if (frame_deferred) judge_deferred_frame();
    if (tri_valid === 1'b1 && tri_ready === 1'b1) accept_triangle();
    if (span_valid === 1'b1 && span_ready === 1'b1) take_span();
    retire_lines();
    if (frame_start === 1'b1) frame_strobe();
    if (line_start === 1'b1) line_strobe();

    span_pending      = (span_valid === 1'b1) && (span_ready !== 1'b1);
    span_pending_data = span_data;
  endfunction

  // Once valid, a span stays unchanged until taken
  function automatic void check_span_handshake();
    if (span_pending) begin
      if (span_valid !== 1'b1)
        fail("span_valid fell before the span was taken");
      else if (span_data !== span_pending_data)
        fail("span_data changed while waiting for span_ready");
    end
    if (span_valid !== 1'b0 && span_valid !== 1'b1) fail("span_valid unknown");
  endfunction

  function automatic void check_tri_ready();
    if (tri_ready !== 1'b1) begin
      if (tri_ready !== 1'b0) fail("tri_ready unknown");
      if (edge_count > ready_deadline) begin
        fail($sformatf("tri_ready not high within %0d cycles after rst_n", READY_AFTER_RST));
        ready_deadline = NEVER;
      end
      return;
    end
    ready_deadline = NEVER;

    if (released_edges <= BUCKET_CLEAR)
      fail($sformatf("tri_ready high %0d cycles after rst_n, before the bucket clear", released_edges));
    if ($realtime >= intake_off_from)
      fail("tri_ready high while INTAKE_EN is 0");
    if (edge_count == last_accept_edge + 1)
      fail("tri_ready high while intake holds the triangle just accepted");
    if (waiting && !model.line_started(waiting_line))
      fail($sformatf("tri_ready high while a triangle waits for line %0d to start", waiting_line));
    if (edge_count >= flush_edge + 2 && edge_count <= flush_sure_end)
      fail("tri_ready high during the frame flush");
    if (model.next_lane_full())
      fail($sformatf("tri_ready high with lane %0d full", model.next_lane));
  endfunction

  function automatic void accept_triangle();
    atl_triangle accepted;
    accepted = model.accept(tri_data);
    accepted_total++;
    last_accept_edge = edge_count;
    waiting          = !model.line_started(accepted.top_line());
    waiting_line     = accepted.top_line();
  endfunction

  // Spans in order; at most two old-frame spans after a frame_start
  function automatic void take_span();
    expected_t want;
    span_t     got;
    got = span_data;
    checked_spans++;

    if (old_allowance > 0 && old_spans.size() > 0 && got == old_spans[0].span) begin
      void'(old_spans.pop_front());
      old_allowance--;
      old_after_strobe++;
      return;
    end
    old_allowance = 0;
    old_spans.delete();

    if (expected.size() == 0) begin
      fail($sformatf("unexpected span: %s", span_text(got)));
      return;
    end
    want = expected.pop_front();
    if (got !== want.span)
      fail($sformatf("span mismatch\n  expected %s\n  actual   %s", span_text(want.span), span_text(got)));

    if (lines.size() == 0 || lines[0].id != want.id) begin
      fail("bench: span of a line that is not at the head");
      return;
    end
    if (!lines[0].started) start_entry();
    if (lines[0].first_edge < 0) begin
      lines[0].first_edge = edge_count;
      if (lines[0].line == 0) line0_first_edge = edge_count;
      if (lines[0].timed && !lines[0].ready_low) begin
        if (edge_count - lines[0].strobe_edge > first_span_worst)
          first_span_worst = int'(edge_count - lines[0].strobe_edge);
        if (edge_count - lines[0].strobe_edge > FIRST_SPAN_MAX)
          fail($sformatf("first span of line %0d came %0d cycles after line_start",
                         lines[0].line, edge_count - lines[0].strobe_edge));
      end
    end
    lines[0].remaining--;
    if (lines[0].remaining == 0 && lines[0].spans == FULL_LOAD && lines[0].timed && !lines[0].ready_low) begin
      full_lines++;
      if (edge_count - lines[0].strobe_edge > full_line_max)
        full_line_max = int'(edge_count - lines[0].strobe_edge);
      if (edge_count - lines[0].strobe_edge > FULL_LINE_MAX)
        fail($sformatf("full line %0d took %0d cycles", lines[0].line, edge_count - lines[0].strobe_edge));
    end
  endfunction

  // A held line starts when the line ahead completes or the flush ends
  function automatic void start_entry();
    lines[0].started = 1;
    if (lines[0].held) model.held_started();
  endfunction

  function automatic void retire_lines();
    if (span_ready !== 1'b1)
      foreach (lines[i]) lines[i].ready_low = 1;
    if (lines.size() > 0 && !lines[0].started && lines[0].by_flush && edge_count > flush_over_edge)
      start_entry();
    while (lines.size() > 0 && lines[0].started && lines[0].remaining == 0) begin
      if (lines[0].spans == 0 && idle_after_edge < edge_count + EMPTY_LINE_GAP)
        idle_after_edge = edge_count + EMPTY_LINE_GAP;
      void'(lines.pop_front());
      if (lines.size() > 0) start_entry();
    end
  endfunction

  function automatic void frame_strobe();
    bit during;
    if (flush_end_by_ready && edge_count > flush_edge && edge_count <= flush_over_edge) begin
      frame_deferred       = 1;
      frame_deferred_edge  = edge_count;
      frame_deferred_ready = (span_ready === 1'b1);
      return;
    end
    if (edge_count >= flush_edge + 2 && edge_count <= flush_sure_end) begin
      during = 1;
    end else if (edge_count <= flush_over_edge) begin
      fail("bench: frame_start while a flush may or may not be running");
      return;
    end else begin
      during = 0;
    end
    apply_frame(during, edge_count, span_ready === 1'b1);
  endfunction

  // A strobe that may meet the end of a flush is judged one edge later from
  // tri_ready, which stays low until the flush ends: low at the next edge
  // means the strobe met the flush and was dropped. Runs set this only
  // while nothing but the flush can hold tri_ready low.
  function automatic void judge_deferred_frame();
    frame_deferred = 0;
    apply_frame(tri_ready !== 1'b1, frame_deferred_edge, frame_deferred_ready);
  endfunction

  function automatic void apply_frame(bit during, longint strobe_edge, bit ready_at_strobe);
    int unstarted;
    unstarted = model.frame_seen ? (LINES - 1 - model.last_line) : 0;
    if (!model.frame_strobe(during)) return;

    foreach (expected[i]) old_spans.push_back(expected[i]);
    expected.delete();
    lines.delete();

    // With span_ready high at the strobe the second output entry is empty,
    // so only the span in the first can still leave
    old_allowance    = ready_at_strobe ? 1 : 2;
    old_after_strobe = 0;
    waiting          = 0;
    flush_edge       = strobe_edge;
    flush_sure_end   = strobe_edge + 2 + unstarted / 4;
    flush_over_edge  = strobe_edge + FLUSH_MAX + 1;
    idle_after_edge  = 0;
    line0_first_edge = -1;
  endfunction

  function automatic void line_strobe();
    bit          busy;
    strobe_t     result;
    span_t       spans[$];
    int          line;
    line_entry_t entry;

    if (frame_deferred) begin
      fail("bench: line_start with a frame_start not yet judged");
      return;
    end

    // With no strobe held, a line_start whose line ahead may or may not be
    // complete is taken as held: held or started at once, it gives the same
    // spans and drops nothing
    busy = (lines.size() > 0 && lines[0].started && lines[0].remaining >= 3) ||
           (edge_count >= flush_edge && edge_count <= flush_sure_end);
    if (!busy && lines.size() > 0) begin
      if (model.held) begin
        fail("bench: line_start while the line ahead may or may not be complete");
        return;
      end
      busy = 1;
    end

    result = model.line_strobe(busy, spans, line);
    if (result == STROBE_IGNORED) ignored_strobes++;
    if (result != STROBE_STARTED && result != STROBE_HELD) return;

    entry.id          = line_ids++;
    entry.line        = line;
    entry.spans       = spans.size();
    entry.remaining   = spans.size();
    entry.strobe_edge = edge_count;
    entry.held        = (result == STROBE_HELD);
    entry.started     = !entry.held;
    entry.by_flush    = entry.held && lines.size() == 0;
    entry.timed       = !entry.held && edge_count >= idle_after_edge && edge_count > flush_over_edge;
    entry.ready_low   = (span_ready !== 1'b1);
    entry.first_edge  = -1;
    foreach (spans[i]) expected.push_back('{span: spans[i], id: entry.id});

    if (entry.spans == 0 && !entry.held) begin
      idle_after_edge = ((idle_after_edge > edge_count) ? idle_after_edge : edge_count) + EMPTY_LINE_GAP;
      return;
    end
    lines.push_back(entry);
  endfunction

  // ------------------------------------------------------------
  // Ring monitor
  // ------------------------------------------------------------

  always @(posedge ring_clk) begin
    ring_edge++;
    ring_edge_check();
  end

  function automatic logic [7:0] ring_register(logic [7:0] address, output bit known);
    known = 1;
    case (address)
      8'h00:   return {7'b0, ring_ctrl};
      8'h01:   return 8'hA1;
      8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15: begin
        known = 0;
        return 8'h00;
      end
      default: return 8'h00;
    endcase
  endfunction

  function automatic void ring_edge_check();
    logic [7:0] byte_in;
    bit         known;

    // Output of the byte sampled one edge ago
    if (ring_checks_on) begin
      if (ring_reset_seen || ring_rst_n !== 1'b1) expect_valid = 0;
      if (ring_out_valid !== expect_valid) begin
        fail($sformatf("ring_out_valid %b, expected %b", ring_out_valid, expect_valid));
      end else if (expect_valid && expect_known && ring_out_data !== expect_data) begin
        fail($sformatf("ring_out_data %h, expected %h", ring_out_data, expect_data));
      end
      if (expect_valid && expect_read) ring_reads.push_back(ring_out_data);
    end
    ring_reset_seen = 0;
    expect_valid    = 0;
    expect_read     = 0;

    // Node state after the byte sampled now
    if (ring_rst_n !== 1'b1) begin
      ring_checks_on = 1;
      ring_discard   = 2;
      ring_position  = 0;
      ring_ctrl      = 1;
      return;
    end
    if (ring_discard > 0) begin
      ring_discard--;
      return;
    end
    if (ring_in_valid !== 1'b1) begin
      ring_position = 0;
      return;
    end

    byte_in      = ring_in_data;
    expect_valid = 1;
    expect_known = 1;
    expect_data  = byte_in;
    case (ring_position)
      0: begin
        ring_served = (byte_in[7:4] == 4'h2) && !byte_in[2];
        ring_write  = byte_in[3];
        if (ring_served) begin
          expect_data[2] = 1'b1;
          ring_packets++;
        end
        ring_position = 1;
      end
      1: begin
        ring_address  = byte_in;
        ring_position = 2;
      end
      default: begin
        if (ring_served && ring_write) begin
          if (ring_address == 8'h00) ctrl_written(byte_in[0]);
        end else if (ring_served) begin
          expect_data  = ring_register(ring_address, known);
          expect_known = known;
          expect_read  = 1;
        end
        ring_position = 0;
      end
    endcase
  endfunction

  function automatic void ctrl_written(bit value);
    ring_ctrl       = value;
    ctrl_intake     = value;
    ctrl_write_time = $realtime;
    if (value) begin
      intake_off_from = NEVER;
    end else begin
      intake_off_from = $realtime + CTRL_COPY_RING * RING_PERIOD + 2 * period;
      ready_deadline  = NEVER;
    end
  endfunction

  // ------------------------------------------------------------
  // Input drivers
  // ------------------------------------------------------------

  function automatic record_t junk_record();
    record_t value;
    for (int w = 0; w < 8; w++) value[32 * w +: 32] = $urandom();
    return value;
  endfunction

  // Triangle source: valid is held until the record is taken, unless the
  // run allows withdrawal
  initial begin
    forever begin
      @(negedge clk);
      if (!feeder_on) continue;
      if (tri_valid === 1'b1 && last_accept_edge == edge_count) begin
        if (feed.size() > 0) void'(feed.pop_front());
        tri_valid = 0;
      end
      if (tri_valid === 1'b1) begin
        if (feed_withdraw_pct > 0 && $urandom_range(99) < feed_withdraw_pct) begin
          tri_valid = 0;
          tri_data  = junk_record();
        end
        continue;
      end
      if (feed.size() > 0 && rst_n === 1'b1 && $urandom_range(99) >= feed_gap_pct) begin
        tri_valid = 1;
        tri_data  = feed[0];
      end else begin
        tri_data  = junk_record();
      end
    end
  end

  initial begin
    forever begin
      @(negedge clk);
      if (ready_hold_low) span_ready = 0;
      else if (ready_pct >= 100) span_ready = 1;
      else span_ready = ($urandom_range(99) < ready_pct);
    end
  end

  // Sequences are class methods, so that each is compiled once rather
  // than copied into every caller.
  class atl_sequences;

    task pulse_line();
      @(negedge clk);
      line_start = 1;
      @(negedge clk);
      line_start = 0;
    endtask

    task pulse_frame();
      @(negedge clk);
      frame_start = 1;
      @(negedge clk);
      frame_start = 0;
    endtask

    task pulse_frame_and_line();
      @(negedge clk);
      frame_start = 1;
      line_start  = 1;
      @(negedge clk);
      frame_start = 0;
      line_start  = 0;
    endtask

    task cycles(int count);
      repeat (count) @(negedge clk);
    endtask

    task ring_cycles(int count);
      repeat (count) @(negedge ring_clk);
    endtask

    // ------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------

    task core_reset_assert();
      rst_n = 0;
      model.reset();
      clear_core_state();
    endtask

    task ring_reset_assert();
      ring_rst_n      = 0;
      ring_reset_seen = 1;
      ring_stop       = 1;
      ring_ctrl       = 1;
      ctrl_intake     = 1;
      intake_off_from = NEVER;
    endtask

    task ring_reset_release();
      ring_rst_n        = 1;
      ring_stop         = 0;
      ring_release_time = $realtime;
    endtask

    // Reset pulses at the minimum length, at any phase of either clock
    task core_reset_pulse(realtime length = RESET_MIN);
      core_reset_assert();
      #(length);
      rst_n = 1;
    endtask

    task ring_reset_pulse(realtime length = RESET_MIN);
      ring_reset_assert();
      #(length);
      ring_reset_release();
    endtask

    task both_reset_pulse(realtime stagger, bit ring_first);
      if (ring_first) ring_reset_assert();
      else core_reset_assert();
      #(stagger);
      if (ring_first) core_reset_assert();
      else ring_reset_assert();
      #(RESET_MIN - stagger);
      if (ring_first) ring_reset_release();
      else rst_n = 1;
      #(stagger);
      if (ring_first) rst_n = 1;
      else ring_reset_release();
    endtask

    // ------------------------------------------------------------
    // Waits with limits
    // ------------------------------------------------------------

    task wait_ready(int limit, string what);
      for (int i = 0; i < limit; i++) begin
        @(negedge clk);
        if (tri_ready === 1'b1) return;
      end
      fail($sformatf("tri_ready not high within %0d cycles: %s", limit, what));
    endtask

    task wait_ready_until(realtime deadline, string what);
      while ($realtime <= deadline) begin
        @(negedge clk);
        if (tri_ready === 1'b1) return;
      end
      fail($sformatf("tri_ready not high by %0t: %s", deadline, what));
    endtask

    task wait_fed(int limit, string what);
      for (int i = 0; i < limit; i++) begin
        @(negedge clk);
        if (feed.size() == 0 && tri_valid !== 1'b1) return;
      end
      fail($sformatf("%0d triangles not accepted after %0d cycles: %s", feed.size(), limit, what));
      feed.delete();
    endtask

    // Every started line has delivered its spans; empty lines get their gap
    task wait_lines_done(int limit = 100000);
      for (int i = 0; i < limit; i++) begin
        @(negedge clk);
        if (lines.size() == 0 && edge_count >= idle_after_edge) return;
      end
      fail($sformatf("line %0d not complete after %0d cycles, %0d spans outstanding",
                     lines.size() > 0 ? lines[0].line : -1, limit, expected.size()));
      expected.delete();
      lines.delete();
    endtask

    task wait_flush_over();
      while (edge_count <= flush_over_edge) @(negedge clk);
    endtask

    task wait_quiet();
      wait_lines_done();
      wait_flush_over();
    endtask

    task line_go();
      wait_lines_done();
      if (line_gap_max > 0) cycles($urandom_range(line_gap_max));
      pulse_line();
    endtask

    task run_lines(int count);
      repeat (count) line_go();
    endtask

    task run_to_line(int last);
      while (model.last_line < last) line_go();
    endtask

    // frame_start once the previous flush is surely over
    task frame_go();
      wait_flush_over();
      pulse_frame();
    endtask

    // frame_start with nothing else pending: tri_ready returns when the
    // flush ends
    task frame_flush_timed();
      longint strobe_edge;
      frame_go();
      strobe_edge = edge_count;
      while (tri_ready !== 1'b1 && edge_count < strobe_edge + FLUSH_MAX) @(negedge clk);
      if (tri_ready !== 1'b1)
        fail($sformatf("tri_ready not high %0d cycles after frame_start", FLUSH_MAX));
    endtask

    // Until the line in progress has at most this many spans to come
    task wait_remaining(int left, int limit = 100000);
      for (int i = 0; i < limit; i++) begin
        @(negedge clk);
        if (lines.size() == 0) return;
        if (lines[0].started && lines[0].remaining <= left) return;
      end
      fail($sformatf("line did not reach %0d outstanding spans", left));
    endtask

    // ------------------------------------------------------------
    // Ring access
    // ------------------------------------------------------------

    task ring_bytes(logic [7:0] bytes[$], bit gap_after = 1);
      foreach (bytes[i]) begin
        @(negedge ring_clk);
        if (ring_stop) break;
        ring_in_valid = 1;
        ring_in_data  = bytes[i];
      end
      if (gap_after || ring_stop) begin
        @(negedge ring_clk);
        ring_in_valid = 0;
        ring_in_data  = $urandom();
      end
    endtask

    task ring_write_reg(logic [7:0] address, logic [7:0] value);
      ring_bytes('{8'h28, address, value});
    endtask

    task ring_read_reg(logic [7:0] address, output logic [7:0] value);
      int reads_before;
      reads_before = ring_reads.size();
      ring_bytes('{8'h20, address, 8'h5A});
      ring_cycles(2);
      if (ring_reads.size() <= reads_before) begin
        fail($sformatf("no read data returned for address %h", address));
        value = 8'hxx;
      end else begin
        value = ring_reads[reads_before];
      end
    endtask

    task expect_reg(logic [7:0] address, logic [7:0] value, logic [7:0] mask = 8'hff);
      logic [7:0] got;
      ring_read_reg(address, got);
      if ((got & mask) !== (value & mask))
        fail($sformatf("register %h reads %h, expected %h under mask %h", address, got, value, mask));
    endtask

    // STATUS with bit 2 compared to tri_ready, in a state that has held for
    // longer than the snapshot age
    task expect_status(logic [7:0] value, logic [7:0] mask = 8'hff);
      logic [7:0] got;
      bit         ready_now;
      ring_cycles(STATUS_AGE_RING + 2);
      ready_now = tri_ready;
      ring_read_reg(8'h10, got);
      if (mask[2] && tri_ready === ready_now) value[2] = ready_now;
      else mask[2] = 0;
      if ((got & mask) !== (value & mask))
        fail($sformatf("STATUS reads %h, expected %h under mask %h", got, value, mask));
    endtask

    // Status counters, once quiet for longer than the snapshot age
    task expect_counters();
      int last;
      ring_cycles(STATUS_AGE_RING + 2);
      last = model.last_started;
      if (model.last_started_known()) begin
        expect_reg(8'h11, last[7:0]);
        expect_reg(8'h12, {6'b0, last[9:8]});
      end
      expect_reg(8'h13, model.line_drops[7:0]);
      expect_reg(8'h14, model.frame_drops[7:0]);
      expect_reg(8'h15, model.frames[7:0]);
    endtask

    // With the core idle, tri_ready follows INTAKE_EN within the copy time
    task ctrl_write_and_wait(bit value, bit core_idle = 1);
      ring_write_reg(8'h00, {7'b0, value});
      if (value && core_idle)
        wait_ready_until(ctrl_write_time + CTRL_COPY_RING * RING_PERIOD + 2 * period, "INTAKE_EN set");
      else
        ring_cycles(CTRL_COPY_RING + 1);
    endtask

    // ------------------------------------------------------------
    // Triangles
    // ------------------------------------------------------------

    function int px(real pixels);
      return int'(pixels * 256.0);
    endfunction

    function record_t with_junk(record_t rec);
      rec[255:232] = 24'($urandom());
      return rec;
    endfunction

    // On-screen triangle with random values and moderate steps
    function record_t random_triangle(int first_top, int last_top, int min_len, int max_len);
      int top_line;
      int bottom_line;
      int xl;
      int xr;
      top_line    = $urandom_range(last_top, first_top);
      bottom_line = top_line + $urandom_range(max_len, min_len);
      if (bottom_line > LINES - 1) bottom_line = LINES - 1;
      xl = $urandom_range(px(1280) - 1);
      xr = xl + $urandom_range(px(300)) - px(8);
      return with_junk(pack_record(4 * top_line + $urandom_range(3), 4 * bottom_line + $urandom_range(3),
                                   xl, $urandom_range(4096) - 2048, xr, $urandom_range(4096) - 2048,
                                   $urandom_range(24'hffffff), $urandom_range(131072) - 65536,
                                   $urandom_range(4095), $urandom_range(4095),
                                   $urandom_range(4095), $urandom_range(4095),
                                   $urandom_range(255) - 128, $urandom_range(255) - 128,
                                   $urandom_range(255) - 128, $urandom_range(255) - 128));
    endfunction

    // Every field random, top line in the range given
    function record_t wild_triangle(int first_top, int last_top);
      record_t rec;
      rec = junk_record();
      rec[11:0] = 12'(4 * $urandom_range(last_top, first_top) + $urandom_range(3));
      return rec;
    endfunction

    // Triangle on exactly the lines top_line to last_line
    function record_t sized_triangle(int top_line, int last_line);
      return with_junk(pack_record(4 * top_line + $urandom_range(3), 4 * last_line + $urandom_range(3),
                                   px(100) + $urandom_range(px(900)), $urandom_range(1024) - 512,
                                   px(1100) + $urandom_range(px(400)), $urandom_range(1024) - 512,
                                   $urandom_range(24'hffffff), $urandom_range(20000) - 10000,
                                   $urandom_range(4095), $urandom_range(4095),
                                   $urandom_range(4095), $urandom_range(4095),
                                   $urandom_range(15) - 8, $urandom_range(15) - 8,
                                   $urandom_range(15) - 8, $urandom_range(15) - 8));
    endfunction

    task feed_sized(int count, int top_lo, int top_hi, int last_lo, int last_hi);
      for (int i = 0; i < count; i++)
        feed.push_back(sized_triangle($urandom_range(top_hi, top_lo), $urandom_range(last_hi, last_lo)));
    endtask

    // ------------------------------------------------------------
    // Start of every run
    // ------------------------------------------------------------

    // Both resets at the minimum length from the random start state
    task power_on(bit ring_last);
      ring_reset_assert();
      core_reset_assert();
      #(RESET_MIN);
      if (ring_last) begin
        rst_n = 1;
        #(3 * RING_PERIOD + 7.3);
        ring_reset_release();
      end else begin
        ring_reset_release();
        #(7.3);
        rst_n = 1;
      end
      wait_ready(READY_AFTER_RST + 200, "after power-on reset");
    endtask

    // ------------------------------------------------------------
    // Run: workload
    // ------------------------------------------------------------

    // Three full frames of 1,536 triangles: the sequence number wraps in the
    // third and the lane rotation must not (DR-2), every frame reaches a line
    // with all records active, and records retire back to back at their bottom
    // lines (DR-1). Netlist runs of this workload also cover the hold-repaired
    // memory pins (DR-3) and the sized and spaced floorplan (DR-8, DR-9).
    task test_workload();
      int full_line;
      full_line = 7;

      phase = "first frame intake";
      feed_sized(FULL_LOAD, 0, full_line, full_line, full_line + 3);
      wait_fed(60000, phase);
      cycles(50);
      if (tri_ready !== 1'b0) fail("tri_ready high with every record in use");

      for (int frame = 0; frame < 3; frame++) begin
        phase = $sformatf("frame %0d", frame + 1);
        frame_go();
        run_to_line(full_line + 4);
        if (frame < 2) begin
          feed_sized(FULL_LOAD, 0, full_line, full_line, full_line + 3);
          wait_fed(60000, phase);
        end
        run_to_line(LINES - 1);
        wait_lines_done();
      end

      phase = "closing";
      frame_go();
      wait_quiet();
      expect_counters();
      if (full_lines < 3) fail($sformatf("%0d full lines measured, expected 3", full_lines));
      $display("first span worst %0d cycles", first_span_worst);
      $display("FIGURE full_line_cycles %0d", full_line_max);
    endtask

    // ------------------------------------------------------------
    // Run: backpressure
    // ------------------------------------------------------------

    // Random span_ready, gaps and withdrawals on the triangle stream, over
    // short frames of which some end in mid-line
    task test_backpressure();
      feed_gap_pct      = 30;
      feed_withdraw_pct = 10;
      line_gap_max      = 30;
      for (int i = 0; i < 250; i++) feed.push_back(random_triangle(0, 30, 0, 12));
      wait_fed(40000, "first frame");
      for (int frame = 0; frame < 7; frame++) begin
        phase = $sformatf("frame %0d", frame);
        ready_pct = (frame % 3 == 0) ? 15 : (frame % 3 == 1) ? 50 : 85;
        frame_go();
        for (int i = 0; i < 250; i++) feed.push_back(random_triangle(i * 30 / 250, i * 30 / 250, 0, 12));
        run_lines(36);
        if (frame % 2 == 1) wait_remaining(20 + $urandom_range(40));
        else wait_lines_done();
      end
      phase = "closing";
      feed.delete();
      wait_quiet();
      ready_pct = 100;
      frame_go();
      wait_quiet();
      expect_counters();

      stalled_line_starts(5);
      stalled_line_starts(6);
      stalled_line_starts(11);
      expect_counters();
    endtask

    // span_ready low as each line starts, with more records active in every
    // lane than its queue has credits, and released 50 cycles later
    task stalled_line_starts(int per_lane);
      phase = $sformatf("stalled line starts, %0d records a lane", per_lane);
      run_lines(1);
      wait_quiet();
      feed_sized(LANES * per_lane, 0, 0, 3, 3);
      wait_fed(20000, phase);
      frame_go();
      for (int line = 0; line < 4; line++) begin
        wait_lines_done();
        ready_hold_low = 1;
        cycles(1);
        pulse_line();
        cycles(50);
        ready_hold_low = 0;
      end
      wait_lines_done();
    endtask

    // ------------------------------------------------------------
    // Run: stores_full
    // ------------------------------------------------------------

    // Last line of triangle i: runs of equal last lines retire back to back,
    // alternate records retire, and the newest records of each lane retire at
    // the end of a line (DR-1)
    function int full_pattern_last(int i);
      int block;
      block = i / 24;
      if (i >= 1500) return 3;
      case (block % 4)
        0:       return 2 + (block % 9);
        1:       return (i % 2 == 0) ? 4 : 9;
        2:       return 5 + (i % 3);
        default: return 6 + $urandom_range(10);
      endcase
    endfunction

    task test_stores_full();
      // Every lane holds 512 records, index 511 among them (review case 4)
      phase = "filling every record";
      for (int i = 0; i < FULL_LOAD; i++) feed.push_back(sized_triangle(i % 2, full_pattern_last(i)));
      wait_fed(60000, phase);
      feed.push_back(sized_triangle(0, 1));
      cycles(300);
      if (accepted_total != FULL_LOAD) fail($sformatf("%0d triangles accepted into 1536 records", accepted_total));

      // Records freed on each line are taken at once by waiting triangles (DR-1)
      phase = "reuse of freed records";
      feed_sized(700, 0, 0, 1, 7);
      frame_go();
      line_gap_max = 12;
      for (int line = 0; line < 24; line++) line_go();
      line_gap_max = 0;
      wait_fed(60000, phase);

      // The next frames draw the reused records
      phase = "frame of reused records";
      feed_sized(300, 0, 0, 0, 4);
      frame_go();
      run_lines(12);
      wait_fed(60000, phase);
      phase = "last frame";
      frame_go();
      run_lines(8);
      wait_lines_done();
      frame_flush_timed();
      wait_quiet();
      expect_counters();

      one_record_lists();
      frame_bits_mixed();
      frame_bit_early_flush(-4);
      frame_bit_early_flush(-3);
      wait_quiet();
      expect_counters();
    endtask

    function automatic void expect_all_free(string where);
      foreach (model.lane_live[k])
        if (model.lane_live[k] != 0) fail($sformatf("bench: %0d records of lane %0d live at %s", model.lane_live[k], k, where));
    endfunction

    // Full lanes whose lists hold one record each on line 1 and two on line 0.
    // The records that retire at each line's end are taken at once by the
    // triangles waiting at intake, which link behind each other in bucket 0.
    task one_record_lists();
      int first_accepted;
      phase = "one-record lists";
      frame_go();
      run_lines(8);
      wait_quiet();
      expect_all_free(phase);
      first_accepted = accepted_total;
      for (int i = 0; i < FULL_LOAD; i++) begin
        if (i < LANES) feed.push_back(sized_triangle(0, 0));
        else if (i < 2 * LANES) feed.push_back(sized_triangle(0, 1));
        else feed.push_back(sized_triangle(4, 5 + $urandom_range(2)));
      end
      wait_fed(60000, phase);
      for (int i = 0; i < 2 * LANES; i++) feed.push_back(sized_triangle(0, 2));
      cycles(50);
      if (accepted_total - first_accepted != FULL_LOAD) fail("triangle accepted into full lanes");

      phase = "one-record lists retire";
      frame_go();
      run_lines(2);
      wait_fed(20000, phase);
      run_lines(2);
      wait_lines_done();

      phase = "reused records drawn";
      frame_go();
      run_lines(4);
      wait_lines_done();
    endtask

    // Every lane full with old-frame and new-frame records side by side in
    // every group of 64 indices, then an early frame_start in mid-line. The
    // flush must free exactly the old half: the lanes then take a full half
    // again, and the new half is still drawn.
    task frame_bits_mixed();
      phase = "mixed frames: old records";
      frame_go();
      run_lines(2);
      wait_quiet();
      expect_all_free(phase);
      for (int i = 0; i < FULL_LOAD; i++)
        feed.push_back(((i / LANES) % 2 == 1) ? sized_triangle(0, 1) : sized_triangle(0, 10 + $urandom_range(6)));
      wait_fed(60000, phase);
      frame_go();
      run_lines(2);

      phase = "mixed frames: new records";
      feed_sized(FULL_LOAD / 2, 0, 1, 3, 6);
      wait_fed(60000, phase);
      cycles(50);
      if (tri_ready !== 1'b0) fail("tri_ready high with every record in use");
      run_lines(2);

      phase = "mixed frames: early frame_start";
      line_go();
      wait_remaining(400);
      pulse_frame();
      pulse_line();
      run_lines(1);

      phase = "mixed frames: old half freed";
      feed_sized(FULL_LOAD / 2, 0, 1, 1, 3);
      wait_fed(60000, phase);
      cycles(50);
      if (tri_ready !== 1'b0) fail("tri_ready high with every record in use");
      run_to_line(8);
      wait_lines_done();

      phase = "mixed frames: refilled half drawn";
      frame_go();
      run_lines(4);
      wait_lines_done();
    endtask

    // ------------------------------------------------------------
    // Run: extremes
    // ------------------------------------------------------------

    // Off-screen edges, clamps, saturation and the 20-bit wrap over the life of
    // triangles that span the screen (DR-6, DR-7)
    task test_extremes();
      int low;
      int high;
      low  = -(1 << 19);
      high = (1 << 19) - 1;
      phase = "extreme triangles";

      // Entering from the left: masks set while every x clamps to 0 (review case 3)
      feed.push_back(pack_record(0, 4 * 200 + 3, -px(60), px(10), -px(20), px(10),
                                 24'h000100, 0, 100, 200, 300, 400, 0, 0, 0, 0));

      // Extreme values and steps on every line of the screen
      feed.push_back(pack_record(0, 4095, low, high, high, low, 24'hffffff, 24'h7fffff,
                                 4095, 0, 4095, 0, 127, -128, -1, 1));
      feed.push_back(pack_record(0, 4095, high, low, low, high, 0, -(1 << 23),
                                 0, 4095, 1, 4094, -128, 127, 1, -1));
      feed.push_back(pack_record(1, 4094, -1, -1, 1, -3, 24'h800000, -1,
                                 2048, 2048, 2048, 2048, -3, 3, -5, 5));
      feed.push_back(pack_record(2, 4093, px(1279.9), px(0.2), px(1280), 3, 24'hfffffe, 1,
                                 4094, 1, 4095, 0, 1, -1, 127, -128));
      feed.push_back(pack_record(3, 4095, -3, -5, 3, 5, 7, -7,
                                 0, 0, 4095, 4095, -128, -128, 127, 127));

      // Rounding of (dx * s) >>> 2 for small and negative steps
      for (int step = -7; step <= 7; step++)
        feed.push_back(pack_record(4 * 8 + (step & 3), 4 * 40 + 2, px(640) + step, step,
                                   px(640) - step, -step, 24'h123456, step * 1000,
                                   1000, 2000, 3000, 4000, step, -step, step, -step));

      // Top below bottom, single sub-rows, the right clamp and the last line
      feed.push_back(pack_record(4 * 50 + 2, 4 * 45, px(10), px(1), px(20), px(1), 1, 1, 1, 1, 1, 1, 1, 1, 1, 1));
      feed.push_back(pack_record(4 * 51 + 3, 4 * 51 + 3, px(10), 0, px(10) + 1, 0, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1));
      feed.push_back(pack_record(4 * 52 + 1, 4 * 53 + 2, px(300), -px(2.5), px(300), px(2.5), 1, 1, 1, 1, 1, 1, 1, 1, 1, 1));
      feed.push_back(pack_record(4 * 1023 + 2, 4095, px(1000), 0, px(2000), 0, 5, 5, 5, 5, 5, 5, 5, 5, 5, 5));
      feed.push_back(pack_record(4 * 1023, 0, -px(2000), 0, -px(1000), 0, 5, 5, 5, 5, 5, 5, 5, 5, 5, 5));
      feed.push_back(pack_record(4 * 1000, 4 * 1023 + 3, px(1279), px(0.5), px(1281), px(0.5), 9, 9, 9, 9, 9, 9, 9, 9, 9, 9));

      // Wholly random records
      for (int i = 0; i < 24; i++) feed.push_back(wild_triangle(0, 1023));
      for (int i = 0; i < 24; i++) feed.push_back(wild_triangle(0, 40));
      wait_fed(20000, phase);

      phase = "full frame";
      frame_go();
      run_to_line(LINES - 1);
      wait_lines_done();

      // Strobes after line 1023 are ignored and not counted
      phase = "after line 1023";
      repeat (3) begin
        pulse_line();
        cycles(60);
      end
      if (lines.size() != 0) fail("line started after line 1023");
      expect_counters();
      expect_status(8'h0c);

      // Random records again in a short frame under backpressure
      phase = "random records";
      for (int i = 0; i < 60; i++) feed.push_back(wild_triangle(0, 20));
      wait_fed(20000, phase);
      ready_pct = 40;
      frame_go();
      run_lines(24);
      wait_lines_done();
      ready_pct = 100;
      frame_go();
      wait_quiet();
    endtask

    // ------------------------------------------------------------
    // Run: early_frame
    // ------------------------------------------------------------

    // A triangle on line 0 accepted the given number of edges before (offset
    // below 0), at (0) or one edge after (+1) frame_start, with line_start at
    // the edge after the strobe
    task frame_near_acceptance(int offset, int last = 2);
      record_t rec;
      rec = sized_triangle(0, last);
      wait_flush_over();
      feeder_on = 0;
      wait_ready(4000, "before the strobe race");
      while (tri_ready !== 1'b1) @(negedge clk);
      if (offset < 0) begin
        tri_valid = 1;
        tri_data  = rec;
        @(negedge clk);
        tri_valid = 0;
        cycles(-offset - 1);
        frame_start = 1;
        @(negedge clk);
        frame_start = 0;
        line_start  = 1;
        @(negedge clk);
        line_start  = 0;
      end else if (offset == 0) begin
        tri_valid   = 1;
        tri_data    = rec;
        frame_start = 1;
        @(negedge clk);
        tri_valid   = 0;
        frame_start = 0;
        line_start  = 1;
        @(negedge clk);
        line_start  = 0;
      end else begin
        frame_start = 1;
        @(negedge clk);
        frame_start = 0;
        line_start  = 1;
        tri_valid   = 1;
        tri_data    = rec;
        @(negedge clk);
        line_start  = 0;
        for (int i = 0; i < 4000 && last_accept_edge != edge_count; i++) @(negedge clk);
        tri_valid = 0;
      end
      feeder_on = 1;
    endtask

    task test_early_frame();
      longint strobe_edge;

      // Flush of a frame that holds every record, with 1,020 lines unstarted
      phase = "flush at full load";
      feed_sized(FULL_LOAD, 0, 3, 20, 40);
      wait_fed(60000, phase);
      frame_go();
      run_lines(3);
      wait_lines_done();
      frame_flush_timed();
      run_lines(4);

      // frame_start at full load (DR-4): 120 records retire on line 1 and take
      // the next frame's triangles, 1,416 stay active until the strobe
      phase = "full load";
      for (int i = 0; i < FULL_LOAD; i++)
        feed.push_back(i < 120 ? sized_triangle(0, 1) : sized_triangle($urandom_range(3), 20 + $urandom_range(20)));
      wait_fed(60000, phase);
      frame_go();
      run_lines(2);
      wait_lines_done();
      phase = "next frame on started lines";
      feed_sized(120, 0, 1, 2, 6);
      wait_fed(20000, phase);
      phase = "early frame_start";
      run_lines(4);
      wait_remaining(900);
      pulse_frame();
      strobe_edge = edge_count;
      pulse_line();
      wait_lines_done();
      if (line0_first_edge < 0 || line0_first_edge - strobe_edge > LINE_PERIOD)
        fail($sformatf("line 0 of the new frame began %0d cycles after frame_start", line0_first_edge - strobe_edge));
      if (old_after_strobe > 2) fail("more than two old-frame spans after frame_start");
      run_lines(8);
      wait_lines_done();

      // Every lane was full of old records, index 511 among them, while the
      // new frame's triangles arrived. The flush must have freed them all, so
      // all 1,536 records take triangles again.
      phase = "refill after early frame_start";
      expect_all_free(phase);
      feed_sized(FULL_LOAD, 0, 0, 0, 1);
      wait_fed(60000, phase);
      cycles(50);
      if (tri_ready !== 1'b0) fail("tri_ready high with every record in use");
      frame_go();
      run_lines(2);
      wait_lines_done();

      // frame_start in mid-line with span_ready low and the lane queues partly
      // full (review case 1)
      phase = "stalled early frame_start";
      feed_sized(600, 0, 0, 4, 8);
      wait_fed(40000, phase);
      frame_go();
      run_lines(2);
      wait_remaining(400);
      feed_sized(30, 0, 0, 3, 3);
      ready_hold_low = 1;
      cycles(200);
      pulse_frame();
      cycles(100);
      ready_hold_low = 0;
      ready_pct      = 60;
      cycles(20);
      pulse_line();
      run_lines(4);
      wait_fed(40000, phase);
      wait_lines_done();
      ready_pct = 100;

      // Acceptance one edge before, at and after frame_start (review case 2)
      for (int offset = -1; offset <= 1; offset++) begin
        phase = $sformatf("acceptance at strobe offset %0d", offset);
        run_lines(3);
        wait_lines_done();
        frame_near_acceptance(offset);
        run_lines(3);
        wait_lines_done();
        feed_sized(20, 0, 2, 3, 3);
        wait_fed(20000, phase);
      end
      frame_go();
      run_lines(4);

      // frame_start and line_start at the same edge start line 0 (review case 5)
      phase = "frame_start with line_start";
      wait_lines_done();
      feed_sized(40, 0, 0, 2, 2);
      wait_fed(20000, phase);
      wait_flush_over();
      pulse_frame_and_line();
      run_lines(3);

      // frame_start during the flush is dropped, and so is a second line_start
      phase = "strobes during the flush";
      wait_lines_done();
      feed_sized(40, 0, 2, 4, 4);
      wait_fed(20000, phase);
      frame_go();
      cycles(1);
      pulse_frame();
      pulse_line();
      cycles(80);
      pulse_frame();
      pulse_line();
      run_lines(5);
      wait_quiet();
      if (model.frame_drops != 2) fail("bench: dropped frame_start strobes not seen as dropped");
      expect_counters();

      merge_abort_sweep();
      for (int offset = -1; offset <= 1; offset++) frame_bit_race(offset);
      frame_bit_early_flush(-2);
      frames_without_lines();
      second_frame_sweep();
      wait_quiet();
      expect_counters();
    endtask

    // Early frame_start while the merge takes a span every cycle with
    // span_ready high, at several points of a long line
    task merge_abort_sweep();
      int points[4];
      points = '{280, 190, 101, 30};
      foreach (points[i]) begin
        phase = $sformatf("frame_start with %0d spans to come", points[i]);
        run_lines(1);
        wait_quiet();
        feed_sized(300, 0, 0, 1, 2);
        wait_fed(20000, phase);
        frame_go();
        wait_flush_over();
        line_go();
        feed_sized(30, 0, 0, 1, 1);
        wait_remaining(points[i]);
        pulse_frame();
        pulse_line();
        run_lines(2);
        wait_fed(20000, phase);
        wait_lines_done();
      end
      frame_go();
      run_lines(3);
      wait_lines_done();
    endtask

    // Lane 1 holds indices 0 to 191, so its free index is 192, the first of
    // the fourth group of frame bits, when a triangle for lane 1 is accepted
    // next to a frame_start. The triangles that follow reuse any record that
    // the flush freed in error while it is still drawn.
    task frame_bit_race(int offset);
      int pad;
      phase = $sformatf("frame bit of index 192, strobe offset %0d", offset);
      frame_go();
      run_lines(1);
      wait_quiet();
      expect_all_free(phase);
      pad = (1 - model.next_lane + LANES) % LANES;
      feed_sized(3 * 192 + pad, 0, 0, 2, 3);
      wait_fed(20000, phase);
      if (model.next_lane != 1) fail("bench: the strobe race does not meet lane 1");
      frame_near_acceptance(offset);
      feed_sized(30, 0, 0, 1, 2);
      run_lines(4);
      wait_fed(20000, phase);
      wait_lines_done();
      frame_go();
      run_lines(3);
      wait_lines_done();
    endtask

    // Lane 1 takes index 192 for a triangle accepted two to four edges before
    // frame_start, so that its allocation lands on the strobe's first cycles.
    // Lane 1 then takes indices 193 up for the next frame, and an early
    // frame_start must free the old records by their frame bits and keep the
    // new ones. The kept records are drawn, and the lanes take 1,536 again.
    task frame_bit_early_flush(int offset);
      phase = $sformatf("early flush of index 192, allocated at strobe offset %0d", offset);
      frame_go();
      run_lines(1);
      wait_quiet();
      expect_all_free(phase);
      feed_sized(LANES * 192 + (1 - model.next_lane + LANES) % LANES, 0, 0, 20, 30);
      wait_fed(20000, phase);
      if (model.next_lane != 1) fail("bench: the strobe race does not meet lane 1");
      frame_near_acceptance(offset, 25);
      run_lines(1);
      feed_sized(LANES * 64, 0, 0, 2, 3);
      wait_fed(20000, phase);
      wait_lines_done();

      phase = $sformatf("early flush after index 192 at offset %0d", offset);
      pulse_frame();
      run_lines(4);
      wait_lines_done();
      expect_all_free(phase);
      feed_sized(FULL_LOAD, 0, 0, 0, 1);
      wait_fed(60000, phase);
      cycles(50);
      if (tri_ready !== 1'b0) fail("tri_ready high with every record in use");
      frame_go();
      run_lines(2);
      wait_lines_done();
    endtask

    // Two frame_start strobes with no line_start between them. The first
    // flush leaves triangles in bucket 0, and the second must clear that
    // bucket along with the records it names.
    task frames_without_lines();
      phase = "frames without lines";
      run_lines(1);
      wait_quiet();
      feed_sized(6, 0, 0, 1, 2);
      wait_fed(20000, phase);
      wait_flush_over();
      feeder_on = 0;
      wait_ready(4000, phase);
      tri_valid = 1;
      tri_data  = sized_triangle(0, 1);
      @(negedge clk);
      tri_valid   = 0;
      frame_start = 1;
      @(negedge clk);
      frame_start = 0;
      feeder_on   = 1;
      feed_sized(3, 0, 0, 1, 1);
      wait_flush_over();
      cycles(20);
      frame_go();
      feed_sized(9, 0, 1, 1, 2);
      run_lines(3);
      wait_fed(20000, phase);
      wait_lines_done();
      frame_go();
      run_lines(3);
      wait_lines_done();
    endtask

    // A triangle accepted one edge before a frame_start, then a second
    // frame_start the given number of edges after the first. Gives whether
    // the second was dropped and the offset at which tri_ready rose.
    task frame_pair(int offset, output bit dropped, output int ready_offset);
      longint first_edge;
      int     drops;
      wait_flush_over();
      feeder_on = 0;
      wait_ready(FLUSH_MAX + READY_AFTER_RST, phase);
      tri_valid = 1;
      tri_data  = sized_triangle(0, 0);
      @(negedge clk);
      if (last_accept_edge != edge_count) fail("bench: triangle ahead of the frame pair not accepted");
      tri_valid    = 0;
      drops        = model.frame_drops;
      ready_offset = -1;

      frame_start = 1;
      @(negedge clk);
      first_edge  = edge_count;
      frame_start = (offset == 1);
      for (int i = 2; i <= offset; i++) begin
        @(negedge clk);
        if (ready_offset < 0 && tri_ready === 1'b1) ready_offset = int'(edge_count - first_edge);
        frame_start = (i == offset);
      end
      @(negedge clk);
      frame_start = 0;
      @(negedge clk);
      dropped = (model.frame_drops != drops);
      for (int i = 0; i < FLUSH_MAX && dropped && ready_offset < 0; i++) begin
        if (tri_ready === 1'b1) ready_offset = int'(edge_count - first_edge);
        else @(negedge clk);
      end
      feeder_on = 1;
    endtask

    // Second frame_start at every offset until tri_ready rises, first after
    // rst_n, where every line counts as started and the flush clears nothing,
    // then near the end of a flush that clears 1,023 lines. The triangle
    // ahead of the pair is drawn on line 0 whenever the second is dropped.
    task second_frame_sweep();
      bit dropped;
      int ready_offset;
      int calibrated;
      flush_end_by_ready = 1;

      for (int offset = 1; offset < FLUSH_MAX; offset++) begin
        phase = $sformatf("second frame_start at %0d after rst_n", offset);
        core_reset_pulse();
        frame_pair(offset, dropped, ready_offset);
        run_lines(1);
        wait_lines_done(3000);
        ring_cycles(STATUS_AGE_RING + 2);
        expect_reg(8'h14, model.frame_drops[7:0]);
        if (!dropped) break;
        if (offset == FLUSH_MAX - 1) fail("second frame_start dropped after the flush limit");
      end

      phase = "second frame_start, long flush";
      frame_go();
      run_lines(1);
      frame_pair(1, dropped, calibrated);
      run_lines(1);
      wait_lines_done(3000);
      if (!dropped || calibrated < 0) fail("second frame_start one edge after the first not dropped");
      for (int offset = 2; offset < FLUSH_MAX && calibrated > 0; offset++) begin
        if (offset > 3 && offset < calibrated - 10) offset = calibrated - 10;
        phase = $sformatf("second frame_start at %0d of a long flush", offset);
        frame_pair(offset, dropped, ready_offset);
        run_lines(1);
        wait_lines_done(3000);
        if (!dropped) break;
      end
      ring_cycles(STATUS_AGE_RING + 2);
      expect_reg(8'h14, model.frame_drops[7:0]);
      flush_end_by_ready = 0;
    endtask

    // ------------------------------------------------------------
    // Run: line_strobes
    // ------------------------------------------------------------

    task test_line_strobes();
      // Ignored before the first frame_start
      phase = "before the first frame";
      repeat (4) begin
        pulse_line();
        cycles(30);
      end
      if (ignored_strobes != 4) fail("bench: early line_start strobes not ignored");
      expect_counters();
      expect_status(8'h04);

      // Held during the flush, then a second one dropped
      phase = "strobes during the flush";
      feed_sized(60, 0, 3, 3, 6);
      wait_fed(40000, phase);
      frame_go();
      run_lines(4);
      feed_sized(900, 0, 0, 2, 2);
      wait_fed(40000, phase);
      wait_lines_done();
      frame_go();
      cycles(3);
      pulse_line();
      cycles(20);
      pulse_line();

      // Overrun: one held, the rest dropped, the count stops at 255
      phase = "overrun";
      wait_remaining(800);
      ready_hold_low = 1;
      cycles(20);
      expect_counters();
      repeat (300) begin
        pulse_line();
        cycles($urandom_range(2));
      end
      expect_status(8'h09, 8'h0b);
      ready_hold_low = 0;
      wait_lines_done();
      cycles(100);
      if (lines.size() != 0 || model.last_line != 1) fail("held strobe did not start exactly one line");
      expect_counters();

      // A held line_start is discarded by frame_start
      phase = "held strobe and frame_start";
      feed_sized(30, 0, 0, 1, 1);
      wait_fed(40000, phase);
      line_go();
      wait_remaining(300);
      pulse_line();
      frame_go();
      cycles(FLUSH_MAX + 100);
      if (lines.size() != 0 || expected.size() != 0) fail("held line_start survived frame_start");
      run_lines(3);
      wait_quiet();
      expect_counters();

      two_record_lists();
      for (int left = 2; left >= 0; left--) append_at_line_end(left, 0);
      for (int delay = 1; delay <= 3; delay++) append_at_line_end(0, delay);
      wait_quiet();
      expect_counters();
    endtask

    // Four triangles on line 0 put two records in one lane's bucket list and
    // later in its active list. Four more on line 2 then meet the active lists.
    task two_record_lists();
      phase = "two-record lists";
      run_lines(1);
      wait_quiet();
      feed_sized(4, 0, 0, 3, 3);
      wait_fed(20000, phase);
      frame_go();
      run_lines(5);
      wait_lines_done();

      phase = "two-record lists meeting bucket lists";
      feed_sized(4, 0, 0, 3, 3);
      feed_sized(4, 2, 2, 3, 3);
      wait_fed(20000, phase);
      frame_go();
      run_lines(5);
      wait_lines_done();
    endtask

    // A triangle offered as line 0 completes, with line_start one cycle
    // behind it, so that its append meets the start of line 1
    task append_at_line_end(int left, int delay);
      int first_accepted;
      phase = $sformatf("append at the end of line 0, %0d spans left, %0d cycles after", left, delay);
      run_lines(1);
      wait_quiet();
      feed_sized(24, 0, 0, 1, 1);
      wait_fed(20000, phase);
      frame_go();
      wait_flush_over();
      feeder_on = 0;
      line_go();
      wait_remaining(left);
      cycles(delay);
      first_accepted = accepted_total;
      tri_valid = 1;
      tri_data  = sized_triangle(0, 1);
      @(negedge clk);
      line_start = 1;
      @(negedge clk);
      line_start = 0;
      for (int i = 0; i < 4000 && accepted_total == first_accepted; i++) @(negedge clk);
      tri_valid = 0;
      feeder_on = 1;
      run_lines(2);
      wait_lines_done();
      frame_go();
      run_lines(2);
      wait_lines_done();
    endtask

    // ------------------------------------------------------------
    // Run: ring
    // ------------------------------------------------------------

    task test_ring();
      logic [7:0] undefined[$];

      // Every register after reset
      phase = "registers after reset";
      expect_reg(8'h00, 8'h01);
      expect_reg(8'h01, 8'ha1);
      expect_status(8'h04);
      expect_counters();
      undefined = '{8'h02, 8'h03, 8'h0f, 8'h16, 8'h17, 8'h20, 8'h7f, 8'h80, 8'hff};
      foreach (undefined[i]) expect_reg(undefined[i], 8'h00);

      // Packets of other nodes and packets already served pass unchanged
      phase = "pass-through";
      for (int node = 0; node < 16; node++) begin
        if (node == 2) continue;
        ring_bytes('{{4'(node), 4'(8 + $urandom_range(7))}, 8'h00, 8'h00});
        ring_bytes('{{4'(node), 4'($urandom_range(7))}, 8'h01, 8'($urandom())});
      end
      ring_bytes('{8'h2c, 8'h00, 8'h00});
      ring_bytes('{8'h24, 8'h00, 8'h77});
      ring_bytes('{8'h2d, 8'h00, 8'h00, 8'h26, 8'h01, 8'h33, 8'h2f, 8'h00, 8'h00});
      expect_reg(8'h00, 8'h01);

      // Back-to-back packets, with the low header bits forwarded
      phase = "back-to-back";
      ring_bytes('{8'h2b, 8'h00, 8'h00, 8'h21, 8'h00, 8'h99, 8'h33, 8'h00, 8'h00,
                   8'h22, 8'h01, 8'h00, 8'h23, 8'h10, 8'h00, 8'h28, 8'h00, 8'h01,
                   8'h20, 8'h00, 8'hee});
      ring_cycles(30);

      // An idle byte returns the position to the header
      phase = "broken packets";
      ring_bytes('{8'h20, 8'h01});
      ring_bytes('{8'h28});
      ring_bytes('{8'h28, 8'h00});
      ring_bytes('{8'h20, 8'h00, 8'h00});
      ring_cycles(2);

      // Writes to read-only and undefined addresses only set done
      phase = "read-only writes";
      ring_write_reg(8'h01, 8'h55);
      ring_write_reg(8'h15, 8'h55);
      ring_write_reg(8'h40, 8'h55);
      expect_reg(8'h01, 8'ha1);
      expect_reg(8'h15, 8'h00);
      expect_reg(8'h40, 8'h00);

      // Reserved CTRL bits read 0
      phase = "CTRL bits";
      ring_write_reg(8'h00, 8'hff);
      expect_reg(8'h00, 8'h01);
      ring_write_reg(8'h00, 8'h03);
      expect_reg(8'h00, 8'h01);

      // INTAKE_EN at 0 stops intake within the copy time
      phase = "INTAKE_EN";
      feed_sized(600, 0, 3, 4, 4);
      cycles(40);
      ring_write_reg(8'h00, 8'hfe);
      expect_reg(8'h00, 8'h00);
      cycles(400);
      if (feed.size() == 0) fail("bench: intake drained before INTAKE_EN fell");
      expect_status(8'h00);
      ctrl_write_and_wait(1);
      wait_fed(40000, phase);
      expect_status(8'h04);

      // Status in a frame, during a stalled line and during a flush
      phase = "STATUS";
      frame_go();
      wait_quiet();
      expect_status(8'h0c);
      run_lines(5);
      feed_sized(1200, 0, 0, 1, 1);
      wait_fed(40000, phase);
      wait_lines_done();
      frame_go();
      wait_quiet();
      ready_hold_low = 1;
      pulse_line();
      expect_status(8'h09, 8'h0b);
      ready_hold_low = 0;
      line_go();
      wait_lines_done();
      frame_go();
      expect_status(8'h0a, 8'h0a);
      wait_quiet();
      expect_counters();

      // INTAKE_EN toggled while triangles flow
      phase = "INTAKE_EN toggles";
      run_lines(3);
      feed_sized(80, 0, 0, 2, 2);
      feed_gap_pct = 50;
      repeat (4) begin
        ring_cycles($urandom_range(5));
        ctrl_write_and_wait(0);
        ring_cycles($urandom_range(5));
        ctrl_write_and_wait(1);
      end
      wait_fed(40000, phase);
      wait_lines_done();
      frame_go();
      run_lines(3);
      wait_quiet();
      feed_gap_pct = 0;

      // CTRL writes packed together
      for (int gap = 0; gap <= 6; gap++) begin
        ctrl_burst('{8'h00, 8'h01}, gap);
        ctrl_burst('{8'h01, 8'h00}, gap);
        ctrl_burst('{8'h00, 8'h01, 8'h00}, gap);
        ctrl_burst('{8'h00, 8'h00, 8'h01}, gap);
        ctrl_burst('{8'h01, 8'h00, 8'h01}, gap);
      end

      // CTRL writes next to rst_n
      for (int start = 0; start <= 6; start++) begin
        ctrl_near_core_reset(0, start);
        ctrl_near_core_reset(1, start);
      end
      check_traffic("traffic after CTRL writes next to rst_n");
    endtask

    // CTRL writes back to back (gap 0) or with idle ring cycles between
    // them, with the core idle. The core must end with the last value.
    task ctrl_burst(logic [7:0] values[$], int gap);
      bit last;
      phase = $sformatf("CTRL burst of %0d writes, gap %0d", values.size(), gap);
      last  = values[values.size() - 1][0];
      foreach (values[i]) begin
        ring_bytes('{8'h28, 8'h00, values[i]}, 0);
        if (gap > 0) begin
          @(negedge ring_clk);
          ring_in_valid = 0;
          ring_cycles(gap - 1);
        end
      end
      if (gap == 0) begin
        @(negedge ring_clk);
        ring_in_valid = 0;
      end

      if (last) begin
        wait_ready_until(ctrl_write_time + CTRL_COPY_RING * RING_PERIOD + 2 * period, phase);
      end else begin
        ring_cycles(CTRL_COPY_RING + 20);
        if (tri_ready !== 1'b0) fail("tri_ready high after INTAKE_EN was last written 0");
      end
      expect_reg(8'h00, {7'b0, last});
      if (!last) ctrl_write_and_wait(1);
    endtask

    // A CTRL write whose packet starts the given number of ring cycles before
    // a minimum-length rst_n, with the opposite value in CTRL ahead of it
    task ctrl_near_core_reset(bit value, int start);
      phase = $sformatf("CTRL %0d, rst_n %0d ring cycles into its packet", value, start);
      ctrl_write_and_wait(!value);
      fork
        ring_write_reg(8'h00, {7'b0, value});
        begin
          repeat (start) @(posedge ring_clk);
          #(period * 0.7 + start * 1.3);
          core_reset_pulse();
        end
      join
      // The data byte can land up to three ring cycles after the release
      if (value) begin
        wait_ready(READY_AFTER_RST + int'((3 + CTRL_COPY_RING) * RING_PERIOD / period), phase);
      end else begin
        cycles(READY_AFTER_RST + 100);
        if (tri_ready !== 1'b0) fail("tri_ready high after INTAKE_EN was last written 0");
        ctrl_write_and_wait(1);
      end
      expect_reg(8'h00, 8'h01);
    endtask

    // ------------------------------------------------------------
    // Runs: core_reset, ring_reset, reset_sweep
    // ------------------------------------------------------------

    // A loaded frame with a line in progress, for a reset to cut
    task start_traffic(int count);
      feed_sized(count, 0, 0, 3, 8);
      wait_fed(40000, "traffic load");
      frame_go();
      line_go();
    endtask

    // A short frame after a reset: triangles, strobes and exact spans
    task check_traffic(string where);
      phase = where;
      feed_sized(30, 0, 0, 3, 3);
      wait_fed(20000, where);
      frame_go();
      run_lines(5);
      wait_lines_done();
    endtask

    // rst_n alone in mid-traffic, with tri_valid and a ring packet in the first
    // cycle after release, after some number of CTRL writes (DR-5)
    task core_reset_mid_traffic(int writes, int when);
      record_t first;
      phase = $sformatf("rst_n after %0d writes, case %0d", writes, when);
      for (int i = 0; i < writes; i++) ring_write_reg(8'h00, 8'h01);
      ring_cycles(12);
      start_traffic(400);
      case (when)
        0: wait_remaining(200);
        1: begin
          ready_hold_low = 1;
          cycles(200);
        end
        default: begin
          line_go();
          cycles(3);
          frame_go();
          cycles(50);
        end
      endcase
      feed.delete();
      @(negedge clk);
      #(period * 0.3);
      feeder_on = 0;
      core_reset_assert();
      #(RESET_MIN);
      ready_hold_low = 0;
      first     = sized_triangle(0, 1);
      tri_valid = 1;
      tri_data  = first;
      rst_n     = 1;
      fork
        begin
          ring_in_valid = 1;
          ring_in_data  = 8'h20;
          ring_bytes('{8'h00, 8'h00});
        end
      join_none
      for (int i = 0; i < READY_AFTER_RST + 10 && last_accept_edge != edge_count; i++) @(negedge clk);
      tri_valid = 0;
      feeder_on = 1;
      expect_status(8'h04);
      expect_counters();
      check_traffic("traffic after rst_n");
    endtask

    task test_core_reset();
      realtime offsets[7] = '{-0.5, -0.1, -0.01, 0.0, 0.01, 0.1, 0.5};
      core_reset_mid_traffic(2, 0);
      core_reset_mid_traffic(1, 1);
      core_reset_mid_traffic(4, 2);
      core_reset_mid_traffic(3, 0);

      // INTAKE_EN at 0 survives a core reset, after an odd and an even count
      for (int writes = 1; writes <= 2; writes++) begin
        phase = $sformatf("INTAKE_EN 0 after %0d writes", writes);
        if (writes == 2) ring_write_reg(8'h00, 8'h00);
        ctrl_write_and_wait(0);
        cycles(20);
        core_reset_pulse();
        cycles(READY_AFTER_RST + 200);
        ctrl_write_and_wait(1);
        check_traffic("traffic after INTAKE_EN");
      end

      // CTRL written while rst_n is held low
      for (int lead = 0; lead <= 4; lead += 2) begin
        ctrl_in_long_reset(0, lead);
        ctrl_in_long_reset(1, lead);
      end
      check_traffic("traffic after CTRL writes during rst_n");

      // rst_n during the bucket clear that follows rst_n
      phase = "rst_n during the bucket clear";
      core_reset_pulse();
      cycles(200);
      core_reset_pulse(RESET_MIN * 2);
      wait_ready(READY_AFTER_RST + 10, phase);
      check_traffic("traffic after repeated rst_n");
      expect_counters();

      status_across_core_reset(1);
      status_across_core_reset(0);
      check_traffic("traffic after status reads");
      expect_counters();

      // rst_n before, at and after the edge that registers a STATUS read
      core_reset_pulse();
      wait_ready(READY_AFTER_RST + 10, "rst_n before the STATUS reads");
      foreach (offsets[i]) status_read_at_reset(offsets[i]);
      expect_status(8'h04);
      check_traffic("traffic after STATUS reads across rst_n");
      expect_counters();
    endtask

    // rst_n held for longer than the copy time, with a CTRL write of the
    // opposite value inside it whose data byte comes the given number of ring
    // cycles before the release
    task ctrl_in_long_reset(bit value, int lead);
      phase = $sformatf("CTRL %0d written %0d ring cycles before a long rst_n ends", value, lead);
      ctrl_write_and_wait(!value);
      core_reset_assert();
      ring_cycles(CTRL_COPY_RING + 5);
      ring_write_reg(8'h00, {7'b0, value});
      ring_cycles(lead);
      #(period * 1.3);
      rst_n = 1;
      if (value) begin
        wait_ready(READY_AFTER_RST + 10, phase);
      end else begin
        cycles(READY_AFTER_RST + 100);
        if (tri_ready !== 1'b0) fail("tri_ready high after INTAKE_EN was last written 0");
        ctrl_write_and_wait(1);
      end
      expect_reg(8'h00, 8'h01);
    endtask

    // A frame that leaves every status register non-zero: lines started, a
    // frame_start and a line_start dropped during the flush
    task status_nonzero();
      phase = "status before rst_n";
      feed_sized(40, 0, 2, 4, 4);
      wait_fed(20000, phase);
      frame_go();
      run_lines(3);
      frame_go();
      cycles(1);
      pulse_frame();
      pulse_line();
      pulse_line();
      run_lines(6);
      wait_quiet();
      if (model.line_drops == 0 || model.frame_drops == 0 || model.last_started == 0)
        fail("bench: status registers not all non-zero before rst_n");
      expect_counters();
      expect_status(8'h0c, 8'h0b);
    endtask

    // Every status register once the core reset is older than the snapshot
    // age: in a long reset and just after it, or after a minimum-length one
    task expect_status_cleared();
      for (int address = 8'h10; address <= 8'h15; address++) expect_reg(8'(address), 8'h00);
    endtask

    task status_across_core_reset(bit long_reset);
      status_nonzero();
      if (long_reset) begin
        phase = "status during rst_n";
        core_reset_assert();
        ring_cycles(STATUS_AGE_RING + 1);
        expect_status_cleared();
        rst_n = 1;
        phase = "status just after rst_n";
        expect_status_cleared();
      end else begin
        phase = "status after a minimum rst_n";
        core_reset_pulse();
        ring_cycles(STATUS_AGE_RING - 3);
        expect_status_cleared();
      end
      wait_ready(READY_AFTER_RST + 10, phase);
    endtask

    // ring_rst_n alone: the core keeps running and CTRL returns to 0x01 (DR-5).
    // A packet is offered at the first edge after release, or at the third,
    // the first whose byte is not discarded.
    task ring_reset_case(int writes, bit intake_before, bit header_first);
      phase = $sformatf("ring_rst_n after %0d writes, INTAKE_EN %0d", writes, intake_before);
      for (int i = 1; i < writes; i++) ring_write_reg(8'h00, {7'b0, ~intake_before});
      ring_write_reg(8'h00, {7'b0, intake_before});
      ring_cycles(12);
      if (intake_before) start_traffic(300);
      fork
        ring_bytes('{8'h20, 8'h01, 8'h00, 8'h20, 8'h00, 8'h00, 8'h30, 8'h00, 8'h00, 8'h28, 8'h03, 8'h01});
      join_none
      ring_cycles(4);
      #(13.1);
      ring_reset_assert();
      #(RESET_MIN);
      if (header_first) begin
        ring_in_valid = 1;
        ring_in_data  = 8'h20;
        ring_reset_release();
        ring_bytes('{8'h00, 8'h45});
      end else begin
        ring_reset_release();
        ring_cycles(1);
        ring_bytes('{8'h20, 8'h00, 8'h00});
      end
      ring_cycles(2);
      if (!intake_before)
        wait_ready_until(ring_release_time + CTRL_COPY_RING * RING_PERIOD + 2 * period, "CTRL after ring reset");
      expect_reg(8'h00, 8'h01);
      wait_lines_done();
      check_traffic("traffic after ring_rst_n");
    endtask

    task test_ring_reset();
      int      staggers[5] = '{-4, -1, 0, 1, 4};
      realtime offsets[7]  = '{-2.0, -0.3, -0.01, 0.0, 0.01, 0.3, 2.0};
      ring_reset_case(2, 1, 1);
      ring_reset_case(1, 0, 0);
      ring_reset_case(2, 0, 1);
      ring_reset_case(3, 1, 0);
      expect_counters();

      foreach (staggers[i]) begin
        reset_inside_reset(0, staggers[i]);
        reset_inside_reset(1, staggers[i]);
      end
      check_traffic("traffic after nested resets");
      expect_counters();

      // The first ring_clk edge of a ring reset before, at and after the
      // core's capture of the held CTRL value
      foreach (offsets[i]) ring_reset_at_capture(offsets[i]);
      check_traffic("traffic after ring resets at the capture");
      expect_counters();
    endtask

    // One reset held long with the other asserted inside it. The inner one
    // ends the given number of ring cycles after the outer one (before it
    // when negative). INTAKE_EN was 0, so tri_ready rising shows that the
    // core has the reset value of CTRL.
    task reset_inside_reset(bit ring_outer, int stagger);
      phase = $sformatf("%s inside a long %s, released %0d ring cycles apart",
                        ring_outer ? "rst_n" : "ring_rst_n", ring_outer ? "ring_rst_n" : "rst_n", stagger);
      ctrl_write_and_wait(0);
      if (ring_outer) ring_reset_assert();
      else core_reset_assert();
      ring_cycles(CTRL_COPY_RING + 5);
      if (ring_outer) core_reset_assert();
      else ring_reset_assert();
      ring_cycles(4);
      #(3.1);
      if (stagger < 0) begin
        if (ring_outer) rst_n = 1;
        else ring_reset_release();
        ring_cycles(-stagger);
      end
      if (ring_outer) ring_reset_release();
      else rst_n = 1;
      if (stagger >= 0) begin
        ring_cycles(stagger);
        if (ring_outer) rst_n = 1;
        else ring_reset_release();
      end
      wait_ready(READY_AFTER_RST + 10, phase);
      expect_reg(8'h00, 8'h01);
    endtask

    // ------------------------------------------------------------
    // Resets at a crossing's sampling edge
    // ------------------------------------------------------------

    // A STATUS read with rst_n falling offset ns from the ring_clk edge that
    // registers the read's data byte. After a core reset and one frame_start
    // STATUS is 0x0c (frame started, tri_ready), so a byte with one of the
    // two bits cleared shows. The byte must be the value before the reset or
    // the reset value.
    task status_read_at_reset(realtime offset);
      logic [7:0] got;
      int         reads_before;
      phase = $sformatf("STATUS read with rst_n %0.3f ns from its data byte's edge", offset);
      frame_go();
      ring_cycles(STATUS_AGE_RING + 2);
      if (tri_ready !== 1'b1) fail("bench: tri_ready low before the STATUS read");

      reads_before = ring_reads.size();
      fork
        ring_bytes('{8'h20, 8'h10, 8'h5A});
        begin
          repeat (3) @(negedge ring_clk);
          #(RING_PERIOD / 2.0 + offset);
          core_reset_assert();
          #(RESET_MIN);
          rst_n = 1;
        end
      join
      ring_cycles(2);

      if (ring_reads.size() <= reads_before) begin
        fail("no read data returned for STATUS across rst_n");
      end else begin
        got = ring_reads[reads_before];
        if (timed_run) $display("SWEEP status %0d %h", longint'(offset * 1000.0), got);
        if (got !== 8'h0c && got !== 8'h00)
          fail($sformatf("STATUS read across rst_n returned %h, neither 0c nor 00", got));
      end
      wait_ready(READY_AFTER_RST + 10, phase);
    endtask

    // First rising clk edge at or after a time
    function realtime clk_edge_from(realtime when);
      realtime first;
      first = 1.0 + period / 2.0;
      if (when <= first) return first;
      return first + $ceil((when - first) / period) * period;
    endfunction

    // CTRL written 0x02 (INTAKE_EN 0, and CULL_EN 1 in the ECO revision),
    // then rst_n, inside which the ring side starts a transfer of the held
    // value, and ring_rst_n three clk cycles after rst_n rises. The core
    // takes the held value at the fifth clk edge after the release. The ring
    // clock is stretched once, so that the first ring_clk edge of the ring
    // reset comes offset ns after that edge. Ports only show that CTRL and
    // the core's copy end at the reset value.
    task ring_reset_at_capture(realtime offset);
      realtime start;
      realtime nominal;
      realtime capture;
      realtime release_at;
      phase = $sformatf("ring_rst_n with its first ring_clk edge %0.3f ns from the core's capture", offset);
      ring_write_reg(8'h00, 8'h02);
      ring_cycles(CTRL_COPY_RING + 2);

      @(posedge ring_clk);
      start        = $realtime;
      nominal      = start + 6 * RING_PERIOD;
      capture      = clk_edge_from(nominal - offset);
      ring_stretch = capture + offset - nominal;
      release_at   = capture - (CAPTURE_EDGE - 0.5) * period;
      #(release_at - COPY_RESET - start);
      core_reset_assert();
      #(COPY_RESET);
      rst_n = 1;
      #(RING_RESET_LAG * period);
      ring_reset_assert();
      #(RESET_MIN);
      ring_reset_release();
      if (timed_run) $display("SWEEP ring %0d", longint'(offset * 1000.0));

      wait_ready(READY_AFTER_RST + 10, phase);
      expect_reg(8'h00, 8'h01);
    endtask

    // Resets at the minimum length at every point of a CTRL transfer: fine
    // steps over the first two ring cycles, then one per ring cycle (DR-5)
    task test_reset_sweep();
      bit      value;
      realtime offset;
      for (int kind = 0; kind < 4; kind++) begin
        for (int step = 0; step < 18; step++) begin
          phase  = $sformatf("reset kind %0d step %0d", kind, step);
          value  = (step % 2 == 0);
          offset = (step < 8) ? step * period * 1.55 + kind * 0.9 : (step - 6) * RING_PERIOD + step * 3.7 + kind;
          if (value) ring_write_reg(8'h00, 8'h00);
          ring_bytes('{8'h28, 8'h00, {7'b0, value}}, 0);
          @(posedge ring_clk);
          fork
            begin
              @(negedge ring_clk);
              ring_in_valid = 0;
            end
          join_none
          #(offset);
          case (kind)
            0:       core_reset_pulse();
            1:       ring_reset_pulse();
            2:       both_reset_pulse(period * 1.5, 0);
            default: both_reset_pulse(RING_PERIOD * 0.7, 1);
          endcase
          ring_cycles(3);
          if (kind == 0 && !value) begin
            cycles(READY_AFTER_RST + 50);
            ctrl_write_and_wait(1);
          end else if (kind == 1) begin
            wait_ready_until(ring_release_time + CTRL_COPY_RING * RING_PERIOD + 2 * period,
                             "CTRL copy after ring reset");
          end else begin
            wait_ready(READY_AFTER_RST + 10, phase);
          end
          expect_reg(8'h00, 8'h01);
        end
        check_traffic($sformatf("traffic after reset kind %0d", kind));
      end
      expect_counters();
    endtask

    // ------------------------------------------------------------
    // Runs: timed_status_reset, timed_ring_reset
    // ------------------------------------------------------------

    // The two cases above swept in steps of sweep_step ns from sweep_from to
    // sweep_to, for a netlist run with delays and timing checks
    task test_timed_status_reset();
      core_reset_pulse();
      wait_ready(READY_AFTER_RST + 10, "rst_n before the sweep");
      for (realtime offset = sweep_from; offset <= sweep_to + sweep_step / 2.0; offset += sweep_step)
        status_read_at_reset(offset);
      expect_status(8'h04);
      check_traffic("traffic after the sweep");
      expect_counters();
    endtask

    task test_timed_ring_reset();
      for (realtime offset = sweep_from; offset <= sweep_to + sweep_step / 2.0; offset += sweep_step)
        ring_reset_at_capture(offset);
      check_traffic("traffic after the sweep");
      expect_counters();
    endtask

    // ------------------------------------------------------------
    // Run: random
    // ------------------------------------------------------------

    // Random frames of random length with backpressure, overrun strobes,
    // early frame_start strobes, INTAKE_EN toggles and ring reads
    task test_random();
      int length;
      int count;
      bit ended_early;
      line_gap_max = 40;
      for (int round = 0; round < 16; round++) begin
        phase  = $sformatf("round %0d", round);
        length = 6 + $urandom_range(30);
        count  = 20 + $urandom_range(300);
        feed_gap_pct      = $urandom_range(50);
        feed_withdraw_pct = $urandom_range(1) * 10;
        feed.delete();
        for (int i = 0; i < count; i++) begin
          if ($urandom_range(9) == 0) feed.push_back(wild_triangle(i * length / count, i * length / count));
          else feed.push_back(random_triangle(i * length / count, i * length / count, 0, 10));
        end
        wait_flush_over();
        wait_lines_done();
        if ($urandom_range(3) == 0) pulse_frame_and_line();
        else pulse_frame();
        ended_early = 0;
        for (int line = 0; line < length; line++) begin
          ready_pct = ($urandom_range(2) == 0) ? 100 : 10 + $urandom_range(90);
          line_go();
          case ($urandom_range(11))
            0: if (lines.size() > 0 && lines[0].started && lines[0].remaining > 8) begin
              ready_hold_low = 1;
              cycles(10 + $urandom_range(40));
              repeat (1 + $urandom_range(3)) pulse_line();
              ready_hold_low = 0;
            end
            1: if (line > 2 && edge_count > flush_over_edge) begin
              wait_remaining($urandom_range(12));
              pulse_frame();
              ended_early = 1;
              break;
            end
            2: expect_reg(8'h01, 8'ha1);
            3: begin
              ctrl_write_and_wait(0);
              cycles($urandom_range(100));
              ctrl_write_and_wait(1, 0);
            end
            default: ;
          endcase
        end
        if (!ended_early) begin
          wait_lines_done();
          wait_fed(40000, phase);
        end
      end
      phase = "closing";
      feed.delete();
      wait_quiet();
      ready_pct = 100;
      frame_go();
      wait_quiet();
      expect_counters();
    endtask

  endclass

  // ------------------------------------------------------------
  // Main
  // ------------------------------------------------------------

  // A swept run takes about 8 us of simulated time a step
  function automatic longint watchdog_ns(string name);
    if (name == "workload") return 3_000_000;
    if (name.substr(0, 5) == "timed_") return 1_000_000 + longint'((sweep_to - sweep_from) / sweep_step) * 10_000;
    return 1_500_000;
  endfunction

  initial begin
    longint       limit_ns;
    atl_sequences sequences;
    #0.5;
    limit_ns = watchdog_ns(test_name);
    fork
      begin
        #(limit_ns);
        fail($sformatf("watchdog: run still going after %0d ns", limit_ns));
        finish_bench();
      end
    join_none

    sequences = new();
    sequences.power_on(test_name == "reset_sweep");
    case (test_name)
      "workload":           sequences.test_workload();
      "backpressure":       sequences.test_backpressure();
      "stores_full":        sequences.test_stores_full();
      "extremes":           sequences.test_extremes();
      "early_frame":        sequences.test_early_frame();
      "line_strobes":       sequences.test_line_strobes();
      "ring":               sequences.test_ring();
      "core_reset":         sequences.test_core_reset();
      "ring_reset":         sequences.test_ring_reset();
      "reset_sweep":        sequences.test_reset_sweep();
      "random":             sequences.test_random();
      "timed_status_reset": sequences.test_timed_status_reset();
      "timed_ring_reset":   sequences.test_timed_ring_reset();
      default:              fail($sformatf("unknown test %s", test_name));
    endcase
    phase = "end";
    sequences.wait_quiet();
    sequences.cycles(20);
    if (expected.size() != 0) fail($sformatf("%0d spans never came", expected.size()));
    finish_bench();
  end

endmodule
