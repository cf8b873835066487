// The ball-query term of the last sorter entry's comparison stuck at 0: the entry's clock-gate enable is
// unchanged in every state that a tile reaches, given the broadcast stream that the spine sends. The same
// proof shows that a lane takes no candidate between its reset and its first clear, which the entry reset
// proof assumes.

// The clock comes from the global clock, and every other input is left open, so it is free at every step.
module ball_tail
  import knn_pkg::*;
(
  input logic               clk,
  input logic               rst_n,
  input logic [3:0]         tile_id,
  input logic               stall,
  input logic [KIND_W-1:0]  bcast_in_kind,
  input logic [BCAST_W-1:0] bcast_in_data,
  input logic [KIND_W-1:0]  drain_in_kind,
  input logic [TAG_W-1:0]   drain_in_tag,
  input logic [DRAIN_W-1:0] drain_in_data
);

  // verilator lint_off PINCONNECTEMPTY
  query_tile u_tile (
    .clk(clk),
    .rst_n(rst_n),
    .tile_id(tile_id),
    .stall(stall),
    .bcast_in_kind(bcast_in_kind),
    .bcast_in_data(bcast_in_data),
    .bcast_out_kind(),
    .bcast_out_data(),
    .drain_in_kind(drain_in_kind),
    .drain_in_tag(drain_in_tag),
    .drain_in_data(drain_in_data),
    .drain_out_kind(),
    .drain_out_tag(),
    .drain_out_data(),
    .scan_en(1'b0),
    .scan_in(2'b00),
    .scan_out()
  );
  // verilator lint_on PINCONNECTEMPTY

  // The spine sends a CONFIG beat, with k from 1 to K as the K register clamps it, ahead of the first query
  // beat after every reset.
  logic [1:0] age = 2'd0;
  logic configured = 1'b0;

  always_ff @(posedge clk) begin
    if (age != 2'd3) age <= age + 2'd1;
    if (!rst_n) configured <= 1'b0;
    else if (!u_tile.reset && !stall && bcast_in_kind == KIND_CONFIG) configured <= 1'b1;
  end

  always @* begin
    if (age < 2'd2) assume (!rst_n);
    if (bcast_in_kind == KIND_CONFIG) assume (bcast_in_data[DIST_W +: K_W] >= K_W'(1) && bcast_in_data[DIST_W +: K_W] <= K_W'(K));
    if (bcast_in_kind == KIND_QUERY) assume (configured);
  end

  // original and mutated enable of the last entry's clock gate in lane 0
  logic ahead_mutated;
  logic enable_original;
  logic enable_mutated;

  assign ahead_mutated = u_tile.g_lane[0].u_lane.u_sorter.entry_valid[K-1] &
                         (u_tile.g_lane[0].u_lane.u_sorter.entry_distance[K-1] <= u_tile.g_lane[0].u_lane.u_sorter.new_distance);
  assign enable_original = u_tile.reset | (~stall & (u_tile.g_lane[0].u_lane.u_sorter.clear |
                           (u_tile.g_lane[0].u_lane.u_sorter.insert & ~u_tile.g_lane[0].u_lane.u_sorter.ahead[K-1])));
  assign enable_mutated = u_tile.reset | (~stall & (u_tile.g_lane[0].u_lane.u_sorter.clear |
                          (u_tile.g_lane[0].u_lane.u_sorter.insert & ~ahead_mutated)));

  always @* begin
    if (age == 2'd3) assert (enable_mutated == enable_original);
  end

  // Invariants that carry the induction. The configuration register holds a CONFIG beat's value once that
  // beat has left the broadcast register after the tile's reset. Before that the lane holds no query and
  // its pipeline and sorter are empty. After it k is 1 to K, the count is at most k, and in ball-query mode
  // exactly the first count entries are valid, so a valid last entry means a full sorter and no insertion.
  logic loaded = 1'b0;

  `define EMPTY_LANE(LANE) \
    assert (!u_tile.g_lane[LANE].u_lane.query_enable); \
    assert (!u_tile.g_lane[LANE].u_lane.u_distance.delta_valid); \
    assert (!u_tile.g_lane[LANE].u_lane.u_distance.square_valid); \
    assert (!u_tile.g_lane[LANE].u_lane.u_distance.distance_valid); \
    assert (u_tile.g_lane[LANE].u_lane.u_sorter.count == '0); \
    assert (u_tile.g_lane[LANE].u_lane.u_sorter.entry_valid == '0);

  always_ff @(posedge clk) begin
    if (u_tile.reset) loaded <= 1'b0;
    else if (!stall && u_tile.bcast_out_kind == KIND_CONFIG) loaded <= 1'b1;
  end

  // The configuration register loads exactly where the sorters are reset or cleared, so mode, k and the
  // radius change only there, as the entry reset proof assumes.
  always @* begin
    assert (u_tile.u_config_gate.enable == (u_tile.reset | (~stall & u_tile.g_lane[0].u_lane.u_sorter.clear)));
    assert (u_tile.g_lane[0].u_lane.u_sorter.clear == u_tile.g_lane[1].u_lane.u_sorter.clear);
  end

  always @* begin
    if (age == 2'd3) begin
      if (configured && !loaded) assert (u_tile.bcast_out_kind == KIND_CONFIG);
      if (u_tile.bcast_out_kind == KIND_CONFIG)
        assert (u_tile.bcast_out_data[DIST_W +: K_W] >= K_W'(1) && u_tile.bcast_out_data[DIST_W +: K_W] <= K_W'(K));
      if (!loaded) begin
        assert (u_tile.bcast_out_kind != KIND_QUERY);
        `EMPTY_LANE(0)
        `EMPTY_LANE(1)
      end else begin
        assert (u_tile.k >= K_W'(1) && u_tile.k <= K_W'(K));
        assert (u_tile.g_lane[0].u_lane.u_sorter.count <= u_tile.k);
      end
      if (u_tile.mode == MODE_BALL)
        for (int e = 0; e < K; e++)
          assert (u_tile.g_lane[0].u_lane.u_sorter.entry_valid[e] == (COUNT_W'(e) < u_tile.g_lane[0].u_lane.u_sorter.count));
    end
  end

endmodule
