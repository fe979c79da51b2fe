// Operand crossbar and operand registers of a lane slice.
// Every operand register takes one of the four banks' read data or one of the reuse latches, chosen by a
// one-hot pick from stage B, and holds its value when its stage-B load bit is clear. The crossbar is a
// plain AND-OR on the pick so that the macro read data reaches the registers through few levels, and the
// registers drive the operand outputs directly.

module rf_slice_operands
  import cavern_pkg::*;
#(
  localparam int NUM_SOURCES = NUM_BANKS + NUM_LATCHES
) (
  input  logic                                     clk,
  input  logic [NUM_OPERANDS-1:0][NUM_SOURCES-1:0] operand_pick,
  input  logic [NUM_OPERANDS-1:0]                  operand_load,
  input  logic [NUM_BANKS-1:0][SLICE_BITS-1:0]     read_data,
  input  logic [NUM_LATCHES-1:0][SLICE_BITS-1:0]   latch_data,
  output logic [NUM_OPERANDS-1:0][SLICE_BITS-1:0]  operand_data
);

  logic [NUM_SOURCES-1:0][SLICE_BITS-1:0]  source;
  logic [NUM_OPERANDS-1:0][SLICE_BITS-1:0] selected;

  assign source = {latch_data, read_data};

  // Crossbar
  always_comb begin
    for (int j = 0; j < NUM_OPERANDS; j++) begin
      selected[j] = '0;
      for (int s = 0; s < NUM_SOURCES; s++) begin
        selected[j] = selected[j] | (source[s] & {SLICE_BITS{operand_pick[j][s]}});
      end
    end
  end

  // Operand registers
  always_ff @(posedge clk) begin
    for (int j = 0; j < NUM_OPERANDS; j++) begin
      if (operand_load[j]) begin
        operand_data[j] <= selected[j];
      end
    end
  end

endmodule
