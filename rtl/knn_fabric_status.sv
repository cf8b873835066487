// Status from the clk domain, synchronized into hclk.
// The reset flag, the busy flag, the pass toggle and the abort toggle cross on four synchronizers. The reset
// flag's synchronizer resets to 1 with hresetn, so the fabric side takes the clk domain to be in reset until it
// has seen otherwise. The toggles' synchronizers and the registers behind them have no reset: they follow the
// toggles through either reset, so a flip is counted once, at the hclk edge after it arrives, and never made
// up by a reset.

module knn_fabric_status (
  input  logic hclk,
  input  logic hresetn,
  input  logic main_reset,
  input  logic busy,
  input  logic pass_toggle,
  input  logic abort_toggle,
  output logic main_reset_sync,
  output logic busy_sync,
  output logic abort_event,
  output logic pass_event
);

  logic pass_toggle_sync;
  logic pass_toggle_last;
  logic abort_toggle_sync;
  logic abort_toggle_last;

  knn_sync #(
    .RESET_VALUE(1'b1)
  ) u_main_reset_sync (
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

  knn_sync u_pass_toggle_sync (
    .clk(hclk),
    .rst_n(1'b1),
    .data_in(pass_toggle),
    .data_out(pass_toggle_sync)
  );

  knn_sync u_abort_toggle_sync (
    .clk(hclk),
    .rst_n(1'b1),
    .data_in(abort_toggle),
    .data_out(abort_toggle_sync)
  );

  always_ff @(posedge hclk) begin
    pass_toggle_last <= pass_toggle_sync;
    abort_toggle_last <= abort_toggle_sync;
  end

  assign pass_event = pass_toggle_sync != pass_toggle_last;
  assign abort_event = abort_toggle_sync != abort_toggle_last;

endmodule
