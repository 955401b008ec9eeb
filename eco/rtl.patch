diff --git a/rtl/colorsep.sv b/rtl/colorsep.sv
index 2273e5b..e2db53e 100644
--- a/rtl/colorsep.sv
+++ b/rtl/colorsep.sv
@@ -160,6 +160,7 @@ module colorsep #(
   logic [3:0]         nodes_y;
   logic [3:0]         nodes_k;
   logic [10:0]        limit;
+  logic [7:0]         protect;
 
   config_regs u_config_regs (
     .clk              (pix_clk),
@@ -195,7 +196,8 @@ module colorsep #(
     .nodes_m          (nodes_m),
     .nodes_y          (nodes_y),
     .nodes_k          (nodes_k),
-    .limit            (limit)
+    .limit            (limit),
+    .protect          (protect)
   );
 
   // Axis locators
@@ -352,6 +354,7 @@ module colorsep #(
     .stage_valid  (stage_valid),
     .ink_pair     (ink_pair),
     .limit        (limit),
+    .protect      (protect),
     .result       (result),
     .result_valid (result_valid)
   );
diff --git a/rtl/config_regs.sv b/rtl/config_regs.sv
index 15591db..30a9143 100644
--- a/rtl/config_regs.sv
+++ b/rtl/config_regs.sv
@@ -37,7 +37,8 @@ module config_regs (
   output logic [3:0]        nodes_m,
   output logic [3:0]        nodes_y,
   output logic [3:0]        nodes_k,
-  output logic [10:0]       limit
+  output logic [10:0]       limit,
+  output logic [7:0]        protect
 );
 
   // Word offsets in the register window
@@ -45,6 +46,7 @@ module config_regs (
   localparam logic [11:0] OFFSET_STATUS = 12'h001;
   localparam logic [11:0] OFFSET_LIMIT = 12'h002;
   localparam logic [11:0] OFFSET_NODES = 12'h003;
+  localparam logic [11:0] OFFSET_PROTECT = 12'h004;
 
   // Breakpoint words C0 C1 M0 M1 Y0 Y1 K0 K1 K2, with the bytes that hold a breakpoint.
   // Byte 0 of each axis's first word is bp[0], which is always 0.
@@ -184,6 +186,15 @@ module config_regs (
     end
   end
 
+  // Protected channels
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      protect <= 8'h08;
+    end else if (register_write && offset == OFFSET_PROTECT) begin
+      protect <= cfg_wdata[7:0];
+    end
+  end
+
   // Limit and node counts
   logic clk_limit;
   logic clk_nodes;
@@ -310,6 +321,9 @@ module config_regs (
     if (offset == OFFSET_NODES) begin
       register_data = {16'd0, nodes};
     end
+    if (offset == OFFSET_PROTECT) begin
+      register_data = {24'd0, protect};
+    end
     for (int w = 0; w < BREAKPOINT_WORDS; w++) begin
       if (offset == BREAKPOINT_OFFSET[w]) begin
         register_data = breakpoint_word[w];
diff --git a/rtl/ink_limiter.sv b/rtl/ink_limiter.sv
index bf7c91e..a6c587a 100644
--- a/rtl/ink_limiter.sv
+++ b/rtl/ink_limiter.sv
@@ -1,9 +1,10 @@
-// Limits the total ink of a pixel by scaling its chromatic channels.
-// The ink pairs are collected in cycles 9 to 12, where the chromatic sum S and
-// the allowance A = max(0, LIMIT - K) are formed. Cycle 13 forms 2S and 3S and
-// the pass flag S <= A, the divider finds q = floor(256 A / S) in cycles 14 to
-// 17, and four multipliers scale channels 0 to 3 in cycle 18 and 4 to 7 in
-// cycle 19. A passing pixel and every bypassed channel keep their values.
+// Limits the total ink of a pixel by scaling the channels that are not protected.
+// The ink pairs are collected in cycles 9 to 12, where the sum S of the counted
+// channels and the allowance A = max(0, LIMIT - P) are formed, P being the sum of the
+// protected ones. Cycle 13 forms 2S and 3S and the pass flag S <= A, the divider finds
+// q = floor(256 A / S) in cycles 14 to 17, and four multipliers scale channels 0 to 3
+// in cycle 18 and 4 to 7 in cycle 19. A passing pixel and every protected channel
+// keep their values.
 module ink_limiter (
   input  logic        clk,
   input  logic        rst_n,
@@ -11,6 +12,7 @@ module ink_limiter (
   input  logic [19:0] stage_valid,
   input  logic [15:0] ink_pair,
   input  logic [10:0] limit,
+  input  logic [7:0]  protect,
   output logic [63:0] result,
   output logic        result_valid
 );
@@ -22,7 +24,10 @@ module ink_limiter (
   logic [15:0] pair1_q;
   logic [15:0] pair2_q;
 
-  logic [7:0]  black;
+  logic [7:0]  channel [8];
+  logic [7:0]  counted [8];
+  logic [7:0]  kept [8];
+  logic [11:0] headroom;
   logic [10:0] sum;
   logic [10:0] allowance;
   logic        clk_total;
@@ -90,11 +95,33 @@ module ink_limiter (
     pair2_q <= ink_pair;
   end
 
-  // Chromatic sum and allowance
-  assign black = pair1_q[15:8];
-  assign sum = 11'(pair0_q[7:0]) + 11'(pair0_q[15:8]) + 11'(pair1_q[7:0])
-             + 11'(pair2_q[7:0]) + 11'(pair2_q[15:8]) + 11'(ink_pair[7:0]) + 11'(ink_pair[15:8]);
-  assign allowance = (limit > 11'(black)) ? limit - 11'(black) : 11'd0;
+  // Counted sum and allowance
+  assign channel = '{pair0_q[7:0], pair0_q[15:8], pair1_q[7:0], pair1_q[15:8],
+                     pair2_q[7:0], pair2_q[15:8], ink_pair[7:0], ink_pair[15:8]};
+
+  for (genvar n = 0; n < 8; n++) begin : g_mask
+    assign counted[n] = protect[n] ? 8'd0 : channel[n];
+    assign kept[n] = protect[n] ? channel[n] : 8'd0;
+  end
+
+  assign sum = 11'(counted[0]) + 11'(counted[1]) + 11'(counted[2]) + 11'(counted[3])
+             + 11'(counted[4]) + 11'(counted[5]) + 11'(counted[6]) + 11'(counted[7]);
+
+  // The allowance is one sum of LIMIT and the inverted protected channels, so that all
+  // nine share one carry-save tree instead of a subtraction after the protected sum.
+  // An inverted channel is -ch - 1 in 12 bits, so the 8 makes headroom = LIMIT - P,
+  // which lies in -2040 to 2047, and its sign bit clamps the allowance at zero.
+  assign headroom = 12'(limit) + ~12'(kept[0]) + ~12'(kept[1]) + ~12'(kept[2]) + ~12'(kept[3])
+                  + ~12'(kept[4]) + ~12'(kept[5]) + ~12'(kept[6]) + ~12'(kept[7]) + 12'd8;
+  assign allowance = headroom[11] ? 11'd0 : headroom[10:0];
+
+  // LIMIT and PROTECT change only while the pipeline is empty, and the next pixel
+  // reaches cycle 12 no sooner than 12 cycles later. The constraints give their paths
+  // into sum_q and allowance_q two cycles on that ground, so it is checked here.
+  // verilator lint_off SYNCASYNCNET
+  assert property (@(posedge clk) disable iff (!rst_n)
+    ($changed(limit) || $changed(protect)) |-> (stage_valid == '0) && $past(stage_valid == '0));
+  // verilator lint_on SYNCASYNCNET
 
   clock_gate u_gate_total (
     .clk         (clk),
@@ -153,9 +180,8 @@ module ink_limiter (
   end
 
   // Scaling multipliers
-  // K takes its multiplier in cycle 18 like every other channel, and its
-  // bypass keeps it unchanged.
-  assign bypass_channel = 8'b0000_1000;
+  // Every channel takes its multiplier, and a protected one is then selected unscaled.
+  assign bypass_channel = protect;
   assign high_half = stage_valid[19];
   assign factor = high_half ? quotient_q : quotient;
 
