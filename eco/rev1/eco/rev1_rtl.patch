--- a/rtl/knn_ahb_regs.sv
+++ b/rtl/knn_ahb_regs.sv
@@ -1,7 +1,8 @@
 // AHB-Lite register file on hclk.
 // Legal transfers are aligned words to the seven registers and complete with no wait state. Any other
-// transfer gets the two-cycle ERROR response and changes nothing. Writes land in the working set, and a
-// write of CTRL.COMMIT copies the working set, with the MODE bit of that same write, into the committed set.
+// transfer gets the two-cycle ERROR response, changes nothing and sets STATUS.BUS_ERROR. Writes land in the
+// working set, and a write of CTRL.COMMIT copies the working set, with the MODE bit of that same write, into
+// the committed set.
 
 module knn_ahb_regs
   import knn_pkg::*;
@@ -51,6 +52,7 @@
   localparam logic [K_W-1:0] K_MAX = K_W'(K);
   localparam logic [PASS_LEN_W-1:0] PASS_LEN_MAX = PASS_LEN_W'(65536);
   localparam logic [PASS_LEN_W-1:0] PASS_LEN_RESET = PASS_LEN_W'(4096);
+  localparam logic [7:0] METAL_REV = 8'd1;
 
   logic access;
   logic legal;
@@ -80,6 +82,7 @@
   logic [DIST_W-1:0] committed_radius;
   logic [PASS_LEN_W-1:0] committed_pass_len;
   logic aborted;
+  logic bus_error;
   logic [15:0] passes;
   logic [31:0] read_value;
 
@@ -187,7 +190,7 @@
   assign committed = {committed_mode, committed_k, committed_radius, committed_pass_len};
 
   // STATUS
-  // A new abort wins over a clear in the same cycle, so that no abort is lost.
+  // A new abort or bus error wins over a clear in the same cycle, so that no event is lost.
   always_ff @(posedge hclk) begin
     if (!hresetn) begin
       aborted <= 1'b0;
@@ -200,6 +203,16 @@
 
   always_ff @(posedge hclk) begin
     if (!hresetn) begin
+      bus_error <= 1'b0;
+    end else if (error_first) begin
+      bus_error <= 1'b1;
+    end else if (write_status && hwdata[4]) begin
+      bus_error <= 1'b0;
+    end
+  end
+
+  always_ff @(posedge hclk) begin
+    if (!hresetn) begin
       passes <= '0;
     end else if (pass_event) begin
       passes <= passes + 16'd1;
@@ -215,8 +228,8 @@
       INDEX_RADIUS_LO: read_value = working_radius[31:0];
       INDEX_RADIUS_HI: read_value[DIST_W-33:0] = working_radius[DIST_W-1:32];
       INDEX_PASS_LEN: read_value[PASS_LEN_W-1:0] = working_pass_len;
-      INDEX_STATUS: read_value = {passes, 12'd0, aborted, main_reset, pending, busy};
-      INDEX_PARAM: read_value = {8'd0, 8'(TILES), 8'(LANES), 8'(K)};
+      INDEX_STATUS: read_value = {passes, 11'd0, bus_error, aborted, main_reset, pending, busy};
+      INDEX_PARAM: read_value = {METAL_REV, 8'(TILES), 8'(LANES), 8'(K)};
       default: read_value = '0;
     endcase
   end
