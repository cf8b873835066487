// Configuration handshake, clk side.
// The request passes a synchronizer, and the cycle after its synchronized value rises the holding register
// is captured into the configuration outputs and the acknowledge rises. The acknowledge follows the
// synchronized request, so it falls one cycle after the request is seen low.

module knn_config_receive
  import knn_pkg::*;
#(
  localparam int CONFIG_W = 1 + K_W + DIST_W + PASS_LEN_W
) (
  input  logic clk,
  input  logic rst_n,
  input  logic request,
  input  logic [CONFIG_W-1:0] hold,
  output logic acknowledge,
  output logic config_valid,
  output logic config_mode,
  output logic [K_W-1:0] config_k,
  output logic [DIST_W-1:0] config_radius_sq,
  output logic [PASS_LEN_W-1:0] config_pass_len
);

  logic request_sync;
  logic capture;

  knn_sync u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .data_in(request),
    .data_out(request_sync)
  );

  // The acknowledge resets to 0, so a request still high when rst_n is released is captured.
  assign capture = request_sync && !acknowledge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
      config_valid <= 1'b0;
      config_mode <= 1'b0;
      config_k <= '0;
      config_radius_sq <= '0;
      config_pass_len <= '0;
    end else begin
      acknowledge <= request_sync;
      if (capture) begin
        config_valid <= 1'b1;
        {config_mode, config_k, config_radius_sq, config_pass_len} <= hold;
      end
    end
  end

endmodule
