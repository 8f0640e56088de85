// ============================================================================
// atl_line_ctrl.sv
// Line and frame control with the bucket memories
// ============================================================================

module atl_line_ctrl #(
  parameter int LANES = 3
) (
  input  logic               clk,
  input  logic               rst_n,

  // Strobes at the west pins
  input  logic               line_start,
  input  logic               frame_start,
  output logic               frame_start_q,

  // Lanes
  output logic               line_go,
  output logic [9:0]         line_num,
  output logic [LANES-1:0]   bucket_valid,
  output logic [LANES*9-1:0] bucket_head,
  output logic               abort,
  output logic               flush,
  output logic               flush_frame,
  input  logic [LANES-1:0]   busy,

  // Merge
  input  logic               line_done,

  // Intake
  output logic               frame,
  output logic               line_any,
  output logic               all_started,
  output logic               flushing,
  output logic               clear_done,
  input  logic               append_req,
  input  logic               append_first,
  input  logic               append_done,
  output logic               append_grant,
  input  logic               bucket_en,
  input  logic               bucket_we,
  input  logic               bucket_odd,
  input  logic [8:0]         bucket_addr,
  input  logic [63:0]        bucket_din,
  input  logic [63:0]        bucket_bm,
  output logic [63:0]        bucket_rdata,

  // Status
  output logic               line_active,
  output logic               frame_seen,
  output logic [7:0]         line_drops,
  output logic [7:0]         frame_drops,
  output logic [7:0]         frames
);

  typedef enum logic [2:0] {
    S_CLEAR,
    S_IDLE,
    S_READ,
    S_ZERO,
    S_GO,
    S_LINE,
    S_DRAIN,
    S_FLUSH
  } state_t;

  state_t      state;
  logic        line_start_q;
  logic        held;
  logic [8:0]  clear_address;
  logic        skip_even;
  logic        flush_clear;
  logic        flush_issued;
  logic        flush_tail;
  logic        flushing_q;
  logic        line_done_q;

  logic        frame_accept;
  logic        frame_drop;
  logic        line_valid;
  logic        lanes_idle;
  logic        start_line;
  logic        grant_now;
  logic        clear_last;
  logic        drained;
  logic        flush_steps_done;
  logic        append_pending;
  logic [9:0]  line_next;
  logic [8:0]  clear_from;

  // ==========================================================================
  // Pin registers
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_start_q  <= 1'b0;
      frame_start_q <= 1'b0;
    end else begin
      line_start_q  <= line_start;
      frame_start_q <= frame_start;
    end
  end

  // ==========================================================================
  // Decisions
  // ==========================================================================

  // tri_ready rises one edge after the flush ends, so a strobe sampled at
  // that edge still falls inside the flush as the pins show it.
  assign frame_accept = frame_start_q && !flushing && !flushing_q;
  assign frame_drop   = frame_start_q && (flushing || flushing_q);

  // A strobe at the same edge as an accepted frame_start starts line 0.
  assign line_valid = line_start_q && (frame_accept || (frame_seen && !all_started));

  assign lanes_idle = ~|busy;
  assign clear_last = clear_address == 9'd511;
  assign line_next  = line_any ? line_num + 10'd1 : 10'd0;

  assign start_line = state == S_IDLE && held && !frame_start_q && !flushing
                   && !append_grant && !append_first && lanes_idle;

  // A triangle held across a frame_start belongs to the new frame and goes
  // ahead of a held line start, so that line 0 sees it. Its append is the
  // last step of the flush (interface, Frame flush, step 4), so it is also
  // granted in the flush's tail.
  assign grant_now = state == S_IDLE && !append_grant && append_req
                  && (flush_tail || (!frame_start_q && !flushing && (append_first || !held)));

  // Word of the first line not started, (line_num + 1) / 2
  assign clear_from = line_num[9:1] + {8'd0, line_num[0]};

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_CLEAR;
    end else begin
      case (state)
        S_CLEAR: begin
          if (clear_last) begin
            state <= (flushing && !flush_issued) ? S_DRAIN : S_IDLE;
          end
        end
        S_IDLE: begin
          if (frame_accept) begin
            state <= S_DRAIN;
          end else if (start_line) begin
            state <= S_READ;
          end
        end
        S_READ: begin
          state <= S_ZERO;
        end
        S_ZERO: begin
          state <= S_GO;
        end
        S_GO: begin
          state <= (flushing || frame_accept) ? S_DRAIN : S_LINE;
        end
        S_LINE: begin
          if (frame_accept) begin
            state <= S_DRAIN;
          end else if (line_done_q) begin
            state <= S_IDLE;
          end
        end
        S_DRAIN: begin
          if (drained) begin
            state <= S_FLUSH;
          end
        end
        default: begin
          state <= flush_clear ? S_CLEAR : S_IDLE;
        end
      endcase
    end
  end

  assign line_active = state == S_READ || state == S_ZERO || state == S_GO || state == S_LINE;
  assign drained     = state == S_DRAIN && !abort && lanes_idle && !append_grant;

  // Lane strobes. The flush pair has flops of its own, since each bit
  // reaches every record of the three free maps.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_go     <= 1'b0;
      abort       <= 1'b0;
      flush       <= 1'b0;
      flush_frame <= 1'b0;
      line_done_q <= 1'b0;
    end else begin
      flush       <= drained;
      if (frame_accept) begin
        flush_frame <= frame;
      end
      line_go     <= state == S_ZERO && !flushing && !frame_start_q;
      abort       <= frame_accept && ((state == S_LINE && !line_done_q) || (state == S_GO && line_go));
      line_done_q <= line_done;
    end
  end

  // Append grant
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      append_grant <= 1'b0;
    end else if (append_grant) begin
      append_grant <= !append_done;
    end else begin
      append_grant <= grant_now;
    end
  end

  // ==========================================================================
  // Frame and line counters
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame       <= 1'b0;
      frame_seen  <= 1'b0;
      line_num    <= 10'd0;
      line_any    <= 1'b0;
      all_started <= 1'b1;
    end else if (frame_accept) begin
      frame       <= !frame;
      frame_seen  <= 1'b1;
      line_any    <= 1'b0;
      all_started <= 1'b0;
    end else if (start_line) begin
      line_num    <= line_next;
      line_any    <= 1'b1;
      all_started <= line_next == 10'd1023;
    end
  end

  // Held line start, one deep
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else if (frame_accept) begin
      held <= line_start_q;
    end else if (start_line) begin
      held <= line_valid;
    end else if (line_valid) begin
      held <= 1'b1;
    end
  end

  // Status counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_drops  <= 8'd0;
      frame_drops <= 8'd0;
      frames      <= 8'd0;
    end else begin
      if (line_valid && held && !start_line && !frame_accept && line_drops != 8'hFF) begin
        line_drops <= line_drops + 8'd1;
      end
      if (frame_drop && frame_drops != 8'hFF) begin
        frame_drops <= frame_drops + 8'd1;
      end
      if (frame_accept) begin
        frames <= frames + 8'd1;
      end
    end
  end

  // ==========================================================================
  // Flush and clear
  // ==========================================================================

  // Clearing starts at the first line that had not started. Its even word
  // is skipped when that line is odd, since the even line below it started.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flushing_q <= 1'b0;
    end else begin
      flushing_q <= flushing;
    end
  end

  // The flush ends only after a triangle accepted before the strobe has
  // been appended, so that a frame_start during that append is dropped.
  assign flush_steps_done = (state == S_FLUSH && !flush_clear) || (state == S_CLEAR && clear_last && flush_issued);
  assign append_pending   = append_first || append_grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flushing     <= 1'b0;
      flush_issued <= 1'b0;
      flush_clear  <= 1'b0;
      flush_tail   <= 1'b0;
    end else if (frame_accept) begin
      flushing     <= 1'b1;
      flush_clear  <= !all_started;
    end else if (flush_steps_done || flush_tail) begin
      flushing     <= append_pending;
      flush_tail   <= append_pending;
      flush_issued <= 1'b0;
    end else if (state == S_FLUSH) begin
      flush_issued <= 1'b1;
    end
  end

  // A frame_start during the clear after reset finds every line started,
  // so it never moves the clear address.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_address <= 9'd0;
      skip_even     <= 1'b0;
    end else if (frame_accept && !all_started) begin
      clear_address <= line_any ? clear_from : 9'd0;
      skip_even     <= line_any && !line_num[0];
    end else if (state == S_CLEAR) begin
      clear_address <= clear_address + 9'd1;
      skip_even     <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_done <= 1'b0;
    end else if (state == S_CLEAR && clear_last) begin
      clear_done <= 1'b1;
    end
  end

  // ==========================================================================
  // Bucket memories
  // ==========================================================================

  logic        own_read;
  logic        own_zero;
  logic        own_clear;
  logic        even_en;
  logic        odd_en;
  logic        mem_we;
  logic [8:0]  mem_addr;
  logic [63:0] mem_din;
  logic [63:0] mem_bm;
  logic [63:0] even_dout;
  logic [63:0] odd_dout;
  logic        read_odd;

  assign own_read  = state == S_READ;
  assign own_zero  = state == S_ZERO;
  assign own_clear = state == S_CLEAR;

  // Intake owns both memories while it holds the grant.
  always_comb begin
    if (append_grant) begin
      even_en  = bucket_en && !bucket_odd;
      odd_en   = bucket_en && bucket_odd;
      mem_we   = bucket_we;
      mem_addr = bucket_addr;
      mem_din  = bucket_din;
      mem_bm   = bucket_bm;
    end else begin
      even_en  = ((own_read || own_zero) && !line_num[0]) || (own_clear && !skip_even);
      odd_en   = ((own_read || own_zero) && line_num[0]) || own_clear;
      mem_we   = own_zero || own_clear;
      mem_addr = own_clear ? clear_address : line_num[9:1];
      mem_din  = 64'd0;
      mem_bm   = {64{1'b1}};
    end
  end

  atl_sram_512x64 u_bucket_even (
    .clk  (clk),
    .en   (even_en),
    .we   (mem_we),
    .addr (mem_addr),
    .din  (mem_din),
    .bm   (mem_bm),
    .dout (even_dout)
  );

  atl_sram_512x64 u_bucket_odd (
    .clk  (clk),
    .en   (odd_en),
    .we   (mem_we),
    .addr (mem_addr),
    .din  (mem_din),
    .bm   (mem_bm),
    .dout (odd_dout)
  );

  // Memory of the last read, whose data the output registers hold until
  // the next read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_odd <= 1'b0;
    end else if (append_grant && bucket_en && !bucket_we) begin
      read_odd <= bucket_odd;
    end else if (own_read) begin
      read_odd <= line_num[0];
    end
  end

  assign bucket_rdata = read_odd ? odd_dout : even_dout;

  for (genvar k = 0; k < LANES; k++) begin : g_bucket
    assign bucket_valid[k]       = bucket_rdata[19*k + 18];
    assign bucket_head[9*k +: 9] = bucket_rdata[19*k +: 9];
  end

endmodule
