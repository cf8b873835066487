// Drain collector: aligns the six returning chains and registers their OR

module knn_drain_collect
  import knn_pkg::*;
(
  input  logic                       clk,
  input  logic                       spine_rst_n,
  input  logic                       stall,

  // chain returns, the two-tile chains first
  input  logic [1:0][DRAIN_W-1:0]    short_data,
  input  logic [3:0][DRAIN_W-1:0]    long_data,
  input  logic [KIND_W-1:0]          long_kind,

  // offset record from the prefix sums
  input  logic                       record_valid,
  input  logic                       record_last,
  input  logic [DRAIN_W-1:0]         record_data,

  // aligned return, for the counts
  output logic [DRAIN_W-1:0]         return_data,

  // collected beat, to the list output
  output logic                       collect_valid,
  output logic                       collect_last,
  output logic [DRAIN_W-1:0]         collect_data
);

  logic [1:0][DRAIN_W-1:0] short_early;
  logic [1:0][DRAIN_W-1:0] short_late;

  // The two-tile chains return two cycles early, and their delay holds with the tiles.
  always_ff @(posedge clk) begin
    if (!stall) begin
      short_early <= short_data;
      short_late <= short_early;
    end
  end

  assign return_data = short_late[0] | short_late[1] | long_data[0] | long_data[1] | long_data[2] | long_data[3];

  // collected beat
  always_ff @(posedge clk) begin
    if (!spine_rst_n) begin
      collect_valid <= 1'b0;
      collect_last <= 1'b0;
    end else if (!stall) begin
      collect_valid <= record_valid || (long_kind == KIND_LIST);
      collect_last <= record_valid && record_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      collect_data <= record_valid ? record_data : return_data;
    end
  end

endmodule
