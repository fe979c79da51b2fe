// Toggle into a one-cycle pulse in the receiving domain

module toggle_sync (
  input  logic clk,
  input  logic toggle,
  output logic pulse
);

  logic level;
  logic level_d;

  sync_2ff u_sync (
    .clk (clk),
    .d   (toggle),
    .q   (level)
  );

  always_ff @(posedge clk) begin
    level_d <= level;
    pulse   <= level ^ level_d;
  end

endmodule
