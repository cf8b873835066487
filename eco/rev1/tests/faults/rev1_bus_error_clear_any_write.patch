deliberate test bug: every write to STATUS clears STATUS.BUS_ERROR, with bit 4 set or not (metal revision 1, fault for the bench)
--- a/build/rev1/src/rtl/knn_ahb_regs.sv
+++ b/build/rev1/src/rtl/knn_ahb_regs.sv
@@ -206,7 +206,7 @@
       bus_error <= 1'b0;
     end else if (error_first) begin
       bus_error <= 1'b1;
-    end else if (write_status && hwdata[4]) begin
+    end else if (write_status) begin
       bus_error <= 1'b0;
     end
   end
