--- a/rtl/msch_csr.sv
+++ b/rtl/msch_csr.sv
@@ -81,11 +81,11 @@
   function automatic logic [31:0] rw_reset(int r);
     case (r)
       0:       rw_reset = 32'h0000_0002;
-      1:       rw_reset = 32'h3022_0F0F;
-      2:       rw_reset = 32'h0402_1004;
-      3:       rw_reset = 32'h270C_1510;
-      4:       rw_reset = 32'h1148_0608;
-      5:       rw_reset = 32'h2006_00E0;
+      1:       rw_reset = 32'h3928_1212;
+      2:       rw_reset = 32'h0402_1305;
+      3:       rw_reset = 32'h2E0F_1913;
+      4:       rw_reset = 32'h1455_080A;
+      5:       rw_reset = 32'h2608_0107;
       6:       rw_reset = 32'h0000_0004;
       7:       rw_reset = 32'h0088_0061;
       8:       rw_reset = 32'h0000_169F;
