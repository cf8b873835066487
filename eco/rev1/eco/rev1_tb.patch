--- a/tb/alfalfa_knn_tb.sv	2026-12-24 22:51:47.084791897 +0000
+++ b/tb/alfalfa_knn_tb.sv	2026-12-24 22:55:27.355246706 +0000
@@ -857,13 +857,18 @@
   bit slave_legal = 1'b0;
   logic [11:0] slave_addr = '0;
   int slave_error_cycle = 0;
+  // STATUS.BUS_ERROR (release 1.3): set at the edge that ends an ERROR response's first cycle, cleared by a
+  // legal write to STATUS with bit 4 set and by hresetn
+  bit bus_error_now = 1'b0;
+  int bus_errors_seen = 0;
 
   function automatic bit legal_transfer(logic [11:0] addr, logic [2:0] size);
     return size == 3'd2 && addr[1:0] == 2'b00 && addr <= ADDR_PARAM;
   endfunction
 
+  // REV = 1 from release 1.3
   function automatic logic [31:0] param_value();
-    return {8'd0, 8'(TILES), 8'(LANES), 8'(K)};
+    return {8'd1, 8'(TILES), 8'(LANES), 8'(K)};
   endfunction
 
   function automatic void reset_registers();
@@ -881,7 +886,9 @@
     now = $realtime;
     window = 6 * hclk_period + 2 * clk_period;
     latest = commit_count - 1;
-    if (value[15:4] !== '0) fail($sformatf("STATUS reads %08h, bits 15:4 must be 0", value));
+    if (value[15:5] !== '0) fail($sformatf("STATUS reads %08h, bits 15:5 must be 0", value));
+    // BUS_ERROR is an hclk register with no synchronizer, so it is exact at every read
+    if (value[4] !== bus_error_now) fail($sformatf("STATUS.BUS_ERROR is %b, expected %b", value[4], bus_error_now));
 
     // the synchronizers restart from their reset values when hresetn ends
     if (now - fabric_reset_rise < window) return;
@@ -949,6 +956,7 @@
           aborted_uncertain = 1'b0;
           aborted_changed = $realtime;
         end
+        if (value[4]) bus_error_now = 1'b0;
       end
       default: begin
       end
@@ -979,7 +987,15 @@
     if (fabric_reset_acted && !fabric_in_reset && slave_phase && slave_legal && slave_write && hready === 1'b1)
       apply_write(slave_addr, hwdata);
 
+    // an ERROR response sets BUS_ERROR at the edge that ends its first cycle
+    if (fabric_reset_acted && !fabric_in_reset && hresetn && slave_phase && !slave_legal &&
+        slave_error_cycle == 0) begin
+      bus_error_now = 1'b1;
+      bus_errors_seen++;
+    end
+
     if (!hresetn) begin
+      bus_error_now = 1'b0;
       if (!fabric_in_reset) begin
         reset_registers();
         fabric_reset_now = 1'b1;
@@ -1297,6 +1313,149 @@
     drain_traffic();
   endtask
 
+  // Release 1.3: STATUS.BUS_ERROR and PARAM.REV
+
+  // a transfer that gets ERROR, then a STATUS read in the next data phase, which sees BUS_ERROR set
+  function automatic string direction(logic write);
+    string text;
+    text = write ? "write" : "read";
+    return text;
+  endfunction
+
+  task automatic bus_error_raise(logic [11:0] addr, logic write, logic [2:0] size, string kind);
+    int id;
+    int read_id;
+    ahb_issue(1'b1, 2'b10, addr, write, size, 32'hFFFF_FFFF, 0, id);
+    ahb_issue(1'b1, 2'b10, ADDR_STATUS, 1'b0, 3'd2, '0, 0, read_id);
+    ahb_wait(read_id);
+    if (ahb_result[read_id % 256][4] !== 1'b1)
+      fail($sformatf("STATUS.BUS_ERROR is %b in the data phase after the ERROR of a %s %s of 0x%03h size %0d",
+                     ahb_result[read_id % 256][4], kind, direction(write), addr, size));
+  endtask
+
+  task automatic bus_error_read(logic expected, string after, output logic [31:0] value);
+    reg_read(ADDR_STATUS, value);
+    if (value[4] !== expected)
+      fail($sformatf("STATUS.BUS_ERROR is %b after %s, expected %b", value[4], after, expected));
+  endtask
+
+  // the result of the STATUS read with this id, against the BUS_ERROR level it must show
+  function automatic void bus_error_result(int id, logic expected, string after);
+    if (ahb_result[id % 256][4] !== expected)
+      fail($sformatf("STATUS.BUS_ERROR is %b in the data phase after %s, expected %b", ahb_result[id % 256][4], after,
+                     expected));
+  endfunction
+
+  // Each illegal kind, read and write, sets BUS_ERROR and no other STATUS bit; the bit stays through reads and
+  // through writes without bit 4, and a write to STATUS with bit 4 set clears it.
+  task automatic run_bus_error();
+    logic [31:0] quiet;
+    logic [31:0] value;
+    int id;
+    int read_id;
+    logic [11:0] bad_addr [15] = '{12'h015, 12'h016, 12'h017, 12'h001, 12'h01A, 12'h014, 12'h015, 12'h014,
+                                   12'h000, 12'h014, 12'h018, 12'h01C, 12'h020, 12'h814, 12'hFFC};
+    logic [2:0] bad_size [15] = '{3'd2, 3'd2, 3'd2, 3'd2, 3'd2, 3'd0, 3'd0, 3'd1, 3'd1, 3'd3, 3'd7, 3'd2, 3'd2, 3'd2,
+                                  3'd2};
+    string bad_kind [15] = '{"unaligned", "unaligned", "unaligned", "unaligned", "unaligned", "byte", "byte",
+                             "halfword", "halfword", "doubleword", "1024-bit", "unused offset", "unused offset",
+                             "unused offset", "unused offset"};
+    logic [31:0] keep_values [6] = '{32'h0, 32'hFFFF_FFEF, 32'h8, 32'h7, 32'hFFFF_0000, 32'h20};
+
+    // REV
+    reg_read(ADDR_PARAM, value);
+    if (value[31:24] !== 8'd1) fail($sformatf("PARAM.REV reads %0d, expected 1", value[31:24]));
+
+    foreach (bad_addr[i]) begin
+      for (int write = 0; write < 2; write++) begin
+        reg_write(ADDR_STATUS, 32'h10);
+        bus_error_read(1'b0, "a write of 0x10 to STATUS", quiet);
+        bus_error_raise(bad_addr[i], 1'(write), bad_size[i], bad_kind[i]);
+        reg_read(ADDR_K, value);
+        bus_error_read(1'b1, $sformatf("a %s %s and a read of K", bad_kind[i], direction(write)), value);
+        if (value[31:16] !== quiet[31:16] || value[3:0] !== quiet[3:0])
+          fail($sformatf("STATUS reads %08h after a %s %s, %08h before: an ERROR changed a bit other than BUS_ERROR",
+                         value, bad_kind[i], direction(write), quiet));
+        bus_error_read(1'b1, "a second read of STATUS", value);
+      end
+    end
+
+    // writes that leave BUS_ERROR set: STATUS without bit 4 (bit 3 alone among them), and bit 4 elsewhere
+    foreach (keep_values[i]) begin
+      reg_write(ADDR_STATUS, keep_values[i]);
+      bus_error_read(1'b1, $sformatf("a write of %08h to STATUS", keep_values[i]), value);
+    end
+    reg_write(ADDR_PARAM, 32'h10);
+    bus_error_read(1'b1, "a write of 0x10 to PARAM", value);
+    reg_write(ADDR_CTRL, 32'h11);
+    reg_write(ADDR_K, 32'h10);
+    reg_write(ADDR_RADIUS_LO, 32'hFFFF_FFFF);
+    reg_write(ADDR_RADIUS_HI, 32'h10);
+    reg_write(ADDR_PASS_LEN, 32'h1010);
+    bus_error_read(1'b1, "writes with bit 4 set to CTRL, K, RADIUS_LO, RADIUS_HI and PASS_LEN", value);
+    // illegal writes with bit 4 set to STATUS itself change nothing
+    ahb_issue(1'b1, 2'b10, ADDR_STATUS, 1'b1, 3'd0, 32'h10, 0, id);
+    ahb_issue(1'b1, 2'b10, ADDR_STATUS, 1'b1, 3'd1, 32'h10, 0, id);
+    ahb_issue(1'b1, 2'b10, ADDR_STATUS + 12'h1, 1'b1, 3'd2, 32'h10, 0, id);
+    ahb_issue(1'b1, 2'b10, ADDR_STATUS + 12'h800, 1'b1, 3'd2, 32'h10, 0, id);
+    ahb_wait(id);
+    bus_error_read(1'b1, "illegal writes of 0x10 at STATUS", value);
+
+    // the clear, with bit 4 alone and with every bit, each read in the next data phase
+    ahb_issue(1'b1, 2'b10, ADDR_STATUS, 1'b1, 3'd2, 32'h10, 0, id);
+    ahb_issue(1'b1, 2'b10, ADDR_STATUS, 1'b0, 3'd2, '0, 0, read_id);
+    ahb_wait(read_id);
+    bus_error_result(read_id, 1'b0, "a write of 0x10 to STATUS");
+    bus_error_read(1'b0, "a write of 0x10 to STATUS and a read", value);
+    bus_error_raise(12'h01C, 1'b0, 3'd2, "unused offset");
+    ahb_issue(1'b1, 2'b10, ADDR_STATUS, 1'b1, 3'd2, 32'hFFFF_FFFF, 0, id);
+    ahb_issue(1'b1, 2'b10, ADDR_STATUS, 1'b0, 3'd2, '0, 0, read_id);
+    ahb_wait(read_id);
+    bus_error_result(read_id, 1'b0, "a write of FFFFFFFF to STATUS");
+
+    // back to back: an ERROR then the clear in the next data phase leaves it clear, and the clear then an
+    // ERROR leaves it set
+    ahb_issue(1'b1, 2'b10, 12'h006, 1'b0, 3'd2, '0, 0, id);
+    ahb_issue(1'b1, 2'b10, ADDR_STATUS, 1'b1, 3'd2, 32'h10, 0, id);
+    ahb_issue(1'b1, 2'b10, ADDR_STATUS, 1'b0, 3'd2, '0, 0, read_id);
+    ahb_wait(read_id);
+    bus_error_result(read_id, 1'b0, "an ERROR and then a write of 0x10 to STATUS");
+    ahb_issue(1'b1, 2'b10, ADDR_STATUS, 1'b1, 3'd2, 32'h10, 0, id);
+    ahb_issue(1'b1, 2'b10, ADDR_K, 1'b1, 3'd1, 32'h3, 0, id);
+    ahb_issue(1'b1, 2'b10, ADDR_STATUS, 1'b0, 3'd2, '0, 0, read_id);
+    ahb_wait(read_id);
+    bus_error_result(read_id, 1'b1, "a write of 0x10 to STATUS and then a halfword write");
+    // two ERRORs back to back, then a legal read of another register and STATUS
+    reg_write(ADDR_STATUS, 32'h10);
+    ahb_issue(1'b1, 2'b10, 12'h030, 1'b1, 3'd2, 32'h10, 0, id);
+    ahb_issue(1'b1, 2'b10, 12'h010, 1'b0, 3'd0, '0, 0, id);
+    ahb_issue(1'b1, 2'b10, ADDR_CTRL, 1'b0, 3'd2, '0, 0, id);
+    ahb_issue(1'b1, 2'b10, ADDR_STATUS, 1'b0, 3'd2, '0, 0, read_id);
+    ahb_wait(read_id);
+    bus_error_result(read_id, 1'b1, "two ERRORs back to back");
+
+    // IDLE and BUSY transfers, transfers to other slaves and legal transfers leave it clear
+    reg_write(ADDR_STATUS, 32'h10);
+    ahb_issue(1'b1, 2'b00, 12'h015, 1'b1, 3'd0, 32'h0, 0, id);
+    ahb_issue(1'b1, 2'b01, 12'h01C, 1'b0, 3'd1, 32'h0, 0, id);
+    ahb_issue(1'b0, 2'b10, 12'h017, 1'b0, 3'd0, 32'h0, 2, id);
+    ahb_issue(1'b0, 2'b11, 12'hFFF, 1'b1, 3'd1, 32'h0, 0, id);
+    for (int n = 0; n <= 6; n++) ahb_issue(1'b1, 2'b10, 12'(4 * n), 1'b0, 3'd2, '0, 0, id);
+    ahb_issue(1'b1, 2'b10, ADDR_PARAM, 1'b1, 3'd2, 32'hFFFF_FFFF, 0, id);
+    ahb_issue(1'b1, 2'b10, ADDR_STATUS, 1'b1, 3'd2, 32'h0, 0, id);
+    ahb_issue(1'b1, 2'b10, ADDR_STATUS, 1'b0, 3'd2, '0, 0, read_id);
+    ahb_wait(read_id);
+    bus_error_result(read_id, 1'b0, "IDLE, BUSY, other slaves' and legal transfers");
+
+    // an ERROR whose address phase waits through another slave's wait states
+    ahb_issue(1'b0, 2'b10, 12'h000, 1'b0, 3'd2, 32'h0, 3, id);
+    ahb_issue(1'b1, 2'b10, 12'h3F0, 1'b0, 3'd2, '0, 0, id);
+    ahb_issue(1'b1, 2'b10, ADDR_STATUS, 1'b0, 3'd2, '0, 0, read_id);
+    ahb_wait(read_id);
+    bus_error_result(read_id, 1'b1, "an ERROR after another slave's wait states");
+    if (bus_errors_seen == 0) fail("no ERROR response was seen");
+  endtask
+
   task automatic run_ahb();
     logic [31:0] value;
     int id;
@@ -1304,6 +1463,7 @@
 
     // reset values and PARAM
     for (int n = 0; n <= 6; n++) reg_read(12'(4 * n), value);
+    bus_error_read(1'b0, "the reset", value);
 
     // patterns and read after write
     for (int n = 0; n < 8; n++) begin
@@ -1356,6 +1516,9 @@
       end
     end
 
+    // STATUS.BUS_ERROR and PARAM.REV
+    run_bus_error();
+
     // idle and busy transfers, other slaves with wait states, back to back
     for (int n = 0; n < 80; n++) begin
       case (random_below(RNG_TEST, 6))
@@ -1514,6 +1677,8 @@
     start_up(40, 10);
     set_gaps(0, 0, 0);
     cands_always();
+    // BUS_ERROR is set here and rst_n never clears it, so every STATUS read of the run sees it
+    bus_error_raise(12'h01C, 1'b0, 3'd2, "unused offset");
 
     // rst_n in each cycle of a short pass
     configure(1'b1, 2, 34'd0, 4);
@@ -1533,6 +1698,29 @@
     reg_write(ADDR_STATUS, 32'h8);
     reg_read(ADDR_STATUS, value);
 
+    // rst_n cuts a pass with BUS_ERROR set: ABORTED is set, BUS_ERROR stays, and a write of either bit alone
+    // clears that bit alone
+    configure(1'b1, 2, 34'd0, 300);
+    settle();
+    set_points(200, 1000, 0);
+    push_queries();
+    wait_state(S_CAND, 200);
+    clk_cycles(40);
+    main_reset(MAIN_RESET_MIN);
+    hclk_cycles(8);
+    reg_read(ADDR_STATUS, value);
+    if (value[4:3] !== 2'b11)
+      fail($sformatf("STATUS bits 4:3 are %b after rst_n cut a pass with BUS_ERROR set, expected 11", value[4:3]));
+    reg_write(ADDR_STATUS, 32'h10);
+    reg_read(ADDR_STATUS, value);
+    if (value[4:3] !== 2'b01) fail($sformatf("STATUS bits 4:3 are %b after a write of 0x10, expected 01", value[4:3]));
+    bus_error_raise(12'h017, 1'b1, 3'd2, "unaligned");
+    reg_read(ADDR_STATUS, value);
+    if (value[4:3] !== 2'b11) fail($sformatf("STATUS bits 4:3 are %b after an ERROR, expected 11", value[4:3]));
+    reg_write(ADDR_STATUS, 32'h8);
+    reg_read(ADDR_STATUS, value);
+    if (value[4:3] !== 2'b10) fail($sformatf("STATUS bits 4:3 are %b after a write of 0x8, expected 10", value[4:3]));
+
     // rst_n in each cycle of a configuration handshake: the set committed last is sent again
     for (int offset = 0; offset < 24; offset++) begin
       configure(1'b0, 3, 34'd250000, 20 + offset % 2);
@@ -1598,6 +1786,9 @@
       reg_write(ADDR_STATUS, 32'h8);
     end
     drain_traffic();
+    reg_read(ADDR_STATUS, value);
+    if (value[4] !== 1'b1)
+      fail("STATUS.BUS_ERROR is 0 at the end of the rst_n run: rst_n or a write without bit 4 cleared it");
   endtask
 
   task automatic run_reset_fabric();
@@ -1648,6 +1839,42 @@
       reg_read(ADDR_STATUS, value);
     end
 
+    // BUS_ERROR: hresetn clears it, and an access in the first cycle after hresetn reads it clear or sets it
+    for (int n = 0; n < 6; n++) begin
+      int first_id;
+      int read_id;
+      bus_error_raise(12'h011 + 12'(n % 3), 1'(n % 2), 3'd2, "unaligned");
+      fabric_reset_request = 8 + n % 3;
+      while (fabric_reset_left == 0) @(posedge hclk);
+      if (n % 2 == 0) begin
+        ahb_issue(1'b1, 2'b10, ADDR_STATUS, 1'b0, 3'd2, '0, 0, first_id);
+        ahb_issue(1'b1, 2'b10, ADDR_STATUS, 1'b1, 3'd0, 32'h10, 0, id);
+      end else begin
+        ahb_issue(1'b1, 2'b10, ADDR_RADIUS_LO, 1'b1, 3'd1, 32'h10, 0, first_id);
+      end
+      ahb_issue(1'b1, 2'b10, ADDR_STATUS, 1'b0, 3'd2, '0, 0, read_id);
+      while (fabric_reset_left > 0) @(posedge hclk);
+      ahb_wait(read_id);
+      if (n % 2 == 0) bus_error_result(first_id, 1'b0, "hresetn, in the first cycle after it");
+      bus_error_result(read_id, 1'b1, "hresetn and an ERROR in the first cycle after it");
+      reg_write(ADDR_STATUS, 32'h10);
+      bus_error_read(1'b0, "hresetn, an ERROR and a write of 0x10", value);
+    end
+
+    // hresetn in each cycle around ERROR responses: the registers read their reset values after it
+    for (int offset = 0; offset < 8; offset++) begin
+      if (offset % 2 == 1) bus_error_raise(12'hFF8, 1'b1, 3'd2, "unused offset");
+      ahb_issue(1'b1, 2'b10, 12'h019, 1'b0, 3'd2, '0, 0, id);
+      ahb_issue(1'b1, 2'b10, ADDR_STATUS, 1'b0, 3'd2, '0, 0, id);
+      ahb_issue(1'b1, 2'b10, ADDR_K, 1'b1, 3'd0, 32'h1, 0, id);
+      ahb_issue(1'b1, 2'b10, ADDR_STATUS, 1'b1, 3'd2, 32'h10, 0, id);
+      ahb_issue(1'b1, 2'b10, 12'h100, 1'b1, 3'd2, 32'h10, 0, id);
+      hclk_cycles(offset);
+      fabric_reset(8);
+      ahb_wait(id);
+      bus_error_read(1'b0, $sformatf("hresetn %0d cycles into ERROR traffic", offset), value);
+    end
+
     // a pass in progress finishes with its set, and the reset values arrive for the next
     configure(1'b0, 4, 34'd40000, 200);
     settle();
