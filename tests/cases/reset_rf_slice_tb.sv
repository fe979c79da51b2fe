// Reset of a lane slice netlist from an unknown start
module reset_rf_slice_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import cavern_pkg::*;

  localparam real CLK_PERIOD = 1.111;
  localparam int RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 8;

  logic                               clk = 0;
  logic                               rst_n = 0;
  logic                               scan_en = 0;
  logic [SLICE_CHAINS-1:0]            scan_in = 'x;
  wire  [SLICE_CHAINS-1:0]            scan_out;
  logic                               bnd_stall = 0;
  logic [NUM_BANKS-1:0]               bnd_rd_en = '0;
  logic [NUM_BANKS*ENTRY_BITS-1:0]    bnd_rd_addr = 'x;
  logic [NUM_OPERANDS*SEL_BITS-1:0]   bnd_opd_sel = 'x;
  logic [NUM_OPERANDS-1:0]            bnd_opd_ld = '0;
  logic [NUM_LATCHES-1:0]             bnd_lat_ld = '0;
  logic [1:0]                         wb_valid = '0;
  logic [7:0]                         wb_warp = 'x;
  logic [9:0]                         wb_reg = 'x;
  logic [2*LANES_PER_SLICE-1:0]       wb_mask = 'x;
  logic [2*SLICE_BITS-1:0]            wb_data = 'x;
  wire  [NUM_OPERANDS*SLICE_BITS-1:0] opd_data;
  wire                                stat_collision;
  logic                               stat_clear = 0;

  rf_slice dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .bnd_stall      (bnd_stall),
    .bnd_rd_en      (bnd_rd_en),
    .bnd_rd_addr    (bnd_rd_addr),
    .bnd_opd_sel    (bnd_opd_sel),
    .bnd_opd_ld     (bnd_opd_ld),
    .bnd_lat_ld     (bnd_lat_ld),
    .wb_valid       (wb_valid),
    .wb_warp        (wb_warp),
    .wb_reg         (wb_reg),
    .wb_mask        (wb_mask),
    .wb_data        (wb_data),
    .opd_data       (opd_data),
    .stat_collision (stat_collision),
    .stat_clear     (stat_clear)
  );

  always #(CLK_PERIOD / 2) clk = !clk;

  // Data inputs stay unknown throughout, so any control output that leans on them shows x
  int unknown_count = 0;

  task automatic check_controls(string phase);
    if ($isunknown(stat_collision)) begin
      unknown_count++;
      $display("reset_sim: %s at %t: stat_collision is %b", phase, $realtime, stat_collision);
    end
  endtask

  initial begin
    $timeformat(-9, 2, " ns", 0);
    repeat (RESET_CYCLES) @(posedge clk);
    #0.1 check_controls("end of reset");
    rst_n = 1;
    repeat (IDLE_CYCLES) begin
      @(posedge clk);
      #0.1 check_controls("after reset");
    end

    if (unknown_count != 0) begin
      $display("reset_sim: rf_slice FAIL, %0d unknown samples", unknown_count);
      $error("control outputs unknown after reset");
    end else begin
      $display("reset_sim: rf_slice PASS, stat_collision %b", stat_collision);
    end
    $finish;
  end

endmodule
