// Query lane: query point, distance pipeline, sorter and drain window

module knn_lane
  import knn_pkg::*;
#(
  parameter int POSITION_W = TAG_W + $clog2(DRAIN_W / INDEX_W)
) (
  input  logic                        clk,
  input  logic                        scan_en,
  input  logic                        reset,
  input  logic                        stall,
  input  logic [$clog2(LANES)-1:0]    lane_number,
  input  logic [KIND_W-1:0]           bcast_kind,
  input  logic [BCAST_W-1:0]          bcast_data,
  input  logic [INDEX_W-1:0]          square_index,
  input  logic                        mode,
  input  logic [K_W-1:0]              k,
  input  logic [DIST_W-1:0]           radius_sq,
  input  logic                        offset_load,
  input  logic [POSITION_W-1:0]       offset,
  input  logic [KIND_W-1:0]           drain_kind,
  input  logic [TAG_W-1:0]            drain_tag,
  output logic [COUNT_W-1:0]          count,
  output logic [DRAIN_W-1:0]          window
);

  localparam int LANE_FIELD = 56;
  localparam int ENABLE_BIT = 48;

  logic config_beat;
  logic query_beat;
  logic query_clock;

  logic [3*COORD_W-1:0]     query;
  logic                     query_enable;

  logic                     distance_valid;
  logic [DIST_W-1:0]        distance;
  logic [INDEX_W-1:0]       distance_index;
  logic [K-1:0][INDEX_W-1:0] entry_index;
  logic                     admit_any;
  logic                     admit_none;
  logic [DIST_W-1:0]        admit_limit;

  assign config_beat = bcast_kind == KIND_CONFIG;
  assign query_beat = (bcast_kind == KIND_QUERY) & (bcast_data[LANE_FIELD +: $clog2(LANES)] == lane_number);

  // query point
  knn_clock_gate u_query_gate (
    .clk(clk),
    .enable(reset | (~stall & query_beat)),
    .scan_enable(scan_en),
    .gated_clock(query_clock)
  );

  always_ff @(posedge query_clock) begin
    query <= bcast_data[3*COORD_W-1:0];
    query_enable <= ~reset & bcast_data[ENABLE_BIT];
  end

  knn_distance u_distance (
    .clk(clk),
    .scan_en(scan_en),
    .reset(reset),
    .stall(stall),
    .cand_valid((bcast_kind == KIND_CAND) & query_enable),
    .cand_data(bcast_data[3*COORD_W-1:0]),
    .query(query),
    .admit_any(admit_any),
    .admit_none(admit_none),
    .admit_limit(admit_limit),
    .square_index(square_index),
    .distance_valid(distance_valid),
    .distance(distance),
    .distance_index(distance_index)
  );

  knn_sorter u_sorter (
    .clk(clk),
    .scan_en(scan_en),
    .reset(reset),
    .stall(stall),
    .clear(config_beat),
    .mode(mode),
    .radius_sq(radius_sq),
    .k(k),
    .new_valid(distance_valid),
    .new_distance(distance),
    .new_index(distance_index),
    .count(count),
    .entry_index(entry_index),
    .admit_any(admit_any),
    .admit_none(admit_none),
    .admit_limit(admit_limit)
  );

  knn_drain_window #(.POSITION_W(POSITION_W)) u_window (
    .clk(clk),
    .scan_en(scan_en),
    .reset(reset),
    .stall(stall),
    .lane_number(lane_number),
    .offset_load(offset_load),
    .offset(offset),
    .count(count),
    .entry_index(entry_index),
    .drain_kind(drain_kind),
    .drain_tag(drain_tag),
    .window(window)
  );

endmodule
