// Lane slice of the register file, local lanes 0 to 3 of every register.
// A bundle from the spine is taken into stage A, which addresses the four banks, and moves to stage B while
// the macros read. One cycle later the operand registers load from the banks' read data or the reuse
// latches, and the latches load from the read data. Result writebacks are registered at the slice edge
// and written one cycle later.

module rf_slice
  import cavern_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  input  logic                                scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SLICE_CHAINS-1:0]             scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SLICE_CHAINS-1:0]             scan_out,

  input  logic                                bnd_stall,
  input  logic [NUM_BANKS-1:0]                bnd_rd_en,
  input  logic [NUM_BANKS*ENTRY_BITS-1:0]     bnd_rd_addr,
  input  logic [NUM_OPERANDS*SEL_BITS-1:0]    bnd_opd_sel,
  input  logic [NUM_OPERANDS-1:0]             bnd_opd_ld,
  input  logic [NUM_LATCHES-1:0]              bnd_lat_ld,

  input  logic [1:0]                          wb_valid,
  input  logic [7:0]                          wb_warp,
  input  logic [9:0]                          wb_reg,
  input  logic [2*LANES_PER_SLICE-1:0]        wb_mask,
  input  logic [2*SLICE_BITS-1:0]             wb_data,

  output logic [NUM_OPERANDS*SLICE_BITS-1:0]  opd_data,

  output logic                                stat_collision,
  input  logic                                stat_clear
);

  localparam int NUM_SOURCES = NUM_BANKS + NUM_LATCHES;

  logic reset_n;

  logic [NUM_BANKS-1:0]                     read_enable;
  logic [NUM_BANKS-1:0][ENTRY_BITS-1:0]     read_address;
  logic [NUM_BANKS-1:0][SLICE_BITS-1:0]     read_data;
  logic [NUM_OPERANDS-1:0][NUM_SOURCES-1:0] operand_pick;
  logic [NUM_OPERANDS-1:0]                  operand_load;
  logic [NUM_LATCHES-1:0]                   latch_load;
  logic [NUM_LATCHES-1:0][SLICE_BITS-1:0]   latch_data;

  logic [NUM_BANKS-1:0]                     write_enable;
  logic [NUM_BANKS-1:0][ENTRY_BITS-1:0]     write_address;
  logic [NUM_BANKS-1:0][SLICE_BITS-1:0]     write_data;
  logic [NUM_BANKS-1:0][SLICE_BITS-1:0]     write_mask;

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // Local reset stage
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  rf_slice_control u_control (
    .clk          (clk),
    .reset_n      (reset_n),
    .bnd_stall    (bnd_stall),
    .bnd_rd_en    (bnd_rd_en),
    .bnd_rd_addr  (bnd_rd_addr),
    .bnd_opd_sel  (bnd_opd_sel),
    .bnd_opd_ld   (bnd_opd_ld),
    .bnd_lat_ld   (bnd_lat_ld),
    .read_enable  (read_enable),
    .read_address (read_address),
    .operand_pick (operand_pick),
    .operand_load (operand_load),
    .latch_load   (latch_load)
  );

  rf_slice_writeback u_writeback (
    .clk            (clk),
    .reset_n        (reset_n),
    .wb_valid       (wb_valid),
    .wb_warp        (wb_warp),
    .wb_reg         (wb_reg),
    .wb_mask        (wb_mask),
    .wb_data        (wb_data),
    .write_enable   (write_enable),
    .write_address  (write_address),
    .write_data     (write_data),
    .write_mask     (write_mask),
    .stat_clear     (stat_clear),
    .stat_collision (stat_collision)
  );

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    rf_slice_bank u_bank (
      .clk           (clk),
      .read_enable   (read_enable[b]),
      .read_address  (read_address[b]),
      .read_data     (read_data[b]),
      .write_enable  (write_enable[b]),
      .write_address (write_address[b]),
      .write_data    (write_data[b]),
      .write_mask    (write_mask[b])
    );
  end

  rf_slice_reuse u_reuse (
    .clk        (clk),
    .scan_en    (scan_en),
    .latch_load (latch_load),
    .read_data  (read_data),
    .latch_data (latch_data)
  );

  rf_slice_operands u_operands (
    .clk          (clk),
    .operand_pick (operand_pick),
    .operand_load (operand_load),
    .read_data    (read_data),
    .latch_data   (latch_data),
    .operand_data (opd_data)
  );

endmodule
