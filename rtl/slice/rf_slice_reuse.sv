// Reuse latches of a lane slice.
// Latch k of bank b takes that bank's read data at every edge where its stage-B load bit is set. Each
// latch has a clock gate of its own with the load bit, a flop output, as its enable, so that a later
// stepping can qualify the enable with the stall bit in a few gates.

module rf_slice_reuse
  import cavern_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   scan_en,
  input  logic [NUM_LATCHES-1:0]                 latch_load,
  input  logic [NUM_BANKS-1:0][SLICE_BITS-1:0]   read_data,
  output logic [NUM_LATCHES-1:0][SLICE_BITS-1:0] latch_data
);

  for (genvar i = 0; i < NUM_LATCHES; i++) begin : g_latch
    logic                  latch_clk;
    logic [SLICE_BITS-1:0] latch_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (latch_load[i]),
      .test_enable (scan_en),
      .gated_clk   (latch_clk)
    );

    always_ff @(posedge latch_clk) begin
      latch_q <= read_data[i / REUSE_PER_BANK];
    end

    assign latch_data[i] = latch_q;
  end

endmodule
