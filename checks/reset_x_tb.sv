// Four-state reset check: no control output is unknown once both resets have been held for their minimum length

`timescale 1ps / 1ps

module reset_x_tb;

  localparam int MAIN_RESET_CYCLES = 32;
  localparam int FABRIC_RESET_CYCLES = 8;
  localparam int MAIN_CYCLES_AFTER = 400;

  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;

  logic         cand_ready;
  logic         query_ready;
  logic         list_valid;
  logic [127:0] list_data;
  logic         list_last;
  logic         hreadyout;
  logic [31:0]  hrdata;
  logic         hresp;
  logic [16:0]  scan_out;

  always #469 clk = ~clk;
  always #1250 hclk = ~hclk;

  // Every input is known and idle, so any unknown output comes from a register left out of reset.
  alfalfa_knn dut (
    .clk(clk),
    .rst_n(rst_n),
    .cand_valid(1'b0),
    .cand_data(64'd0),
    .cand_ready(cand_ready),
    .query_valid(1'b0),
    .query_data(64'd0),
    .query_ready(query_ready),
    .list_valid(list_valid),
    .list_data(list_data),
    .list_last(list_last),
    .list_ready(1'b1),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(1'b0),
    .haddr(12'd0),
    .htrans(2'd0),
    .hwrite(1'b0),
    .hsize(3'd2),
    .hwdata(32'd0),
    .hready(1'b1),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp),
    .scan_en(1'b0),
    .scan_in(17'd0),
    .scan_out(scan_out)
  );

  // resets, each released after exactly its minimum number of sampling edges
  initial begin
    repeat (MAIN_RESET_CYCLES) @(posedge clk);
    #1 rst_n = 1'b1;
  end

  initial begin
    repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
    #1 hresetn = 1'b1;
  end

  // control outputs, sampled between edges of their own clock
  int unknown_main = 0;
  int unknown_fabric = 0;
  int main_samples = 0;
  int fabric_samples = 0;

  always @(negedge clk) begin
    if (rst_n) begin
      main_samples++;
      if ($isunknown({cand_ready, query_ready, list_valid, list_last})) begin
        if (unknown_main < 5) begin
          $display("unknown at %0t ps: cand_ready %b query_ready %b list_valid %b list_last %b", $time,
                   cand_ready, query_ready, list_valid, list_last);
        end
        unknown_main++;
      end
    end
  end

  always @(negedge hclk) begin
    if (hresetn) begin
      fabric_samples++;
      if ($isunknown({hreadyout, hresp})) begin
        if (unknown_fabric < 5) begin
          $display("unknown at %0t ps: hreadyout %b hresp %b", $time, hreadyout, hresp);
        end
        unknown_fabric++;
      end
    end
  end

  initial begin
    wait (rst_n && hresetn);
    repeat (MAIN_CYCLES_AFTER) @(posedge clk);
    $display("four-state reset: %0d of %0d clk samples and %0d of %0d hclk samples unknown after rst_n for %0d and hresetn for %0d cycles, query_ready %b at the end",
             unknown_main, main_samples, unknown_fabric, fabric_samples, MAIN_RESET_CYCLES, FABRIC_RESET_CYCLES,
             query_ready);
    if (unknown_main != 0 || unknown_fabric != 0) begin
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
