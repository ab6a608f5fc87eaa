--- a/rtl/vpu_pair_conflict.v
+++ b/rtl/vpu_pair_conflict.v
@@ -16,12 +16,15 @@
     wire [1:0] bank_1 = regs[7:6];
     wire [1:0] bank_2 = regs[13:12];
     wire [1:0] bank_3 = regs[19:18];
+    wire [3:0] index_0 = regs[5:2];
+    wire [3:0] index_1 = regs[11:8];
+    wire [3:0] index_2 = regs[17:14];
 
-    // any two reads in one bank conflict
-    assign conflict_01 = active[0] & active[1] & (bank_0 == bank_1);
-    assign conflict_02 = active[0] & active[2] & (bank_0 == bank_2);
+    // any two reads in one bank conflict, but two sources naming one register read it once
+    assign conflict_01 = active[0] & active[1] & (bank_0 == bank_1) & (index_0 != index_1);
+    assign conflict_02 = active[0] & active[2] & (bank_0 == bank_2) & (index_0 != index_2);
     assign conflict_03 = active[0] & active[3] & (bank_0 == bank_3);
-    assign conflict_12 = active[1] & active[2] & (bank_1 == bank_2);
+    assign conflict_12 = active[1] & active[2] & (bank_1 == bank_2) & (index_1 != index_2);
     assign conflict_13 = active[1] & active[3] & (bank_1 == bank_3);
     assign conflict_23 = active[2] & active[3] & (bank_2 == bank_3);
 
