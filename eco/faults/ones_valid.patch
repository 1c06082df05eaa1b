deliberate test bug: the depth converter without the all-ones test, as in
release 1.1, so a depth of all ones converts to round(K / 65535)

--- a/rtl/nampula_dru.sv
+++ b/rtl/nampula_dru.sv
@@ -139,7 +139,7 @@
     .Q_W            (12),
     .SIDE_W         (3),
     .BITS_PER_STAGE (1),
-    .ONES_INVALID   (1'b1)
+    .ONES_INVALID   (1'b0)
   ) u_depth_converter (
     .clk       (clk_core),
     .rst_n     (rst_sync_n),
