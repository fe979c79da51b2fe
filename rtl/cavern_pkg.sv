package cavern_pkg;

  // Sizing
  localparam int REUSE_PER_BANK = 3;

  // Register file geometry
  localparam int NUM_WARPS = 16;
  localparam int NUM_REGS = 32;
  localparam int NUM_BANKS = 4;
  localparam int NUM_SLICES = 8;
  localparam int LANES_PER_SLICE = 4;
  localparam int LANE_BITS = 32;
  localparam int SLICE_BITS = LANES_PER_SLICE * LANE_BITS;
  localparam int BANK_ENTRIES = 128;
  localparam int ENTRY_BITS = 7;
  localparam int NUM_OPERANDS = 6;
  localparam int NUM_LATCHES = NUM_BANKS * REUSE_PER_BANK;

  // Decoded operation
  localparam int OP_BITS = 96;
  localparam int OP_WARP_LO = 0;
  localparam int OP_DST_EN = 4;
  localparam int OP_DST_LO = 5;
  localparam int OP_A_EN = 10;
  localparam int OP_A_LO = 11;
  localparam int OP_A_REUSE = 16;
  localparam int OP_B_EN = 17;
  localparam int OP_B_LO = 18;
  localparam int OP_B_REUSE = 23;
  localparam int OP_C_EN = 24;
  localparam int OP_C_LO = 25;
  localparam int OP_C_REUSE = 30;

  // Bundle to the slices
  localparam int SEL_BITS = 5;

  // Scan
  localparam int SLICE_CHAINS = 3;
  localparam int TOP_CLK_CHAINS = 4;
  localparam int TOP_RING_CHAINS = 1;
  localparam int SCAN_CHAINS = NUM_SLICES * SLICE_CHAINS + TOP_CLK_CHAINS + TOP_RING_CHAINS;

endpackage
