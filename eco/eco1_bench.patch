diff --git a/tb/buyo_cfr_tb.sv b/tb/buyo_cfr_tb.sv
index 114cc7d..8d165b8 100644
--- a/tb/buyo_cfr_tb.sv
+++ b/tb/buyo_cfr_tb.sv
@@ -14,8 +14,10 @@ module buyo_cfr_tb;
   localparam logic [15:0] ID_ADDRESS = 16'h0002;
   localparam logic [7:0] READ_RESPONSE = 8'h82;
 
-  // Iterations of the design as built
+  // Iterations of the design as built, and its revision in ID[7:4]
   localparam int ITERATIONS = cfr_pkg::ITERATIONS;
+  localparam int REVISION = 1;
+  localparam logic [15:0] LOWEST = 16'h8000;
 
   // Bench sizes
   localparam int MAX_SAMPLES = 1 << 17;
@@ -433,6 +435,8 @@ module buyo_cfr_tb;
     if (out_valid) begin
       if ($isunknown({out_i, out_q}))
         mismatch($sformatf("output sample %0d is unknown (I=%h Q=%h)", outputs_seen, out_i, out_q));
+      if (out_i == LOWEST || out_q == LOWEST)
+        mismatch($sformatf("output sample %0d carries -32768 (I=%h Q=%h)", outputs_seen, out_i, out_q));
       if (outputs_seen >= out_count) begin
         mismatch($sformatf("output sample %0d is beyond the %0d expected", outputs_seen, out_count));
       end else begin
@@ -543,6 +547,8 @@ module buyo_cfr_tb;
           mismatch($sformatf("ID reads %0d iterations, an earlier read gave %0d", pkt_out_data[3:0], iterations));
         iterations = int'(pkt_out_data[3:0]);
         iterations_seen = 1'b1;
+        if (int'(pkt_out_data[7:4]) != REVISION)
+          mismatch($sformatf("ID gives revision %0d, the design is revision %0d", pkt_out_data[7:4], REVISION));
       end
       packet_start = pkt_out_last === 1'b1;
       words_seen++;
