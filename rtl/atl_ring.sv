// ============================================================================
// atl_ring.sv
// Register ring node and its clock crossings
// ============================================================================

module atl_ring (
  // Ring domain
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        status_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  // Core domain
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        intake_en,
  output logic        config_copied,
  input  logic [3:0]  status,
  input  logic [9:0]  line,
  input  logic [7:0]  line_drops,
  input  logic [7:0]  frame_drops,
  input  logic [7:0]  frames
);

  localparam logic [3:0] NODE     = 4'h2;
  localparam logic [7:0] BLOCK_ID = 8'hA1;
  localparam int         STATUS_W = 38;

  // ==========================================================================
  // Packet handling (ring_clk)
  // ==========================================================================

  logic [1:0]  position;
  logic        serve;
  logic        write_op;
  logic [2:0]  select;
  logic        select_ok;
  logic        ctrl_intake_en;
  logic [STATUS_W-1:0] snapshot;

  logic        header_byte;
  logic        address_byte;
  logic        data_byte;
  logic        node_hit;
  logic        address_ok;
  logic [2:0]  address_select;
  logic [7:0]  read_value;
  logic [7:0]  out_next;

  assign header_byte  = ring_in_valid && position == 2'd0;
  assign address_byte = ring_in_valid && position == 2'd1;
  assign data_byte    = ring_in_valid && position == 2'd2;
  assign node_hit     = ring_in_data[7:4] == NODE && !ring_in_data[2];

  // Byte position, back to the header on an idle byte
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      position <= 2'd0;
    end else if (!ring_in_valid || position == 2'd2) begin
      position <= 2'd0;
    end else begin
      position <= position + 2'd1;
    end
  end

  // Header fields
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      serve    <= 1'b0;
      write_op <= 1'b0;
    end else if (header_byte) begin
      serve    <= node_hit;
      write_op <= ring_in_data[3];
    end
  end

  // Address decode: 0x00, 0x01 and 0x10 to 0x15
  assign address_ok = ring_in_data[7:1] == 7'h00
                   || (ring_in_data[7:3] == 5'b00010 && ring_in_data[2:0] <= 3'd5);
  assign address_select = ring_in_data[4] ? ring_in_data[2:0] + 3'd2 : {2'b00, ring_in_data[0]};

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      select    <= 3'd0;
      select_ok <= 1'b0;
    end else if (address_byte) begin
      select    <= address_select;
      select_ok <= address_ok;
    end
  end

  // CTRL, of which only INTAKE_EN has a flop
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ctrl_intake_en <= 1'b1;
    end else if (data_byte && serve && write_op && select_ok && select == 3'd0) begin
      ctrl_intake_en <= ring_in_data[0];
    end
  end

  // Read data
  always_comb begin
    case (select)
      3'd0:    read_value = {7'd0, ctrl_intake_en};
      3'd1:    read_value = BLOCK_ID;
      3'd2:    read_value = {4'd0, snapshot[3:0]};
      3'd3:    read_value = snapshot[11:4];
      3'd4:    read_value = {6'd0, snapshot[13:12]};
      3'd5:    read_value = snapshot[21:14];
      3'd6:    read_value = snapshot[29:22];
      default: read_value = snapshot[37:30];
    endcase
  end

  // Forwarded byte
  always_comb begin
    out_next = ring_in_data;
    if (header_byte && node_hit) begin
      out_next[2] = 1'b1;
    end
    if (data_byte && serve && !write_op) begin
      out_next = select_ok ? read_value : 8'd0;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= 8'd0;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_data  <= out_next;
    end
  end

  // ==========================================================================
  // Configuration crossing
  // ==========================================================================

  logic cfg_req;
  logic cfg_load;
  logic cfg_resend;
  logic cfg_value;
  logic cfg_ack;
  logic cfg_ack_sync;
  logic cfg_req_sync;
  logic cfg_start;
  logic copy_request;
  logic copy_request_sync;

  atl_sync u_cfg_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (cfg_ack),
    .q     (cfg_ack_sync)
  );

  atl_sync u_copy_request_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (copy_request),
    .q     (copy_request_sync)
  );

  // A transfer follows a change, a ring reset or a request from the core.
  assign cfg_start = !cfg_req && !cfg_load && !cfg_ack_sync
                  && (cfg_resend || copy_request_sync || cfg_value != ctrl_intake_en);

  // cfg_load, a flop that a ring reset can only clear, is the held value's
  // load enable: the value is loaded at the edge after cfg_start, with the
  // request, and never while the ring reset is asserted.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      cfg_load   <= 1'b0;
      cfg_req    <= 1'b0;
      cfg_resend <= 1'b1;
    end else begin
      cfg_load <= cfg_start;
      if (cfg_load) begin
        cfg_req    <= 1'b1;
        cfg_resend <= 1'b0;
      end else if (cfg_req && cfg_ack_sync) begin
        cfg_req    <= 1'b0;
      end
    end
  end

  // No reset: a ring reset must not move the value while the core samples
  // it. The core reads it only while cfg_req_sync is high, which ends two
  // clk edges after cfg_req falls; cfg_load rises only when cfg_req and
  // cfg_ack_sync are both low.
  always_ff @(posedge ring_clk) begin
    if (cfg_load) begin
      cfg_value <= ctrl_intake_en;
    end
  end

  atl_sync u_cfg_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cfg_req),
    .q     (cfg_req_sync)
  );

  // Core copy, asked for again after every core reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack      <= 1'b0;
      copy_request <= 1'b1;
      intake_en    <= 1'b0;
    end else if (cfg_req_sync && !cfg_ack) begin
      cfg_ack      <= 1'b1;
      copy_request <= 1'b0;
      intake_en    <= cfg_value;
    end else if (!cfg_req_sync && cfg_ack) begin
      cfg_ack      <= 1'b0;
    end
  end

  assign config_copied = !copy_request;

  // ==========================================================================
  // Status crossing
  // ==========================================================================

  // The ring side is cleared by the core reset, like the status it copies,
  // through a synchronizer of its own that asserts and releases it at
  // ring_clk edges, and keeps running through a ring reset so that the
  // snapshot stays fresh.

  logic                status_req;
  logic                status_req_sync;
  logic                status_ack;
  logic                status_ack_sync;
  logic                status_take;
  logic                status_taken;
  logic                snapshot_load;
  logic [STATUS_W-1:0] status_held;
  logic                held_clk;
  logic                snapshot_clk;

  atl_sync u_status_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (status_req),
    .q     (status_req_sync)
  );

  // status_take, the held register's clock enable, and status_taken are
  // flops that a core reset can only clear: the reset cannot open the gate,
  // and the acknowledge rises one edge after the capture, so a capture that
  // a core reset cuts into is never acknowledged.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_take  <= 1'b0;
      status_taken <= 1'b0;
      status_ack   <= 1'b0;
    end else begin
      status_take  <= status_req_sync && !status_ack && !status_take && !status_taken;
      status_taken <= status_take;
      if (status_taken) begin
        status_ack <= 1'b1;
      end else if (!status_req_sync && status_ack) begin
        status_ack <= 1'b0;
      end
    end
  end

  atl_clock_gate u_held_gate (
    .clk     (clk),
    .en      (status_take),
    .scan_en (scan_en),
    .gclk    (held_clk)
  );

  // No reset: the ring copies it only after the acknowledge that follows a
  // capture.
  always_ff @(posedge held_clk) begin
    status_held <= {frames, frame_drops, line_drops, line, status};
  end

  atl_sync u_status_ack_sync (
    .clk   (ring_clk),
    .rst_n (status_rst_n),
    .d     (status_ack),
    .q     (status_ack_sync)
  );

  assign snapshot_load = status_req && status_ack_sync;

  always_ff @(posedge ring_clk or negedge status_rst_n) begin
    if (!status_rst_n) begin
      status_req <= 1'b0;
    end else if (!status_req && !status_ack_sync) begin
      status_req <= 1'b1;
    end else if (snapshot_load) begin
      status_req <= 1'b0;
    end
  end

  atl_clock_gate u_snapshot_gate (
    .clk     (ring_clk),
    .en      (snapshot_load),
    .scan_en (scan_en),
    .gclk    (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk or negedge status_rst_n) begin
    if (!status_rst_n) begin
      snapshot <= '0;
    end else begin
      snapshot <= status_held;
    end
  end

endmodule
