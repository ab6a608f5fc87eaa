--- a/rtl/lane_round.v
+++ b/rtl/lane_round.v
@@ -1,8 +1,8 @@
 // Narrowing round bit
 
 // Kept as its own module so that the half-to-even change can be made in
-// metal. It rounds half up here, and the accumulator's low bits are wired in
-// for the exact-half test that the change adds.
+// metal. It rounds half to even. An exact half clears the result's bit 0,
+// which sum bit 16 sets only when the truncated high half is even.
 (* keep_hierarchy *)
 module lane_round (
     input  wire [63:0] accumulator_low,
@@ -10,6 +10,16 @@
     output wire [3:0]  result_bit0
 );
 
-    assign result_bit0 = sum_bit16;
+    wire [3:0] exact_half;
+
+    genvar element;
+
+    generate
+        for (element = 0; element < 4; element = element + 1) begin : elements
+            assign exact_half[element] = accumulator_low[16*element+15] & ~|accumulator_low[16*element +: 15];
+        end
+    endgenerate
+
+    assign result_bit0 = sum_bit16 & ~exact_half;
 
 endmodule
