diff --git a/rtl/cfr_combiner.sv b/rtl/cfr_combiner.sv
index 4570c67..c5789a2 100644
--- a/rtl/cfr_combiner.sv
+++ b/rtl/cfr_combiner.sv
@@ -1,9 +1,11 @@
 // Combiner of one iteration. It subtracts the six slot products of a frame
-// from the delayed sample, y = sat_s(rnd((x << 12) - sum(p), 12), 16), at 34
-// bits, and flags a frame in which I or Q saturated. The even slots are added
-// up in phase A and taken from the sample in phase B, the odd slots in phase
-// B and phase A. The result register is loaded in phase B and is the next
-// iteration's input, or the source of the output port.
+// from the delayed sample, y = sat_sym(rnd((x << 12) - sum(p), 12), 16), at
+// 34 bits, and flags a frame in which I or Q saturated. The range is
+// symmetric, so a result of -32768 leaves as -32767 and counts as saturated.
+// The even slots are added up in phase A and taken from the sample in phase
+// B, the odd slots in phase B and phase A. The result register is loaded in
+// phase B and is the next iteration's input, or the source of the output
+// port.
 module cfr_combiner
   import cfr_pkg::*;
 (
@@ -39,6 +41,8 @@ module cfr_combiner
   logic signed [ROUNDED_WIDTH-1:0] rounded [2];
   logic [1:0]                      clipped;
   logic signed [SAMPLE_WIDTH-1:0]  limited [2];
+  logic [1:0]                      at_minimum;
+  logic signed [SAMPLE_WIDTH-1:0]  symmetric [2];
   logic                            y_sat;
 
   // Even slots
@@ -82,9 +86,17 @@ module cfr_combiner
     end
   end
 
+  // Symmetric range: -32768 becomes -32767
+  always_comb begin
+    for (int c = 0; c < 2; c++) begin
+      at_minimum[c] = limited[c] == {1'b1, {(SAMPLE_WIDTH-1){1'b0}}};
+      symmetric[c] = {limited[c][SAMPLE_WIDTH-1:1], limited[c][0] | at_minimum[c]};
+    end
+  end
+
   always_ff @(posedge phase_b_clk) begin
-    y_i <= limited[0];
-    y_q <= limited[1];
+    y_i <= symmetric[0];
+    y_q <= symmetric[1];
   end
 
   always_ff @(posedge phase_b_clk) begin
@@ -93,7 +105,7 @@ module cfr_combiner
       y_sat <= 1'b0;
     end else begin
       y_valid <= total_valid;
-      y_sat <= clipped != '0;
+      y_sat <= clipped != '0 || at_minimum != '0;
     end
   end
 
diff --git a/rtl/cfr_packet_if.sv b/rtl/cfr_packet_if.sv
index f42d33d..14cb8ce 100644
--- a/rtl/cfr_packet_if.sv
+++ b/rtl/cfr_packet_if.sv
@@ -73,6 +73,7 @@ module cfr_packet_if
   localparam logic [7:0] OPCODE_READ_RESPONSE = 8'h82;
   localparam logic [7:0] OPCODE_INTERVAL_STATUS = 8'h90;
   localparam logic [15:0] CHIP_ID = 16'hCF12;
+  localparam logic [3:0] REVISION = 4'd1;
   localparam int QUEUE_DEPTH = 32;
   localparam int READY_LEVEL = 16;
   localparam int POP_COPIES = 4;
@@ -338,7 +339,7 @@ module cfr_packet_if
     read_value = '0;
     read_value = read_value | ({32{select_ctrl}} & 32'(cfg_enable));
     read_value = read_value | ({32{select_threshold}} & 32'(cfg_threshold));
-    read_value = read_value | ({32{select_id}} & {CHIP_ID, 12'd0, 4'(ITERATIONS)});
+    read_value = read_value | ({32{select_id}} & {CHIP_ID, 8'd0, REVISION, 4'(ITERATIONS)});
     for (int c = 0; c < 8; c++) begin
       read_value = read_value | ({32{select_evm2[c]}} & 32'(cfg_evm2[c]));
       read_value = read_value | ({32{select_step[c]}} & 32'(cfg_step[c]));
