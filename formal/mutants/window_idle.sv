// A lane's drain window is zero unless a COUNT or LIST command is on its drain input, in every state

// The clock comes from the global clock, and every other input is left open, so it is free at every step.
module window_idle
  import knn_pkg::*;
#(
  localparam int POSITION_W = TAG_W + $clog2(DRAIN_W / INDEX_W)
) (
  input logic                      clk,
  input logic                      reset,
  input logic                      stall,
  input logic [$clog2(LANES)-1:0]  lane_number,
  input logic                      offset_load,
  input logic [POSITION_W-1:0]     offset,
  input logic [COUNT_W-1:0]        count,
  input logic [K-1:0][INDEX_W-1:0] entry_index,
  input logic [KIND_W-1:0]         drain_kind,
  input logic [TAG_W-1:0]          drain_tag
);

  logic [DRAIN_W-1:0] window;

  knn_drain_window #(.POSITION_W(POSITION_W)) u_window (
    .clk(clk), .scan_en(1'b0), .reset(reset), .stall(stall), .lane_number(lane_number),
    .offset_load(offset_load), .offset(offset), .count(count), .entry_index(entry_index),
    .drain_kind(drain_kind), .drain_tag(drain_tag), .window(window)
  );

  always @* begin
    if (drain_kind != KIND_COUNT && drain_kind != KIND_LIST) assert (window == '0);
  end

endmodule
