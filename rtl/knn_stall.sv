// Global stall register

module knn_stall
  import knn_pkg::*;
(
  input  logic              clk,
  input  logic              spine_rst_n,
  input  logic              streaming,
  input  logic [KIND_W-1:0] beat_kind,
  input  logic              skid_full,
  input  logic              skid_half,
  input  logic              collect_valid,
  output logic              stall
);

  // The list term looks one push ahead and ignores list_ready, so that the next value
  // comes from registers alone. Two skid entries absorb the beats already on their way.
  always_ff @(posedge clk) begin
    if (!spine_rst_n) begin
      stall <= 1'b0;
    end else begin
      stall <= (streaming && (beat_kind == KIND_IDLE)) || skid_full || (skid_half && collect_valid && !stall);
    end
  end

endmodule
