// ============================================================================
// atl_free_map.sv
// Free records and frame bits of a lane
// ============================================================================

module atl_free_map (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic       alloc,
  input  logic       alloc_frame,
  input  logic       release_record,
  input  logic [8:0] release_index,
  input  logic       flush,
  input  logic       flush_frame,

  output logic       free_valid,
  output logic [8:0] free_index
);

  // --------------------------------------------------------------------------
  // Free bits
  // --------------------------------------------------------------------------

  logic [511:0] free_bits;
  logic [511:0] frame_bits;
  logic [511:0] alloc_hit;
  logic [511:0] release_hit;
  logic [511:0] flush_hit;

  always_comb begin
    for (int n = 0; n < 512; n++) begin
      alloc_hit[n]   = alloc && free_index == 9'(n);
      release_hit[n] = release_record && release_index == 9'(n);
      flush_hit[n]   = flush && frame_bits[n] == flush_frame;
    end
  end

  // A reservation wins over a flush of the same record, because its frame
  // bit still holds the old frame until this edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_bits <= '1;
    end else begin
      free_bits <= ~alloc_hit & (free_bits | release_hit | flush_hit);
    end
  end

  // --------------------------------------------------------------------------
  // Frame bits, gated in groups of 64
  // --------------------------------------------------------------------------

  // No reset: a frame bit is read only while its record is reserved.
  for (genvar group = 0; group < 8; group++) begin : g_frame
    logic        group_clk;
    logic [63:0] group_bits;

    atl_clock_gate u_gate (
      .clk     (clk),
      .en      (alloc && free_index[8:6] == 3'(group)),
      .scan_en (scan_en),
      .gclk    (group_clk)
    );

    always_ff @(posedge group_clk) begin
      for (int n = 0; n < 64; n++) begin
        if (free_index[5:0] == 6'(n)) begin
          group_bits[n] <= alloc_frame;
        end
      end
    end

    assign frame_bits[group * 64 +: 64] = group_bits;
  end

  // --------------------------------------------------------------------------
  // First free record
  // --------------------------------------------------------------------------

  // Binary tree over the free bits, lowest index first
  logic [511:0] level_valid_0;
  logic [255:0] level_valid_1;
  logic [127:0] level_valid_2;
  logic [63:0]  level_valid_3;
  logic [31:0]  level_valid_4;
  logic [15:0]  level_valid_5;
  logic [7:0]   level_valid_6;
  logic [3:0]   level_valid_7;
  logic [1:0]   level_valid_8;
  logic [0:0]   level_valid_9;
  logic [0:0]   level_index_1 [256];
  logic [1:0]   level_index_2 [128];
  logic [2:0]   level_index_3 [64];
  logic [3:0]   level_index_4 [32];
  logic [4:0]   level_index_5 [16];
  logic [5:0]   level_index_6 [8];
  logic [6:0]   level_index_7 [4];
  logic [7:0]   level_index_8 [2];
  logic [8:0]   level_index_9 [1];

  assign level_valid_0 = free_bits;

  always_comb begin
    for (int n = 0; n < 256; n++) begin
      level_valid_1[n] = level_valid_0[2 * n] | level_valid_0[2 * n + 1];
      level_index_1[n] = ~level_valid_0[2 * n];
    end
    for (int n = 0; n < 128; n++) begin
      level_valid_2[n] = level_valid_1[2 * n] | level_valid_1[2 * n + 1];
      level_index_2[n] = level_valid_1[2 * n] ? {1'b0, level_index_1[2 * n]} : {1'b1, level_index_1[2 * n + 1]};
    end
    for (int n = 0; n < 64; n++) begin
      level_valid_3[n] = level_valid_2[2 * n] | level_valid_2[2 * n + 1];
      level_index_3[n] = level_valid_2[2 * n] ? {1'b0, level_index_2[2 * n]} : {1'b1, level_index_2[2 * n + 1]};
    end
    for (int n = 0; n < 32; n++) begin
      level_valid_4[n] = level_valid_3[2 * n] | level_valid_3[2 * n + 1];
      level_index_4[n] = level_valid_3[2 * n] ? {1'b0, level_index_3[2 * n]} : {1'b1, level_index_3[2 * n + 1]};
    end
    for (int n = 0; n < 16; n++) begin
      level_valid_5[n] = level_valid_4[2 * n] | level_valid_4[2 * n + 1];
      level_index_5[n] = level_valid_4[2 * n] ? {1'b0, level_index_4[2 * n]} : {1'b1, level_index_4[2 * n + 1]};
    end
    for (int n = 0; n < 8; n++) begin
      level_valid_6[n] = level_valid_5[2 * n] | level_valid_5[2 * n + 1];
      level_index_6[n] = level_valid_5[2 * n] ? {1'b0, level_index_5[2 * n]} : {1'b1, level_index_5[2 * n + 1]};
    end
    for (int n = 0; n < 4; n++) begin
      level_valid_7[n] = level_valid_6[2 * n] | level_valid_6[2 * n + 1];
      level_index_7[n] = level_valid_6[2 * n] ? {1'b0, level_index_6[2 * n]} : {1'b1, level_index_6[2 * n + 1]};
    end
    for (int n = 0; n < 2; n++) begin
      level_valid_8[n] = level_valid_7[2 * n] | level_valid_7[2 * n + 1];
      level_index_8[n] = level_valid_7[2 * n] ? {1'b0, level_index_7[2 * n]} : {1'b1, level_index_7[2 * n + 1]};
    end
    level_valid_9[0] = level_valid_8[0] | level_valid_8[1];
    level_index_9[0] = level_valid_8[0] ? {1'b0, level_index_8[0]} : {1'b1, level_index_8[1]};
  end

  // --------------------------------------------------------------------------
  // Prefetched index
  // --------------------------------------------------------------------------

  // The search restarts the cycle after a reservation, on the map without
  // the reserved bit. Bits only become free meanwhile, so a held index
  // stays free until it is reserved.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
      free_index <= '0;
    end else if (alloc) begin
      free_valid <= 1'b0;
    end else if (!free_valid) begin
      free_valid <= level_valid_9[0];
      free_index <= level_index_9[0];
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      assert (!alloc || (free_valid && free_bits[free_index]));
      assert (!release_record || !free_bits[release_index]);
      assert (!free_valid || free_bits[free_index]);
    end
  end

endmodule
