deliberate test bug: halfword transfers do not set STATUS.BUS_ERROR (metal revision 1, fault for the bench)
--- a/build/rev1/src/rtl/knn_ahb_regs.sv
+++ b/build/rev1/src/rtl/knn_ahb_regs.sv
@@ -83,6 +83,7 @@
   logic [PASS_LEN_W-1:0] committed_pass_len;
   logic aborted;
   logic bus_error;
+  logic halfword_phase;
   logic [15:0] passes;
   logic [31:0] read_value;
 
@@ -108,6 +109,7 @@
 
   always_ff @(posedge hclk) begin
     phase_index <= haddr[4:2];
+    halfword_phase <= hsize == 3'd1;
   end
 
   assign hreadyout = !error_first;
@@ -204,7 +206,7 @@
   always_ff @(posedge hclk) begin
     if (!hresetn) begin
       bus_error <= 1'b0;
-    end else if (error_first) begin
+    end else if (error_first && !halfword_phase) begin
       bus_error <= 1'b1;
     end else if (write_status && hwdata[4]) begin
       bus_error <= 1'b0;
