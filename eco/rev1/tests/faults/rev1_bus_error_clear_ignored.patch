deliberate test bug: a write to STATUS with bit 4 set does not clear STATUS.BUS_ERROR (metal revision 1, fault for the bench)
--- a/build/rev1/src/rtl/knn_ahb_regs.sv
+++ b/build/rev1/src/rtl/knn_ahb_regs.sv
@@ -206,8 +206,6 @@
       bus_error <= 1'b0;
     end else if (error_first) begin
       bus_error <= 1'b1;
-    end else if (write_status && hwdata[4]) begin
-      bus_error <= 1'b0;
     end
   end
 
