// Cavern-RF top level: spine head, ring and eight lane slices

module cavern
  import cavern_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               ring_clk,
  input  logic                               ring_rst_n,

  input  logic                               dec_valid,
  output logic                               dec_ready,
  input  logic [OP_BITS-1:0]                 dec_op,
  output logic [NUM_WARPS-1:0]               dec_free,

  input  logic [1:0]                         sbr_valid,
  input  logic [7:0]                         sbr_warp,
  input  logic [9:0]                         sbr_reg,

  input  logic                               dsp_stall,

  output logic [1:0]                         iss_valid,
  output logic [7:0]                         iss_warp,
  output logic [2*OP_BITS-1:0]               iss_op,

  input  logic [2*NUM_SLICES-1:0]            wb_valid,
  input  logic [8*NUM_SLICES-1:0]            wb_warp,
  input  logic [10*NUM_SLICES-1:0]           wb_reg,
  input  logic [8*NUM_SLICES-1:0]            wb_mask,
  input  logic [2*SLICE_BITS*NUM_SLICES-1:0] wb_data,
  output logic [NUM_OPERANDS*SLICE_BITS*NUM_SLICES-1:0] opd_data,

  input  logic [7:0]                         ring_in,
  input  logic                               ring_in_valid,
  output logic [7:0]                         ring_out,
  output logic                               ring_out_valid,

  input  logic                               scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // Chains 24 to 28 are stitched in layout
  input  logic [SCAN_CHAINS-1:0]             scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]             scan_out
);

  // Resets
  logic core_rst_n;
  logic ring_rst_n_sync;
  logic [1:0] slice_rst_pipe;

  rst_sync u_core_rst_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_n_sync (core_rst_n)
  );

  rst_sync u_ring_rst_sync (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .rst_n_sync (ring_rst_n_sync)
  );

  always_ff @(posedge clk) begin
    slice_rst_pipe <= {slice_rst_pipe[0], core_rst_n};
  end

  // Spine head
  logic               head_valid;
  logic [OP_BITS-1:0] head_op;
  logic               head_pop;
  logic [15:0]        warp_en;
  // FORCE_SINGLE is stored and synchronized but has no load in stepping A0. The net is kept so
  // that its synchronizer survives synthesis for the B0 change.
  /* verilator lint_off UNUSEDSIGNAL */
  (* keep *) logic    force_single;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0]        issue_count;
  logic [15:0]        dual_count;

  logic                             bnd_stall;
  logic [NUM_BANKS-1:0]             bnd_rd_en;
  logic [NUM_BANKS*ENTRY_BITS-1:0]  bnd_rd_addr;
  logic [NUM_OPERANDS*SEL_BITS-1:0] bnd_opd_sel;
  logic [NUM_OPERANDS-1:0]          bnd_opd_ld;
  logic [NUM_LATCHES-1:0]           bnd_lat_ld;

  cavern_queue u_queue (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .dec_valid  (dec_valid),
    .dec_ready  (dec_ready),
    .dec_op     (dec_op),
    .head_valid (head_valid),
    .head_op    (head_op),
    .head_pop   (head_pop)
  );

  cavern_sched u_sched (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .accept       (dec_valid & dec_ready),
    .accept_warp  (dec_op[OP_WARP_LO +: 4]),
    .head_valid   (head_valid),
    .head_op      (head_op),
    .head_pop     (head_pop),
    .dec_free     (dec_free),
    .sbr_valid    (sbr_valid),
    .sbr_warp     (sbr_warp),
    .sbr_reg      (sbr_reg),
    .dsp_stall    (dsp_stall),
    .warp_en      (warp_en),
    .bnd_stall    (bnd_stall),
    .bnd_rd_en    (bnd_rd_en),
    .bnd_rd_addr  (bnd_rd_addr),
    .bnd_opd_sel  (bnd_opd_sel),
    .bnd_opd_ld   (bnd_opd_ld),
    .bnd_lat_ld   (bnd_lat_ld),
    .iss_valid    (iss_valid),
    .iss_warp     (iss_warp),
    .iss_op       (iss_op),
    .issue_count  (issue_count),
    .dual_count   (dual_count)
  );

  // Ring
  logic        chain_valid [NUM_SLICES + 2];
  logic [7:0]  chain_header [NUM_SLICES + 2];
  logic [15:0] chain_data [NUM_SLICES + 2];
  logic [NUM_SLICES-1:0] stat_collision;
  logic [NUM_SLICES-1:0] stat_clear;

  cavern_ring_master u_ring_master (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n_sync),
    .ring_in        (ring_in),
    .ring_in_valid  (ring_in_valid),
    .ring_out       (ring_out),
    .ring_out_valid (ring_out_valid),
    .frame_valid    (chain_valid[0]),
    .frame_header   (chain_header[0]),
    .frame_data     (chain_data[0]),
    .reply_valid    (chain_valid[NUM_SLICES + 1]),
    .reply_header   (chain_header[NUM_SLICES + 1]),
    .reply_data     (chain_data[NUM_SLICES + 1])
  );

  cavern_sched_node u_sched_node (
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n_sync),
    .clk          (clk),
    .rst_n        (core_rst_n),
    .in_valid     (chain_valid[0]),
    .in_header    (chain_header[0]),
    .in_data      (chain_data[0]),
    .out_valid    (chain_valid[1]),
    .out_header   (chain_header[1]),
    .out_data     (chain_data[1]),
    .warp_en      (warp_en),
    .force_single (force_single),
    .issue_count  (issue_count),
    .dual_count   (dual_count)
  );

  // Scan pipeline of the slice chains
  // The slice chains cross up to 600 um of spine between the west edge and the far slices, so both
  // ends are registered at the spine head to keep the scan ports within their port budgets. These
  // registers shift on every clk edge and are not themselves scan flops.
  logic [NUM_SLICES*SLICE_CHAINS-1:0] scan_pipe_in;
  logic [NUM_SLICES*SLICE_CHAINS-1:0] scan_pipe_out;
  logic [NUM_SLICES*SLICE_CHAINS-1:0] scan_pipe_out_q;

  always_ff @(posedge clk) begin
    scan_pipe_in <= scan_in[NUM_SLICES*SLICE_CHAINS-1:0];
    scan_pipe_out_q <= scan_pipe_out;
  end

  assign scan_out[NUM_SLICES*SLICE_CHAINS-1:0] = scan_pipe_out_q;

  // Ring reset seen on clk, for the slices' collision bits
  logic ring_run;

  sync_2ff u_ring_run_sync (
    .clk (clk),
    .d   (ring_rst_n_sync),
    .q   (ring_run)
  );

  // Slices and their ring nodes
  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_slice
    cavern_slice_node #(
      .NODE (4'(s + 1))
    ) u_node (
      .ring_clk       (ring_clk),
      .ring_rst_n     (ring_rst_n_sync),
      .clk            (clk),
      .ring_run       (ring_run),
      .in_valid       (chain_valid[s + 1]),
      .in_header      (chain_header[s + 1]),
      .in_data        (chain_data[s + 1]),
      .out_valid      (chain_valid[s + 2]),
      .out_header     (chain_header[s + 2]),
      .out_data       (chain_data[s + 2]),
      .stat_collision (stat_collision[s]),
      .stat_clear     (stat_clear[s])
    );
  end

  rf_slice u_slice0 (
    .clk            (clk),
    .rst_n          (slice_rst_pipe[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_pipe_in[2:0]),
    .scan_out       (scan_pipe_out[2:0]),
    .bnd_stall      (bnd_stall),
    .bnd_rd_en      (bnd_rd_en),
    .bnd_rd_addr    (bnd_rd_addr),
    .bnd_opd_sel    (bnd_opd_sel),
    .bnd_opd_ld     (bnd_opd_ld),
    .bnd_lat_ld     (bnd_lat_ld),
    .wb_valid       (wb_valid[1:0]),
    .wb_warp        (wb_warp[7:0]),
    .wb_reg         (wb_reg[9:0]),
    .wb_mask        (wb_mask[7:0]),
    .wb_data        (wb_data[255:0]),
    .opd_data       (opd_data[767:0]),
    .stat_collision (stat_collision[0]),
    .stat_clear     (stat_clear[0])
  );

  rf_slice u_slice1 (
    .clk            (clk),
    .rst_n          (slice_rst_pipe[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_pipe_in[5:3]),
    .scan_out       (scan_pipe_out[5:3]),
    .bnd_stall      (bnd_stall),
    .bnd_rd_en      (bnd_rd_en),
    .bnd_rd_addr    (bnd_rd_addr),
    .bnd_opd_sel    (bnd_opd_sel),
    .bnd_opd_ld     (bnd_opd_ld),
    .bnd_lat_ld     (bnd_lat_ld),
    .wb_valid       (wb_valid[3:2]),
    .wb_warp        (wb_warp[15:8]),
    .wb_reg         (wb_reg[19:10]),
    .wb_mask        (wb_mask[15:8]),
    .wb_data        (wb_data[511:256]),
    .opd_data       (opd_data[1535:768]),
    .stat_collision (stat_collision[1]),
    .stat_clear     (stat_clear[1])
  );

  rf_slice u_slice2 (
    .clk            (clk),
    .rst_n          (slice_rst_pipe[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_pipe_in[8:6]),
    .scan_out       (scan_pipe_out[8:6]),
    .bnd_stall      (bnd_stall),
    .bnd_rd_en      (bnd_rd_en),
    .bnd_rd_addr    (bnd_rd_addr),
    .bnd_opd_sel    (bnd_opd_sel),
    .bnd_opd_ld     (bnd_opd_ld),
    .bnd_lat_ld     (bnd_lat_ld),
    .wb_valid       (wb_valid[5:4]),
    .wb_warp        (wb_warp[23:16]),
    .wb_reg         (wb_reg[29:20]),
    .wb_mask        (wb_mask[23:16]),
    .wb_data        (wb_data[767:512]),
    .opd_data       (opd_data[2303:1536]),
    .stat_collision (stat_collision[2]),
    .stat_clear     (stat_clear[2])
  );

  rf_slice u_slice3 (
    .clk            (clk),
    .rst_n          (slice_rst_pipe[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_pipe_in[11:9]),
    .scan_out       (scan_pipe_out[11:9]),
    .bnd_stall      (bnd_stall),
    .bnd_rd_en      (bnd_rd_en),
    .bnd_rd_addr    (bnd_rd_addr),
    .bnd_opd_sel    (bnd_opd_sel),
    .bnd_opd_ld     (bnd_opd_ld),
    .bnd_lat_ld     (bnd_lat_ld),
    .wb_valid       (wb_valid[7:6]),
    .wb_warp        (wb_warp[31:24]),
    .wb_reg         (wb_reg[39:30]),
    .wb_mask        (wb_mask[31:24]),
    .wb_data        (wb_data[1023:768]),
    .opd_data       (opd_data[3071:2304]),
    .stat_collision (stat_collision[3]),
    .stat_clear     (stat_clear[3])
  );

  rf_slice u_slice4 (
    .clk            (clk),
    .rst_n          (slice_rst_pipe[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_pipe_in[14:12]),
    .scan_out       (scan_pipe_out[14:12]),
    .bnd_stall      (bnd_stall),
    .bnd_rd_en      (bnd_rd_en),
    .bnd_rd_addr    (bnd_rd_addr),
    .bnd_opd_sel    (bnd_opd_sel),
    .bnd_opd_ld     (bnd_opd_ld),
    .bnd_lat_ld     (bnd_lat_ld),
    .wb_valid       (wb_valid[9:8]),
    .wb_warp        (wb_warp[39:32]),
    .wb_reg         (wb_reg[49:40]),
    .wb_mask        (wb_mask[39:32]),
    .wb_data        (wb_data[1279:1024]),
    .opd_data       (opd_data[3839:3072]),
    .stat_collision (stat_collision[4]),
    .stat_clear     (stat_clear[4])
  );

  rf_slice u_slice5 (
    .clk            (clk),
    .rst_n          (slice_rst_pipe[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_pipe_in[17:15]),
    .scan_out       (scan_pipe_out[17:15]),
    .bnd_stall      (bnd_stall),
    .bnd_rd_en      (bnd_rd_en),
    .bnd_rd_addr    (bnd_rd_addr),
    .bnd_opd_sel    (bnd_opd_sel),
    .bnd_opd_ld     (bnd_opd_ld),
    .bnd_lat_ld     (bnd_lat_ld),
    .wb_valid       (wb_valid[11:10]),
    .wb_warp        (wb_warp[47:40]),
    .wb_reg         (wb_reg[59:50]),
    .wb_mask        (wb_mask[47:40]),
    .wb_data        (wb_data[1535:1280]),
    .opd_data       (opd_data[4607:3840]),
    .stat_collision (stat_collision[5]),
    .stat_clear     (stat_clear[5])
  );

  rf_slice u_slice6 (
    .clk            (clk),
    .rst_n          (slice_rst_pipe[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_pipe_in[20:18]),
    .scan_out       (scan_pipe_out[20:18]),
    .bnd_stall      (bnd_stall),
    .bnd_rd_en      (bnd_rd_en),
    .bnd_rd_addr    (bnd_rd_addr),
    .bnd_opd_sel    (bnd_opd_sel),
    .bnd_opd_ld     (bnd_opd_ld),
    .bnd_lat_ld     (bnd_lat_ld),
    .wb_valid       (wb_valid[13:12]),
    .wb_warp        (wb_warp[55:48]),
    .wb_reg         (wb_reg[69:60]),
    .wb_mask        (wb_mask[55:48]),
    .wb_data        (wb_data[1791:1536]),
    .opd_data       (opd_data[5375:4608]),
    .stat_collision (stat_collision[6]),
    .stat_clear     (stat_clear[6])
  );

  rf_slice u_slice7 (
    .clk            (clk),
    .rst_n          (slice_rst_pipe[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_pipe_in[23:21]),
    .scan_out       (scan_pipe_out[23:21]),
    .bnd_stall      (bnd_stall),
    .bnd_rd_en      (bnd_rd_en),
    .bnd_rd_addr    (bnd_rd_addr),
    .bnd_opd_sel    (bnd_opd_sel),
    .bnd_opd_ld     (bnd_opd_ld),
    .bnd_lat_ld     (bnd_lat_ld),
    .wb_valid       (wb_valid[15:14]),
    .wb_warp        (wb_warp[63:56]),
    .wb_reg         (wb_reg[79:70]),
    .wb_mask        (wb_mask[63:56]),
    .wb_data        (wb_data[2047:1792]),
    .opd_data       (opd_data[6143:5376]),
    .stat_collision (stat_collision[7]),
    .stat_clear     (stat_clear[7])
  );
  assign scan_out[SCAN_CHAINS-1:NUM_SLICES*SLICE_CHAINS] = '0;

endmodule
