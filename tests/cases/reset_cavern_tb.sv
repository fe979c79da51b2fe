// Reset of the top netlist, with its slice netlist, from an unknown start
module reset_cavern_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import cavern_pkg::*;

  localparam real CLK_PERIOD = 1.111;
  localparam real RING_PERIOD = 10.0;
  localparam int RESET_RING_CYCLES = 4;
  localparam int IDLE_RING_CYCLES = 6;

  logic                                         clk = 0;
  logic                                         rst_n = 0;
  logic                                         ring_clk = 0;
  logic                                         ring_rst_n = 0;
  logic                                         dec_valid = 0;
  wire                                          dec_ready;
  logic [OP_BITS-1:0]                           dec_op = 'x;
  wire  [NUM_WARPS-1:0]                         dec_free;
  logic [1:0]                                   sbr_valid = '0;
  logic [7:0]                                   sbr_warp = 'x;
  logic [9:0]                                   sbr_reg = 'x;
  logic                                         dsp_stall = 0;
  wire  [1:0]                                   iss_valid;
  wire  [7:0]                                   iss_warp;
  wire  [2*OP_BITS-1:0]                         iss_op;
  logic [2*NUM_SLICES-1:0]                      wb_valid = '0;
  logic [8*NUM_SLICES-1:0]                      wb_warp = 'x;
  logic [10*NUM_SLICES-1:0]                     wb_reg = 'x;
  logic [8*NUM_SLICES-1:0]                      wb_mask = 'x;
  logic [2*SLICE_BITS*NUM_SLICES-1:0]           wb_data = 'x;
  wire  [NUM_OPERANDS*SLICE_BITS*NUM_SLICES-1:0] opd_data;
  logic [7:0]                                   ring_in = 'x;
  logic                                         ring_in_valid = 0;
  wire  [7:0]                                   ring_out;
  wire                                          ring_out_valid;
  logic                                         scan_en = 0;
  logic [SCAN_CHAINS-1:0]                       scan_in = 'x;
  wire  [SCAN_CHAINS-1:0]                       scan_out;

  cavern dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .dec_valid      (dec_valid),
    .dec_ready      (dec_ready),
    .dec_op         (dec_op),
    .dec_free       (dec_free),
    .sbr_valid      (sbr_valid),
    .sbr_warp       (sbr_warp),
    .sbr_reg        (sbr_reg),
    .dsp_stall      (dsp_stall),
    .iss_valid      (iss_valid),
    .iss_warp       (iss_warp),
    .iss_op         (iss_op),
    .wb_valid       (wb_valid),
    .wb_warp        (wb_warp),
    .wb_reg         (wb_reg),
    .wb_mask        (wb_mask),
    .wb_data        (wb_data),
    .opd_data       (opd_data),
    .ring_in        (ring_in),
    .ring_in_valid  (ring_in_valid),
    .ring_out       (ring_out),
    .ring_out_valid (ring_out_valid),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #(CLK_PERIOD / 2) clk = !clk;
  always #(RING_PERIOD / 2) ring_clk = !ring_clk;

  // Data inputs stay unknown throughout, so any control output that leans on them shows x
  int unknown_count = 0;
  int sample_count = 0;

  task automatic check_controls(string phase);
    logic [NUM_WARPS+3:0] controls;
    controls = {dec_ready, dec_free, iss_valid, ring_out_valid};
    sample_count++;
    if ($isunknown(controls)) begin
      unknown_count++;
      if (unknown_count <= 10) begin
        $display("reset_sim: %s at %t: dec_ready %b dec_free %b iss_valid %b ring_out_valid %b", phase,
                 $realtime, dec_ready, dec_free, iss_valid, ring_out_valid);
      end
    end
  endtask

  // Samples just after each core edge
  bit checking = 0;
  string phase = "end of reset";

  always @(posedge clk) begin
    if (checking) begin
      #0.1 check_controls(phase);
    end
  end

  initial begin
    $timeformat(-9, 2, " ns", 0);

    // Both resets together, then both released between edges
    repeat (RESET_RING_CYCLES) @(posedge ring_clk);
    checking = 1;
    repeat (2) @(posedge clk);
    #(CLK_PERIOD / 4);
    rst_n = 1;
    ring_rst_n = 1;
    phase = "after reset";

    repeat (IDLE_RING_CYCLES) @(posedge ring_clk);
    #0.2;
    checking = 0;

    if (unknown_count != 0) begin
      $display("reset_sim: cavern FAIL, %0d of %0d samples unknown", unknown_count, sample_count);
      $error("control outputs unknown after reset");
    end else begin
      $display("reset_sim: cavern PASS, %0d samples, dec_ready %b dec_free %h iss_valid %b ring_out_valid %b",
               sample_count, dec_ready, dec_free, iss_valid, ring_out_valid);
    end
    $finish;
  end

endmodule
