--- a/rtl/cfg_core.v
+++ b/rtl/cfg_core.v
@@ -115,7 +115,7 @@
         end
     end
 
-    // Staged matrix, identity after a full reset
+    // Staged matrix, zero after a full reset
     wire matrix0_clk;
     wire matrix1_clk;
     wire commit_clk;
@@ -136,7 +136,7 @@
 
     always @(posedge matrix0_clk) begin
         if (clear_all) begin
-            staged_m00 <= 13'd1024;
+            staged_m00 <= 13'd0;
             staged_m01 <= 13'd0;
         end else begin
             staged_m00 <= req_low;
@@ -147,7 +147,7 @@
     always @(posedge matrix1_clk) begin
         if (clear_all) begin
             staged_m10 <= 13'd0;
-            staged_m11 <= 13'd1024;
+            staged_m11 <= 13'd0;
         end else begin
             staged_m10 <= req_low;
             staged_m11 <= req_high;
@@ -164,10 +164,10 @@
 
     always @(posedge commit_clk) begin
         if (clear_all) begin
-            m00 <= 13'd1024;
+            m00 <= 13'd0;
             m01 <= 13'd0;
             m10 <= 13'd0;
-            m11 <= 13'd1024;
+            m11 <= 13'd0;
         end else begin
             m00 <= staged_m00;
             m01 <= staged_m01;
