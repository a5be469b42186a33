--- a/rtl/mvr_lane_datapath.sv
+++ b/rtl/mvr_lane_datapath.sv
@@ -160,9 +160,9 @@
     .sum       (sum)
   );
 
-  // the residual is never negative and below 2^18
+  // the residual is a quarter of the sum, which is never negative and below 2^18
   always_ff @(posedge clk) begin
-    out_residual <= sum[17:16] != 2'b00 ? 16'hffff : sum[15:0];
+    out_residual <= sum[17:2];
   end
 
   // gain, rounding, add and clamp of y in cycles 9 and 10, of x in 10 and 11
