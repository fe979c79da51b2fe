// Bundle stages A and B of a lane slice.
// Stage A takes the bundle from the spine, and its read enables and addresses go to the macro pins with
// no logic between. Stage B holds what the operand stage needs one cycle later: a one-hot pick per operand,
// decoded here from the 5-bit select, the operand loads, the stall bit and the latch loads. The latch loads
// drive the reuse-latch clock gates directly and ignore the stall bit.

module rf_slice_control
  import cavern_pkg::*;
#(
  localparam int NUM_SOURCES = NUM_BANKS + NUM_LATCHES
) (
  input  logic                                          clk,
  input  logic                                          reset_n,

  input  logic                                          bnd_stall,
  input  logic [NUM_BANKS-1:0]                          bnd_rd_en,
  input  logic [NUM_BANKS*ENTRY_BITS-1:0]               bnd_rd_addr,
  input  logic [NUM_OPERANDS*SEL_BITS-1:0]              bnd_opd_sel,
  input  logic [NUM_OPERANDS-1:0]                       bnd_opd_ld,
  input  logic [NUM_LATCHES-1:0]                        bnd_lat_ld,

  output logic [NUM_BANKS-1:0]                          read_enable,
  output logic [NUM_BANKS-1:0][ENTRY_BITS-1:0]          read_address,
  output logic [NUM_OPERANDS-1:0][NUM_SOURCES-1:0]      operand_pick,
  output logic [NUM_OPERANDS-1:0]                       operand_load,
  output logic [NUM_LATCHES-1:0]                        latch_load
);

  logic [NUM_OPERANDS-1:0][SEL_BITS-1:0] select_a;
  logic [NUM_OPERANDS-1:0]               operand_load_a;
  logic [NUM_LATCHES-1:0]                latch_load_a;
  logic                                  stall_a;

  logic [NUM_OPERANDS-1:0][NUM_SOURCES-1:0] pick_decoded;
  logic [NUM_OPERANDS-1:0]                  operand_load_b;
  logic                                     stall_b;

  // Stage A, control
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_enable <= '0;
      operand_load_a <= '0;
      latch_load_a <= '0;
      stall_a <= 1'b0;
    end else begin
      read_enable <= bnd_rd_en;
      operand_load_a <= bnd_opd_ld;
      latch_load_a <= bnd_lat_ld;
      stall_a <= bnd_stall;
    end
  end

  // Stage A, addresses and selects
  always_ff @(posedge clk) begin
    read_address <= bnd_rd_addr;
    select_a <= bnd_opd_sel;
  end

  // Select decode, banks then latches
  always_comb begin
    for (int j = 0; j < NUM_OPERANDS; j++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        pick_decoded[j][b] = !select_a[j][2] && (select_a[j][1:0] == 2'(b));
        for (int k = 0; k < REUSE_PER_BANK; k++) begin
          pick_decoded[j][NUM_BANKS + REUSE_PER_BANK*b + k] = select_a[j][2] && (select_a[j][1:0] == 2'(b)) && (select_a[j][4:3] == 2'(k));
        end
      end
    end
  end

  // Stage B, control
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      operand_load_b <= '0;
      latch_load <= '0;
      stall_b <= 1'b0;
    end else begin
      operand_load_b <= operand_load_a;
      latch_load <= latch_load_a;
      stall_b <= stall_a;
    end
  end

  assign operand_load = operand_load_b & {NUM_OPERANDS{!stall_b}};

  // Stage B, picks
  always_ff @(posedge clk) begin
    operand_pick <= pick_decoded;
  end

endmodule
