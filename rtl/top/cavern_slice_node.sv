// Ring node of one slice: collision status and clear

module cavern_slice_node #(
  parameter logic [3:0] NODE = 4'd1
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        clk,
  input  logic        ring_run,

  input  logic        in_valid,
  input  logic [7:0]  in_header,
  input  logic [15:0] in_data,
  output logic        out_valid,
  output logic [7:0]  out_header,
  output logic [15:0] out_data,

  input  logic        stat_collision,
  output logic        stat_clear
);

  logic       selected;
  logic       collision;
  logic       clear_toggle;
  logic       clear_pulse;
  logic [15:0] read_data;

  sync_2ff u_collision_sync (
    .clk (ring_clk),
    .d   (stat_collision),
    .q   (collision)
  );

  toggle_sync u_clear_sync (
    .clk    (clk),
    .toggle (clear_toggle),
    .pulse  (clear_pulse)
  );

  // A ring reset clears the collision bit too, which also covers the toggle returning to 0
  assign stat_clear = clear_pulse | ~ring_run;

  assign selected = in_valid & (in_header[6:3] == NODE);
  assign read_data = (in_header[2:0] == 3'd0) ? {15'd0, collision} : 16'd0;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      out_valid <= 1'b0;
      clear_toggle <= 1'b0;
    end else begin
      out_valid <= in_valid;
      if (selected && in_header[7] && in_header[2:0] == 3'd1 && in_data[0]) begin
        clear_toggle <= ~clear_toggle;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    out_header <= in_header;
    out_data <= (selected && !in_header[7]) ? read_data : in_data;
  end

endmodule
