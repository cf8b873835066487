deliberate test bug: PARAM.REV reads 0, as in release 1.2 (metal revision 1, fault for the bench)
--- a/build/rev1/src/rtl/knn_ahb_regs.sv
+++ b/build/rev1/src/rtl/knn_ahb_regs.sv
@@ -52,7 +52,7 @@
   localparam logic [K_W-1:0] K_MAX = K_W'(K);
   localparam logic [PASS_LEN_W-1:0] PASS_LEN_MAX = PASS_LEN_W'(65536);
   localparam logic [PASS_LEN_W-1:0] PASS_LEN_RESET = PASS_LEN_W'(4096);
-  localparam logic [7:0] METAL_REV = 8'd1;
+  localparam logic [7:0] METAL_REV = 8'd0;
 
   logic access;
   logic legal;
