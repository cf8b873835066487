// Status from the clk domain, synchronized into hclk.
// The reset flag, the busy flag and the pass toggle cross on three synchronizers. All three change at the
// clk edge that first samples rst_n low, and each may be seen one hclk cycle before the others. The busy
// flag and the toggle therefore pass one or two more registers before they meet the synchronized reset
// flag, so a pass cut by rst_n still counts as aborted and the toggle's return to 0 never counts as a pass.

module knn_fabric_status (
  input  logic hclk,
  input  logic hresetn,
  input  logic main_reset,
  input  logic busy,
  input  logic pass_toggle,
  output logic main_reset_sync,
  output logic busy_sync,
  output logic main_reset_rise,
  output logic abort_event,
  output logic pass_event
);

  logic main_reset_last;
  logic [1:0] busy_history;
  logic pass_toggle_sync;
  logic [1:0] pass_history;

  knn_sync u_main_reset_sync (
    .clk(hclk),
    .rst_n(hresetn),
    .data_in(main_reset),
    .data_out(main_reset_sync)
  );

  knn_sync u_busy_sync (
    .clk(hclk),
    .rst_n(hresetn),
    .data_in(busy),
    .data_out(busy_sync)
  );

  // The pass toggle keeps its clk-domain value through hresetn. Its synchronizer and history have no
  // reset, so they still match the toggle when hresetn is released and no pass is counted by mistake.
  knn_sync u_pass_toggle_sync (
    .clk(hclk),
    .rst_n(1'b1),
    .data_in(pass_toggle),
    .data_out(pass_toggle_sync)
  );

  // edge detection
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      main_reset_last <= 1'b0;
      busy_history <= '0;
    end else begin
      main_reset_last <= main_reset_sync;
      busy_history <= {busy_history[0], busy_sync};
    end
  end

  always_ff @(posedge hclk) begin
    pass_history <= {pass_history[0], pass_toggle_sync};
  end

  assign main_reset_rise = main_reset_sync && !main_reset_last;
  assign abort_event = main_reset_rise && busy_history[1];
  assign pass_event = pass_history[1] != pass_history[0] && !main_reset_sync;

endmodule
