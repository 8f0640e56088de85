// ============================================================================
// atl_list.sv
// Lane loop with list merge, credits and links
// ============================================================================

module atl_list (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         line_go,
  input  logic         bucket_valid,
  input  logic [8:0]   bucket_head,
  input  logic         abort,
  input  logic         flush,
  output logic         busy,

  input  logic         rec_write,
  input  logic [8:0]   rec_index,
  input  logic [63:0]  rec_word0,
  input  logic         link_write,
  input  logic [8:0]   link_index,
  input  logic [8:0]   link_next,

  output logic         word_en,
  output logic         word_we,
  output logic [8:0]   word_addr,
  output logic [63:0]  word_din,
  output logic [63:0]  word_bm,
  input  logic [63:0]  word_dout,

  output logic         emit_record,
  output logic         emit_marker,
  output logic [8:0]   emit_index,
  output logic [11:0]  emit_seq,
  output logic [11:0]  emit_top,
  output logic [11:0]  emit_bottom,
  output logic [7:0]   emit_dr,
  output logic [7:0]   emit_dg,

  input  logic         s2_record,
  input  logic         s2_marker,
  input  logic [8:0]   s2_index,
  input  logic         retire,
  input  logic         pipe_busy,
  input  logic         popped
);

  // --------------------------------------------------------------------------
  // Walk state
  // --------------------------------------------------------------------------

  logic        walking;
  logic        loop_phase;
  logic        start;
  logic        aborting;
  logic        bucket_pending;
  logic        single;
  logic        cand_valid;
  logic        held_valid;
  logic [8:0]  cand_index;
  logic [8:0]  bucket_index;
  logic [2:0]  credits;
  logic        loop_cycle;

  assign loop_cycle = walking && loop_phase;

  // --------------------------------------------------------------------------
  // Candidate and held record
  // --------------------------------------------------------------------------

  logic [61:0] held_word;
  logic [8:0]  held_index;
  logic [8:0]  cand_next;
  logic        cand_end;
  logic [11:0] cand_seq;
  logic [8:0]  held_next;
  logic        held_end;
  logic [11:0] held_seq;
  logic [11:0] seq_gap;
  logic        cand_first;

  assign cand_next = word_dout[24:16];
  assign cand_end  = word_dout[25];
  assign cand_seq  = word_dout[37:26];
  assign held_next = held_word[24:16];
  assign held_end  = held_word[25];
  assign held_seq  = held_word[37:26];

  // Sequence numbers compare modulo 4,096, and two live ones never match.
  assign seq_gap    = held_seq - cand_seq;
  assign cand_first = !seq_gap[11];

  // --------------------------------------------------------------------------
  // Loop cycle decisions
  // --------------------------------------------------------------------------

  logic emit_cand;
  logic emit_held;
  logic take_cand;
  logic send_marker;
  logic read_held;
  logic read_bucket;
  logic read_cand;
  logic read_any;
  logic needs_credit;
  logic go;
  logic advance;
  logic [8:0] read_addr;

  assign emit_cand   = held_valid && cand_valid && !single && cand_first;
  assign emit_held   = held_valid && !emit_cand;
  assign take_cand   = cand_valid && (!held_valid || emit_held);
  assign send_marker = !held_valid && !cand_valid && !(start && (!held_end || bucket_pending));

  // At the line start the held word carries the active head in its next field.
  assign read_held   = (start && !held_end)
                     || (emit_cand && cand_end && !held_end)
                     || (emit_held && cand_valid && !single && !held_end);
  assign read_bucket = bucket_pending && ((start && held_end) || (cand_valid && !held_valid));
  assign read_cand   = !cand_end
                     && ((cand_valid && !held_valid && !bucket_pending)
                         || emit_cand
                         || (emit_held && cand_valid && (single || held_end)));
  assign read_any    = read_held || read_bucket || read_cand;

  assign read_addr = read_cand ? cand_next : (read_held ? held_next : bucket_index);

  // A loop cycle that emits waits for a credit, and the candidate waits
  // meanwhile in the word-0 pin register, which no write disturbs.
  assign needs_credit = emit_cand || emit_held || send_marker;
  assign go           = !needs_credit || credits != 3'd0;
  assign advance      = loop_cycle && go;

  // --------------------------------------------------------------------------
  // Walk registers
  // --------------------------------------------------------------------------

  logic single_next;

  assign single_next = single
                    || (cand_valid && !held_valid && !bucket_pending)
                    || (emit_cand && cand_end)
                    || (emit_held && cand_valid && held_end);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walking        <= 1'b0;
      loop_phase     <= 1'b0;
      start          <= 1'b0;
      bucket_pending <= 1'b0;
      single         <= 1'b0;
      cand_valid     <= 1'b0;
      held_valid     <= 1'b0;
      emit_record    <= 1'b0;
      emit_marker    <= 1'b0;
    end else if (abort) begin
      walking        <= 1'b0;
      emit_record    <= 1'b0;
      emit_marker    <= 1'b0;
    end else if (line_go) begin
      walking        <= 1'b1;
      loop_phase     <= 1'b1;
      start          <= 1'b1;
      bucket_pending <= bucket_valid;
      single         <= 1'b0;
      cand_valid     <= 1'b0;
      held_valid     <= 1'b0;
      emit_record    <= 1'b0;
      emit_marker    <= 1'b0;
    end else begin
      loop_phase  <= !loop_phase;
      emit_record <= advance && (emit_cand || emit_held);
      emit_marker <= advance && send_marker;

      if (advance) begin
        walking        <= !send_marker;
        start          <= 1'b0;
        bucket_pending <= bucket_pending && !read_bucket;
        single         <= single_next;
        cand_valid     <= read_any;
        held_valid     <= emit_cand || take_cand;
      end
    end
  end

  // No reset: read only behind cand_valid or bucket_pending
  always_ff @(posedge clk) begin
    if (line_go) begin
      bucket_index <= bucket_head;
    end
    if (advance) begin
      cand_index <= read_addr;
    end
  end

  // --------------------------------------------------------------------------
  // Held record
  // --------------------------------------------------------------------------

  logic held_clk;
  logic act_valid;
  logic [8:0] act_head;

  atl_clock_gate u_gate_held (
    .clk     (clk),
    .en      (line_go || loop_cycle),
    .scan_en (scan_en),
    .gclk    (held_clk)
  );

  // No reset: used only while held_valid, or at a line start as loaded
  always_ff @(posedge held_clk) begin
    if (line_go) begin
      held_word[25]    <= !act_valid;
      held_word[24:16] <= act_head;
    end else if (advance && take_cand) begin
      held_word  <= word_dout[61:0];
      held_index <= cand_index;
    end
  end

  // --------------------------------------------------------------------------
  // Emitted record
  // --------------------------------------------------------------------------

  logic emit_clk;

  atl_clock_gate u_gate_emit (
    .clk     (clk),
    .en      (loop_cycle),
    .scan_en (scan_en),
    .gclk    (emit_clk)
  );

  always_ff @(posedge emit_clk) begin
    emit_index  <= emit_cand ? cand_index : held_index;
    emit_seq    <= emit_cand ? cand_seq : held_seq;
    emit_top    <= emit_cand ? word_dout[61:50] : held_word[61:50];
    emit_bottom <= emit_cand ? word_dout[49:38] : held_word[49:38];
    emit_dg     <= emit_cand ? word_dout[15:8] : held_word[15:8];
    emit_dr     <= emit_cand ? word_dout[7:0] : held_word[7:0];
  end

  // --------------------------------------------------------------------------
  // Credits
  // --------------------------------------------------------------------------

  // Pops in flight at an abort are dropped with the queue.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits  <= 3'd4;
      aborting <= 1'b0;
    end else begin
      aborting <= abort;
      if (abort || aborting) begin
        credits <= 3'd4;
      end else begin
        credits <= credits - {2'b00, advance && needs_credit} + {2'b00, popped};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Next line's list
  // --------------------------------------------------------------------------

  logic       keep_now;
  logic       link_now;
  logic       end_now;
  logic       last_kept_valid;
  logic [8:0] last_kept;

  assign keep_now = s2_record && !retire;
  assign link_now = keep_now && last_kept_valid;
  assign end_now  = s2_marker && last_kept_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_kept_valid <= 1'b0;
      act_valid       <= 1'b0;
    end else if (line_go) begin
      last_kept_valid <= 1'b0;
      act_valid       <= 1'b0;
    end else if (flush) begin
      act_valid       <= 1'b0;
    end else if (keep_now) begin
      last_kept_valid <= 1'b1;
      act_valid       <= 1'b1;
    end
  end

  // No reset: both are read only behind last_kept_valid or act_valid
  always_ff @(posedge clk) begin
    if (keep_now) begin
      last_kept <= s2_index;
    end
    if (keep_now && !last_kept_valid) begin
      act_head <= s2_index;
    end
  end

  // --------------------------------------------------------------------------
  // Word 0 port
  // --------------------------------------------------------------------------

  // Reads fall on loop cycles and the loop's writes on the cycles between,
  // so the port needs no arbitration while the lane is busy. Intake writes
  // only while it is idle.
  logic loop_write;

  assign loop_write = link_now || end_now;

  assign word_en   = (advance && read_any) || loop_write || rec_write || link_write;
  assign word_we   = !loop_cycle;
  assign word_addr = loop_cycle ? read_addr : (loop_write ? last_kept : (rec_write ? rec_index : link_index));

  assign word_din = {rec_word0[63:26],
                     loop_write ? {end_now, s2_index} : (rec_write ? rec_word0[25:16] : {1'b0, link_next}),
                     rec_word0[15:0]};
  assign word_bm  = {{38{rec_write}}, 10'h3ff, {16{rec_write}}};

  // --------------------------------------------------------------------------
  // Busy
  // --------------------------------------------------------------------------

  assign busy = walking || emit_record || emit_marker || pipe_busy || aborting;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      assert (!line_go || !busy);
      assert (!flush || !busy);
      assert (!(rec_write || link_write) || !busy);
      assert (!(rec_write && link_write));
      assert (!(loop_cycle && loop_write));
      assert (!(loop_cycle && held_valid && cand_valid) || seq_gap != 12'd0);
      assert (!(held_valid && bucket_pending));
      assert (credits <= 3'd4);
      assert (!(loop_cycle && cand_valid) || word_dout[63:62] == 2'b00);
    end
  end

endmodule
