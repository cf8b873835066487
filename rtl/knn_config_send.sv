// Configuration handshake, hclk side.
// When the handshake is idle (request low and the synchronized acknowledge low) and a send is due, the
// committed set is loaded into the holding register and the request rises in the same cycle. The request
// falls once the acknowledge is seen, and the holding register keeps its value until the acknowledge has
// fallen again. A commit or a clk-domain reset during a handshake marks one more send for when it ends.

module knn_config_send
  import knn_pkg::*;
#(
  localparam int CONFIG_W = 1 + K_W + DIST_W + PASS_LEN_W
) (
  input  logic hclk,
  input  logic hresetn,
  input  logic commit,
  input  logic [CONFIG_W-1:0] committed,
  input  logic main_reset_rise,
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
  assign start = idle && send_again;

  // request and send-again flag
  // send_again resets to 1, so the reset values go out as soon as hresetn is released.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      request <= 1'b0;
      send_again <= 1'b1;
    end else begin
      if (start) begin
        request <= 1'b1;
      end else if (acknowledge_sync) begin
        request <= 1'b0;
      end
      if (commit || main_reset_rise) begin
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
