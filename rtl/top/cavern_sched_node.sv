// Ring node of the scheduler: CTRL, WARP_EN, STATUS, SNAP and the counter copies.
// WARP_EN is copied into clk by a request/acknowledge toggle handshake that restarts as soon as
// it completes. A SNAP write runs one more handshake the other way, which captures both counters
// on clk and loads the ring copies when the acknowledge comes back.

module cavern_sched_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic [7:0]  in_header,
  input  logic [15:0] in_data,
  output logic        out_valid,
  output logic [7:0]  out_header,
  output logic [15:0] out_data,

  output logic [15:0] warp_en,
  output logic        force_single,
  input  logic [15:0] issue_count,
  input  logic [15:0] dual_count
);

  localparam logic [3:0] NODE = 4'd0;

  // Ring side
  logic        selected;
  logic        write;
  logic [15:0] read_data;
  logic        ctrl_force_single;
  logic [15:0] ctrl_warp_en;
  logic [15:0] warp_en_hold;
  logic        warp_en_req;
  logic        warp_en_ack_sync;
  logic        snap_req;
  logic        snap_pending;
  logic        snap_sent;
  logic        snap_ack_sync;
  logic        snap_ack_seen;
  logic        snap_idle;
  logic [15:0] issue_copy;
  logic [15:0] dual_copy;
  logic        core_reset;
  logic        core_run;

  // Clock side
  logic        warp_en_req_sync;
  logic        warp_en_ack;
  logic        snap_req_sync;
  logic        snap_ack;
  logic [15:0] issue_snap;
  logic [15:0] dual_snap;

  // Frame decode
  assign selected = in_valid & (in_header[6:3] == NODE);
  assign write = selected & in_header[7];

  always_comb begin
    case (in_header[2:0])
      3'd0: read_data = {15'd0, ctrl_force_single};
      3'd1: read_data = ctrl_warp_en;
      3'd2: read_data = {14'd0, snap_pending, core_reset};
      3'd4: read_data = issue_copy;
      3'd5: read_data = dual_copy;
      default: read_data = 16'd0;
    endcase
  end

  always_ff @(posedge ring_clk) begin
    out_header <= in_header;
    out_data <= (selected && !in_header[7]) ? read_data : in_data;
  end

  // Registers
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      out_valid <= 1'b0;
      ctrl_force_single <= 1'b0;
      ctrl_warp_en <= 16'hffff;
    end else begin
      out_valid <= in_valid;
      if (write && in_header[2:0] == 3'd0) begin
        ctrl_force_single <= in_data[0];
      end
      if (write && in_header[2:0] == 3'd1) begin
        ctrl_warp_en <= in_data;
      end
    end
  end

  sync_2ff u_core_reset_sync (
    .clk (ring_clk),
    .d   (rst_n),
    .q   (core_run)
  );

  assign core_reset = ~core_run;

  sync_2ff u_force_single_sync (
    .clk (clk),
    .d   (ctrl_force_single),
    .q   (force_single)
  );

  // WARP_EN handshake, ring side
  sync_2ff u_warp_en_ack_sync (
    .clk (ring_clk),
    .d   (warp_en_ack),
    .q   (warp_en_ack_sync)
  );

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      warp_en_req <= 1'b0;
      warp_en_hold <= 16'hffff;
    end else if (warp_en_ack_sync == warp_en_req) begin
      warp_en_req <= ~warp_en_req;
      warp_en_hold <= ctrl_warp_en;
    end
  end

  // WARP_EN handshake, clock side. The acknowledge follows the request without reset, so a
  // core reset alone does not disturb the handshake.
  sync_2ff u_warp_en_req_sync (
    .clk (clk),
    .d   (warp_en_req),
    .q   (warp_en_req_sync)
  );

  always_ff @(posedge clk) begin
    warp_en_ack <= warp_en_req_sync;
  end

  // The copy has no reset, so a core reset alone keeps the configuration. At power-up it is
  // loaded by the first handshake after the ring reset ends.
  always_ff @(posedge clk) begin
    if (warp_en_req_sync != warp_en_ack) begin
      warp_en <= warp_en_hold;
    end
  end

  // Snapshot, ring side
  sync_2ff u_snap_ack_sync (
    .clk (ring_clk),
    .d   (snap_ack),
    .q   (snap_ack_sync)
  );

  always_ff @(posedge ring_clk) begin
    snap_ack_seen <= snap_ack_sync;
  end

  assign snap_idle = (snap_req == snap_ack_seen) & (snap_ack_sync == snap_ack_seen);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      snap_req <= 1'b0;
      snap_pending <= 1'b0;
      snap_sent <= 1'b0;
    end else begin
      if (snap_sent && snap_ack_sync != snap_ack_seen) begin
        snap_pending <= 1'b0;
        snap_sent <= 1'b0;
      end else if (snap_pending && !snap_sent && snap_idle) begin
        snap_req <= ~snap_req;
        snap_sent <= 1'b1;
      end
      if (write && in_header[2:0] == 3'd3) begin
        snap_pending <= 1'b1;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      issue_copy <= 16'd0;
      dual_copy <= 16'd0;
    end else if (snap_sent && snap_ack_sync != snap_ack_seen) begin
      issue_copy <= issue_snap;
      dual_copy <= dual_snap;
    end
  end

  // Snapshot, clock side
  sync_2ff u_snap_req_sync (
    .clk (clk),
    .d   (snap_req),
    .q   (snap_req_sync)
  );

  always_ff @(posedge clk) begin
    snap_ack <= snap_req_sync;
  end

  always_ff @(posedge clk) begin
    if (snap_req_sync != snap_ack) begin
      issue_snap <= issue_count;
      dual_snap <= dual_count;
    end
  end

endmodule
