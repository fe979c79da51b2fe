// Two-entry input queue in front of the warp buffers

module cavern_queue
  import cavern_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic               dec_valid,
  output logic               dec_ready,
  input  logic [OP_BITS-1:0] dec_op,

  output logic               head_valid,
  output logic [OP_BITS-1:0] head_op,
  input  logic               head_pop
);

  logic [1:0]         entry_valid;
  logic [OP_BITS-1:0] entry_op [2];
  logic               ready_q;
  logic               push;
  logic [1:0]         valid_next;

  // dec_ready falls with the synchronized reset, before any edge
  assign dec_ready = ready_q & rst_n;
  assign push = dec_valid & dec_ready;

  assign head_valid = entry_valid[0];
  assign head_op = entry_op[0];

  // Entries fill in order, so the queue holds at most one operation when entry 1 is empty
  always_comb begin
    if (head_pop) begin
      valid_next = {entry_valid[1] & push, entry_valid[1] | push};
    end else if (push) begin
      valid_next = {entry_valid[0], 1'b1};
    end else begin
      valid_next = entry_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 2'b00;
      ready_q     <= 1'b1;
    end else begin
      entry_valid <= valid_next;
      ready_q     <= ~valid_next[1];
    end
  end

  // Operation storage. An empty entry loads dec_op in every cycle, so that dec_valid only reaches
  // the valid bits and not the enables of 192 flops.
  always_ff @(posedge clk) begin
    if (head_pop) begin
      entry_op[0] <= entry_valid[1] ? entry_op[1] : dec_op;
    end else if (!entry_valid[0]) begin
      entry_op[0] <= dec_op;
    end

    if (head_pop || !entry_valid[1]) begin
      entry_op[1] <= dec_op;
    end
  end

endmodule
