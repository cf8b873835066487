// No-tear proof of the configuration handshake, with both clocks on one global clock

module handshake_formal #(
  parameter MAIN_RESET_MIN = 32,
  parameter FABRIC_RESET_MIN = 8,
  parameter HCLK_LEVEL_MAX = 4
) (
  input        hclk_toggle,
  input        rst_n,
  input        hresetn,
  input        hsel,
  input [11:0] haddr,
  input [1:0]  htrans,
  input        hwrite,
  input [2:0]  hsize,
  input [31:0] hwdata,
  input        hready,
  input        pass_busy,
  input        pass_start,
  input        pass_done
);

  localparam CONFIG_W = 57;

  // Clocks. A global step is half a clk period. hclk holds each level for two to four steps, chosen
  // level by level, so its period is 2 to 4 clk periods (2.67 at 938 ps, 3.0 at 833 ps) at any phase and
  // duty cycle. At 833 ps the ratio is just above 3, so one hclk level can span four clk edges.
  reg clk = 1'b0;
  reg hclk;
  reg [2:0] hclk_level = 3'd1;

  always @($global_clock) begin
    clk <= !clk;
    if (hclk_toggle) begin
      hclk <= !hclk;
      hclk_level <= 3'd1;
    end else if (hclk_level != HCLK_LEVEL_MAX) begin
      hclk_level <= hclk_level + 3'd1;
    end
  end

  always @(*) begin
    assume (!hclk_toggle || hclk_level >= 3'd2);
    assume (hclk_toggle || hclk_level != HCLK_LEVEL_MAX);
  end

  reg clk_past = 1'b0;
  reg hclk_past = 1'b0;
  reg rst_n_past = 1'b0;
  reg hresetn_past = 1'b0;
  wire clk_edge = clk && !clk_past;
  wire hclk_edge = hclk && !hclk_past;

  always @($global_clock) begin
    clk_past <= clk;
    hclk_past <= hclk;
    rst_n_past <= rst_n;
    hresetn_past <= hresetn;
  end

  // Resets: both start low, and each stays low for at least its minimum number of sampling edges.
  reg [5:0] main_low_edges = 6'd0;
  reg [3:0] fabric_low_edges = 4'd0;
  reg first_step = 1'b1;

  always @($global_clock) begin
    first_step <= 1'b0;
    if (rst_n) main_low_edges <= 6'd0;
    else if (clk_edge && main_low_edges != 6'd63) main_low_edges <= main_low_edges + 6'd1;
    if (hresetn) fabric_low_edges <= 4'd0;
    else if (hclk_edge && fabric_low_edges != 4'd15) fabric_low_edges <= fabric_low_edges + 4'd1;
  end

  always @(*) begin
    if (first_step) assume (!rst_n && !hresetn);
    if (rst_n && !rst_n_past) assume (main_low_edges >= MAIN_RESET_MIN);
    if (hresetn && !hresetn_past) assume (fabric_low_edges >= FABRIC_RESET_MIN);
  end

  wire request;
  wire acknowledge_sync;
  wire request_sync;
  wire capture;
  wire [CONFIG_W-1:0] hold;

  handshake_core u_core (
    .clk(clk),
    .hclk(hclk),
    .rst_n(rst_n),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .pass_busy(pass_busy),
    .pass_start(pass_start),
    .pass_done(pass_done),
    .request(request),
    .acknowledge_sync(acknowledge_sync),
    .request_sync(request_sync),
    .capture(capture),
    .hold(hold)
  );

  // The set at the request's rise, and the clk edges that have sampled the request since. An edge in the
  // step where the request rises still sampled it low.
  reg request_past = 1'b0;
  reg acknowledge_sync_past = 1'b0;
  reg capture_past = 1'b0;
  reg [CONFIG_W-1:0] hold_past;
  reg [CONFIG_W-1:0] hold_at_request;
  reg request_seen = 1'b0;
  reg request_since_main_reset = 1'b0;
  reg [1:0] edges_counted = 2'd0;
  wire request_rise = request && !request_past;
  wire [1:0] edges_since_request = request_rise ? 2'd0 :
                                   (clk_edge && edges_counted != 2'd3) ? edges_counted + 2'd1 : edges_counted;

  always @($global_clock) begin
    request_past <= request;
    acknowledge_sync_past <= acknowledge_sync;
    capture_past <= capture;
    hold_past <= hold;
    edges_counted <= edges_since_request;
    if (request_rise) begin
      hold_at_request <= hold;
      request_seen <= 1'b1;
    end
    if (!rst_n) request_since_main_reset <= 1'b0;
    else if (request_rise) request_since_main_reset <= 1'b1;
  end

  always @(*) begin
    if (!first_step) begin
      // the holding set changes only while the hclk side is idle and out of reset
      if (hold != hold_past) assert (!request_past && !acknowledge_sync_past && hresetn_past);

      // out of reset, the clk side captures a set whose request it has synchronized, and which has not
      // changed since
      if (capture && rst_n) assert ((request_seen || request_rise) && edges_since_request >= 2'd2 &&
                                    hold == (request_rise ? hold : hold_at_request));

      // nor does it change at the capturing edge
      if (capture_past && clk_edge && rst_n_past) assert (hold == hold_past);

      // After rst_n, the clk side captures only a request that rose once rst_n had risen, so the set it gets
      // was loaded from the committed set after the clk domain left reset: a set committed while rst_n was
      // low is never passed over for an older one.
      if (capture && rst_n) assert (request_since_main_reset || request_rise);
    end
  end

  // The proof must reach a capture, a request cut by either reset, and a capture after that, and a capture
  // with every hclk level four steps long since the start.
  reg captured = 1'b0;
  reg fabric_cut = 1'b0;
  reg main_cut = 1'b0;
  reg captured_after_fabric_cut = 1'b0;
  reg captured_after_main_cut = 1'b0;
  reg longest_levels_only = 1'b1;
  wire captures_now = capture_past && clk_edge && rst_n_past;

  always @($global_clock) begin
    if (hclk_toggle && hclk_level != HCLK_LEVEL_MAX) longest_levels_only <= 1'b0;
    if (captures_now) captured <= 1'b1;
    if (captured && request && !hresetn) fabric_cut <= 1'b1;
    if (captured && request && !rst_n) main_cut <= 1'b1;
    if (fabric_cut && captures_now) captured_after_fabric_cut <= 1'b1;
    if (main_cut && captures_now) captured_after_main_cut <= 1'b1;
  end

  always @(*) begin
    cover (captured_after_fabric_cut);
    cover (captured_after_main_cut);
    cover (captures_now && longest_levels_only);
  end

endmodule
