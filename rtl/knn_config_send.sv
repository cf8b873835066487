// Configuration handshake, hclk side.
// When the handshake is idle (request low and the synchronized acknowledge low), a send is due and the clk
// domain is seen out of reset, the committed set is loaded into the holding register and the request rises in
// the same cycle. The request falls once the acknowledge is seen, and the holding register keeps its value
// until the acknowledge has fallen again. A commit during a handshake marks one more send for when it ends.
// While the synchronized reset flag of the clk domain is high, a send stays due, none starts and an open
// request is withdrawn, so the first set sent after rst_n is the one committed last before the send starts.

module knn_config_send
  import knn_pkg::*;
#(
  localparam int CONFIG_W = 1 + K_W + DIST_W + PASS_LEN_W
) (
  input  logic hclk,
  input  logic hresetn,
  input  logic commit,
  input  logic [CONFIG_W-1:0] committed,
  input  logic main_reset,
  input  logic acknowledge,
  output logic request,
  output logic [CONFIG_W-1:0] hold,
  output logic pending
);

  logic acknowledge_sync;
  logic send_again;
  logic idle;
  logic start;

  knn_sync u_acknowledge_sync (
    .clk(hclk),
    .rst_n(hresetn),
    .data_in(acknowledge),
    .data_out(acknowledge_sync)
  );

  assign idle = !request && !acknowledge_sync;
  assign start = idle && send_again && !main_reset;

  // request and send-again flag
  // send_again resets to 1, so the reset values go out once hresetn is released and the clk domain is seen
  // out of reset.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      request <= 1'b0;
      send_again <= 1'b1;
    end else begin
      if (start) begin
        request <= 1'b1;
      end else if (acknowledge_sync || main_reset) begin
        request <= 1'b0;
      end
      if (commit || main_reset) begin
        send_again <= 1'b1;
      end else if (start) begin
        send_again <= 1'b0;
      end
    end
  end

  // holding register
  // It has no reset and does not load while hresetn is low, so a capture that the clk side is still
  // finishing from a request cut short by hresetn reads stable data.
  always_ff @(posedge hclk) begin
    if (hresetn && start) begin
      hold <= committed;
    end
  end

  assign pending = send_again || (request && !acknowledge_sync);

  // The holding register never changes while a handshake is open or hresetn is low. Case equality keeps the
  // check meaningful in four-state simulation, where the unreset register starts unknown.
  hold_stable: assert property (@(posedge hclk) (request || acknowledge_sync || !hresetn) |=> (hold === $past(hold)));

endmodule
