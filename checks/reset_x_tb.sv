// Four-state reset check: no control output is unknown once its domain's reset has been held for its minimum length

`timescale 1ps / 100fs

module reset_x_tb;

  localparam int MAIN_RESET_CYCLES = 32;
  localparam int FABRIC_RESET_CYCLES = 8;
  localparam int MAIN_CYCLES_AFTER = 1500;

  // The variant names the reset under test: "both" releases both from time 0, "main" and "fabric" reset the
  // other domain first and apply the named reset alone while that domain carries traffic.
  string variant = "both";

  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;

  logic         cand_valid = 1'b0;
  logic [63:0]  cand_data = '0;
  logic         cand_ready;
  logic         query_valid = 1'b0;
  logic [63:0]  query_data = '0;
  logic         query_ready;
  logic         list_valid;
  logic [127:0] list_data;
  logic         list_last;
  logic         list_ready = 1'b1;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = 2'd0;
  logic         hwrite = 1'b0;
  logic [31:0]  hwdata = '0;
  logic         hreadyout;
  logic [31:0]  hrdata;
  logic         hresp;
  logic [16:0]  scan_out;

  // clk runs at 938 ps unless the test names another period (833 ps for the 1,200 MHz grade)
  real clk_period_ps = 938.0;
  initial begin
    if ($value$plusargs("clk_period_ps=%f", clk_period_ps)) begin
    end
    forever #(clk_period_ps / 2.0) clk = ~clk;
  end
  always #1250 hclk = ~hclk;

  // Every input is known, so any unknown output comes from a register left out of reset.
  alfalfa_knn dut (
    .clk(clk),
    .rst_n(rst_n),
    .cand_valid(cand_valid),
    .cand_data(cand_data),
    .cand_ready(cand_ready),
    .query_valid(query_valid),
    .query_data(query_data),
    .query_ready(query_ready),
    .list_valid(list_valid),
    .list_data(list_data),
    .list_last(list_last),
    .list_ready(list_ready),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(3'd2),
    .hwdata(hwdata),
    .hready(hreadyout !== 1'b0),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp),
    .scan_en(1'b0),
    .scan_in(17'd0),
    .scan_out(scan_out)
  );

  // Stream traffic. Queries start once some commits of short passes have arrived, so that passes end within
  // the run and the list stream moves.
  bit main_traffic = 1'b0;
  bit query_traffic = 1'b0;

  always @(posedge clk) begin
    if (main_traffic) begin
      query_valid <= query_traffic;
      query_data <= {$urandom, $urandom} | 64'h0001_0000_0000_0000;
      cand_valid <= $urandom_range(0, 3) != 0;
      cand_data <= {$urandom, $urandom};
      list_ready <= $urandom_range(0, 3) != 0;
    end
  end

  // Register traffic: writes of every working register, commits and status reads, one transfer per cycle.
  // A commit starts a handshake, so the clk side sees requests while its own reset is applied.
  bit fabric_traffic = 1'b0;
  int transfer = 0;
  logic [11:0] pending_addr = '0;
  logic pending_write = 1'b0;

  always @(posedge hclk) begin
    if (hreadyout !== 1'b0) begin
      case (pending_addr)
        12'h000: hwdata <= 32'h8000_0000 | 32'($urandom_range(0, 1));
        12'h010: hwdata <= 32'($urandom_range(1, 40));
        default: hwdata <= $urandom;
      endcase
      if (fabric_traffic && hresetn) begin
        pending_addr = 12'(4 * (transfer % 6));
        pending_write = (transfer % 3) != 2;
        hsel <= 1'b1;
        htrans <= 2'b10;
        haddr <= pending_addr;
        hwrite <= pending_write;
        transfer++;
      end else begin
        pending_write = 1'b0;
        hsel <= 1'b0;
        htrans <= 2'b00;
      end
    end
  end

  // resets, each released after exactly its minimum number of sampling edges
  bit main_released = 1'b0;
  bit fabric_released = 1'b0;

  task automatic release_main();
    repeat (MAIN_RESET_CYCLES) @(posedge clk);
    #1 rst_n = 1'b1;
    main_released = 1'b1;
  endtask

  task automatic release_fabric();
    repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
    #1 hresetn = 1'b1;
    fabric_released = 1'b1;
  endtask

  initial begin
    if ($value$plusargs("variant=%s", variant)) begin
    end
    case (variant)
      "both": begin
        fork
          release_main();
          release_fabric();
        join
      end

      // The clk domain runs from X with rst_n high, then takes rst_n alone in the middle of register traffic.
      "main": begin
        rst_n = 1'b1;
        release_fabric();
        fabric_traffic = 1'b1;
        repeat (40) @(posedge clk);
        #1 rst_n = 1'b0;
        release_main();
      end

      // The hclk domain runs from X with hresetn high, then takes hresetn alone while streams are offered.
      "fabric": begin
        hresetn = 1'b1;
        release_main();
        main_traffic = 1'b1;
        repeat (12) @(posedge hclk);
        #1 hresetn = 1'b0;
        release_fabric();
        fabric_traffic = 1'b1;
      end

      default: begin
        $error("unknown variant %s", variant);
        $finish;
      end
    endcase
    main_traffic = 1'b1;
    fabric_traffic = 1'b1;
    repeat (40) @(posedge hclk);
    query_traffic = 1'b1;
  end

  // control outputs, sampled between edges of their own clock once that domain's reset has been released
  int unknown_main = 0;
  int unknown_fabric = 0;
  int main_samples = 0;
  int fabric_samples = 0;

  int query_beats = 0;
  int list_beats = 0;
  int commits = 0;

  always @(posedge clk) begin
    if (query_valid && query_ready === 1'b1) query_beats++;
    if (list_valid === 1'b1 && list_ready) list_beats++;
  end

  always @(posedge hclk) begin
    if (hresetn && hreadyout === 1'b1 && pending_write && pending_addr == 12'h000) commits++;
  end

  always @(negedge clk) begin
    if (main_released) begin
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
    if (fabric_released) begin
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
    wait (main_released && fabric_released);
    repeat (MAIN_CYCLES_AFTER) @(posedge clk);
    $display("four-state reset, %s, clk %0.0f ps: %0d of %0d clk samples and %0d of %0d hclk samples unknown after rst_n for %0d and hresetn for %0d cycles, %0d query beats, %0d list beats, %0d commits",
             variant, clk_period_ps, unknown_main, main_samples, unknown_fabric, fabric_samples, MAIN_RESET_CYCLES,
             FABRIC_RESET_CYCLES, query_beats, list_beats, commits);
    if (unknown_main != 0 || unknown_fabric != 0) begin
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
