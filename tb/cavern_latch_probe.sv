// Enables of the slices' reuse-latch clock gates, read by name inside the RTL
module cavern_latch_probe
  import cavern_pkg::*;
(
  output logic [NUM_SLICES*NUM_LATCHES-1:0] enable
);

  for (genvar i = 0; i < NUM_LATCHES; i++) begin : g_latch
    assign enable[NUM_LATCHES * 0 + i] = cavern_tb.dut.u_slice0.u_reuse.g_latch[i].u_gate.enable;
    assign enable[NUM_LATCHES * 1 + i] = cavern_tb.dut.u_slice1.u_reuse.g_latch[i].u_gate.enable;
    assign enable[NUM_LATCHES * 2 + i] = cavern_tb.dut.u_slice2.u_reuse.g_latch[i].u_gate.enable;
    assign enable[NUM_LATCHES * 3 + i] = cavern_tb.dut.u_slice3.u_reuse.g_latch[i].u_gate.enable;
    assign enable[NUM_LATCHES * 4 + i] = cavern_tb.dut.u_slice4.u_reuse.g_latch[i].u_gate.enable;
    assign enable[NUM_LATCHES * 5 + i] = cavern_tb.dut.u_slice5.u_reuse.g_latch[i].u_gate.enable;
    assign enable[NUM_LATCHES * 6 + i] = cavern_tb.dut.u_slice6.u_reuse.g_latch[i].u_gate.enable;
    assign enable[NUM_LATCHES * 7 + i] = cavern_tb.dut.u_slice7.u_reuse.g_latch[i].u_gate.enable;
  end

endmodule
