// Writeback stage of a lane slice.
// Both result ports are registered at the slice edge and written one cycle later into the bank given by
// register plus warp modulo 4, at entry 8*warp + register/4, with a 32-bit write mask per local lane. The
// bank is decoded ahead of the port registers so that the macro write pins see only a two-way select.
// When both ports hit one bank, port 0 is written, port 1 is dropped and the sticky collision bit is set.

module rf_slice_writeback
  import cavern_pkg::*;
#(
  localparam int NUM_PORTS = 2,
  localparam int WARP_BITS = 4,
  localparam int REG_BITS = 5
) (
  input  logic                                        clk,
  input  logic                                        reset_n,

  input  logic [NUM_PORTS-1:0]                        wb_valid,
  input  logic [NUM_PORTS*WARP_BITS-1:0]              wb_warp,
  input  logic [NUM_PORTS*REG_BITS-1:0]               wb_reg,
  input  logic [NUM_PORTS*LANES_PER_SLICE-1:0]        wb_mask,
  input  logic [NUM_PORTS*SLICE_BITS-1:0]             wb_data,

  output logic [NUM_BANKS-1:0]                        write_enable,
  output logic [NUM_BANKS-1:0][ENTRY_BITS-1:0]        write_address,
  output logic [NUM_BANKS-1:0][SLICE_BITS-1:0]        write_data,
  output logic [NUM_BANKS-1:0][SLICE_BITS-1:0]        write_mask,

  input  logic                                        stat_clear,
  output logic                                        stat_collision
);

  logic [NUM_PORTS-1:0][NUM_BANKS-1:0]        hit;
  logic [NUM_PORTS-1:0][NUM_BANKS-1:0]        hit_q;
  logic [NUM_PORTS-1:0][ENTRY_BITS-1:0]       entry_q;
  logic [NUM_PORTS-1:0][LANES_PER_SLICE-1:0]  mask_q;
  logic [NUM_PORTS-1:0][SLICE_BITS-1:0]       data_q;

  logic [NUM_PORTS-1:0][SLICE_BITS-1:0]       bit_mask;
  logic                                       collision;

  // Bank decode
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        hit[p][b] = wb_valid[p] && (2'(wb_reg[REG_BITS*p +: 2] + wb_warp[WARP_BITS*p +: 2]) == 2'(b));
      end
    end
  end

  // Port registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hit_q <= '0;
    end else begin
      hit_q <= hit;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      entry_q[p] <= {wb_warp[WARP_BITS*p +: WARP_BITS], wb_reg[REG_BITS*p+2 +: REG_BITS-2]};
    end
    mask_q <= wb_mask;
    data_q <= wb_data;
  end

  // Lane masks
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int l = 0; l < LANES_PER_SLICE; l++) begin
        bit_mask[p][LANE_BITS*l +: LANE_BITS] = {LANE_BITS{mask_q[p][l]}};
      end
    end
  end

  // Bank write ports, port 0 first
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      write_enable[b] = hit_q[0][b] || hit_q[1][b];
      write_address[b] = hit_q[0][b] ? entry_q[0] : entry_q[1];
      write_data[b] = hit_q[0][b] ? data_q[0] : data_q[1];
      write_mask[b] = hit_q[0][b] ? bit_mask[0] : bit_mask[1];
    end
  end

  // Sticky collision bit
  assign collision = |(hit_q[0] & hit_q[1]);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stat_collision <= 1'b0;
    end else if (collision) begin
      stat_collision <= 1'b1;
    end else if (stat_clear) begin
      stat_collision <= 1'b0;
    end
  end

endmodule
