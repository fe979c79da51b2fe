# Stepping B0: reuse-latch clock gates held by the stage-B stall bit, FORCE_SINGLE on the second grant's hold
--- a/rtl/slice/rf_slice.sv
+++ b/rtl/slice/rf_slice.sv
@@ -45,6 +45,7 @@
   logic [NUM_OPERANDS-1:0][NUM_SOURCES-1:0] operand_pick;
   logic [NUM_OPERANDS-1:0]                  operand_load;
   logic [NUM_LATCHES-1:0]                   latch_load;
+  logic                                     latch_stall;
   logic [NUM_LATCHES-1:0][SLICE_BITS-1:0]   latch_data;
 
   logic [NUM_BANKS-1:0]                     write_enable;
@@ -73,7 +74,8 @@
     .read_address (read_address),
     .operand_pick (operand_pick),
     .operand_load (operand_load),
-    .latch_load   (latch_load)
+    .latch_load   (latch_load),
+    .stall        (latch_stall)
   );
 
   rf_slice_writeback u_writeback (
@@ -108,6 +110,7 @@
   rf_slice_reuse u_reuse (
     .clk        (clk),
     .scan_en    (scan_en),
+    .stall      (latch_stall),
     .latch_load (latch_load),
     .read_data  (read_data),
     .latch_data (latch_data)
--- a/rtl/slice/rf_slice_control.sv
+++ b/rtl/slice/rf_slice_control.sv
@@ -1,8 +1,8 @@
 // Bundle stages A and B of a lane slice.
 // Stage A takes the bundle from the spine, and its read enables and addresses go to the macro pins with
 // no logic between. Stage B holds what the operand stage needs one cycle later: a one-hot pick per operand,
-// decoded here from the 5-bit select, the operand loads, the stall bit and the latch loads. The latch loads
-// drive the reuse-latch clock gates directly and ignore the stall bit.
+// decoded here from the 5-bit select, the operand loads, the stall bit and the latch loads. The stall bit
+// holds back both the operand loads and, at the reuse-latch clock gates, the latch loads.
 
 module rf_slice_control
   import cavern_pkg::*;
@@ -23,7 +23,8 @@
   output logic [NUM_BANKS-1:0][ENTRY_BITS-1:0]          read_address,
   output logic [NUM_OPERANDS-1:0][NUM_SOURCES-1:0]      operand_pick,
   output logic [NUM_OPERANDS-1:0]                       operand_load,
-  output logic [NUM_LATCHES-1:0]                        latch_load
+  output logic [NUM_LATCHES-1:0]                        latch_load,
+  output logic                                          stall
 );
 
   logic [NUM_OPERANDS-1:0][SEL_BITS-1:0] select_a;
@@ -82,6 +83,7 @@
   end
 
   assign operand_load = operand_load_b & {NUM_OPERANDS{!stall_b}};
+  assign stall = stall_b;
 
   // Stage B, picks
   always_ff @(posedge clk) begin
--- a/rtl/slice/rf_slice_reuse.sv
+++ b/rtl/slice/rf_slice_reuse.sv
@@ -1,25 +1,29 @@
 // Reuse latches of a lane slice.
-// Latch k of bank b takes that bank's read data at every edge where its stage-B load bit is set. Each
-// latch has a clock gate of its own with the load bit, a flop output, as its enable, so that a later
-// stepping can qualify the enable with the stall bit in a few gates.
+// Latch k of bank b takes that bank's read data at every edge where its stage-B load bit is set and
+// the stage-B stall bit is clear. Each latch has a clock gate of its own, whose enable is the load bit
+// qualified by the stall bit, so a bundle held by a stall loads its latches once, when it goes through.
 
 module rf_slice_reuse
   import cavern_pkg::*;
 (
   input  logic                                   clk,
   input  logic                                   scan_en,
+  input  logic                                   stall,
   input  logic [NUM_LATCHES-1:0]                 latch_load,
   input  logic [NUM_BANKS-1:0][SLICE_BITS-1:0]   read_data,
   output logic [NUM_LATCHES-1:0][SLICE_BITS-1:0] latch_data
 );
 
   for (genvar i = 0; i < NUM_LATCHES; i++) begin : g_latch
+    logic                  latch_enable;
     logic                  latch_clk;
     logic [SLICE_BITS-1:0] latch_q;
 
+    assign latch_enable = latch_load[i] & ~stall;
+
     clock_gate u_gate (
       .clk         (clk),
-      .enable      (latch_load[i]),
+      .enable      (latch_enable),
       .test_enable (scan_en),
       .gated_clk   (latch_clk)
     );
--- a/rtl/top/cavern.sv
+++ b/rtl/top/cavern.sv
@@ -69,11 +69,7 @@
   logic [OP_BITS-1:0] head_op;
   logic               head_pop;
   logic [15:0]        warp_en;
-  // FORCE_SINGLE is stored and synchronized but has no load in stepping A0. The net is kept so
-  // that its synchronizer survives synthesis for the B0 change.
-  /* verilator lint_off UNUSEDSIGNAL */
   (* keep *) logic    force_single;
-  /* verilator lint_on UNUSEDSIGNAL */
   logic [15:0]        issue_count;
   logic [15:0]        dual_count;
 
@@ -110,6 +106,7 @@
     .sbr_reg      (sbr_reg),
     .dsp_stall    (dsp_stall),
     .warp_en      (warp_en),
+    .force_single (force_single),
     .bnd_stall    (bnd_stall),
     .bnd_rd_en    (bnd_rd_en),
     .bnd_rd_addr  (bnd_rd_addr),
--- a/rtl/top/cavern_sched.sv
+++ b/rtl/top/cavern_sched.sv
@@ -28,6 +28,7 @@
   input  logic                              dsp_stall,
 
   input  logic [NUM_WARPS-1:0]              warp_en,
+  input  logic                              force_single,
 
   // Bundle
   output logic                              bnd_stall,
@@ -399,11 +400,12 @@
   assign first_view = expand(first_summary, first_op[OP_C_REUSE:0]);
   assign second_view = expand(second_summary, second_op[OP_C_REUSE:0]);
 
-  // Fit and grants. Each grant ends in its own gate with a kept hold input, which the B0 change
-  // to the second slot's hold relies on.
+  // Fit and grants. Each grant ends in its own gate with a kept hold input. FORCE_SINGLE joins the
+  // second slot's hold there, after the select loop, so it masks the second pick alone.
   logic any_first;
   logic any_second;
   logic pair_fits;
+  logic hold1;
   (* keep *) logic raw_grant0;
   (* keep *) logic raw_grant1;
   (* keep *) logic grant0;
@@ -415,8 +417,9 @@
   assign raw_grant0 = any_first;
   assign raw_grant1 = any_second & pair_fits & ~busy_q;
 
+  assign hold1 = hold1_q | force_single;
   assign grant0 = raw_grant0 & ~hold0_q;
-  assign grant1 = raw_grant1 & ~hold1_q;
+  assign grant1 = raw_grant1 & ~hold1;
 
   // Latch update
   logic [NL-1:0]   latch_load;
