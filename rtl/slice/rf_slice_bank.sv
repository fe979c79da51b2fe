// One register-file bank: local lanes 0 and 1 in the low macro, 2 and 3 in the high one

module rf_slice_bank
  import cavern_pkg::*;
(
  input  logic                  clk,

  input  logic                  read_enable,
  input  logic [ENTRY_BITS-1:0] read_address,
  output logic [SLICE_BITS-1:0] read_data,

  input  logic                  write_enable,
  input  logic [ENTRY_BITS-1:0] write_address,
  input  logic [SLICE_BITS-1:0] write_data,
  input  logic [SLICE_BITS-1:0] write_mask
);

  localparam int HALF_BITS = SLICE_BITS / 2;

  rf_macro u_low (
    .clk   (clk),
    .ren   (read_enable),
    .raddr (read_address),
    .rdata (read_data[HALF_BITS-1:0]),
    .wen   (write_enable),
    .waddr (write_address),
    .wdata (write_data[HALF_BITS-1:0]),
    .wmask (write_mask[HALF_BITS-1:0])
  );

  rf_macro u_high (
    .clk   (clk),
    .ren   (read_enable),
    .raddr (read_address),
    .rdata (read_data[SLICE_BITS-1:HALF_BITS]),
    .wen   (write_enable),
    .waddr (write_address),
    .wdata (write_data[SLICE_BITS-1:HALF_BITS]),
    .wmask (write_mask[SLICE_BITS-1:HALF_BITS])
  );

endmodule
