// A lane and a copy of it with a weaker candidate admission keep the same count and listed entries in
// every state after a reset, so the drain reads the same lists from both

// The clock comes from the global clock, and every other input is left open, so it is free at every step.
module admission
  import knn_pkg::*;
#(
  localparam int POSITION_W = TAG_W + $clog2(DRAIN_W / INDEX_W)
) (
  input logic                      clk,
  input logic                      reset,
  input logic                      stall,
  input logic [$clog2(LANES)-1:0]  lane_number,
  input logic [KIND_W-1:0]         bcast_kind,
  input logic [BCAST_W-1:0]        bcast_data,
  input logic [INDEX_W-1:0]        square_index,
  input logic                      offset_load,
  input logic [POSITION_W-1:0]     offset,
  input logic [KIND_W-1:0]         drain_kind,
  input logic [TAG_W-1:0]          drain_tag
);

  localparam int K_FIELD = DIST_W;
  localparam int MODE_BIT = 40;

  // The tile's configuration register loads where its lanes' sorters are reset or cleared.
  logic              mode;
  logic [K_W-1:0]    k;
  logic [DIST_W-1:0] radius_sq;

  always_ff @(posedge clk) begin
    if (reset || (!stall && bcast_kind == KIND_CONFIG)) begin
      radius_sq <= bcast_data[DIST_W-1:0];
      k <= bcast_data[K_FIELD +: K_W];
      mode <= bcast_data[MODE_BIT];
    end
  end

  // lane pair
  logic [COUNT_W-1:0] count_original;
  logic [COUNT_W-1:0] count_admit;

  // verilator lint_off PINCONNECTEMPTY
  knn_lane #(.POSITION_W(POSITION_W)) u_original (
    .clk(clk), .scan_en(1'b0), .reset(reset), .stall(stall), .lane_number(lane_number),
    .bcast_kind(bcast_kind), .bcast_data(bcast_data), .square_index(square_index),
    .mode(mode), .k(k), .radius_sq(radius_sq), .offset_load(offset_load), .offset(offset),
    .drain_kind(drain_kind), .drain_tag(drain_tag), .count(count_original), .window()
  );

  knn_lane_admit #(.POSITION_W(POSITION_W)) u_admit (
    .clk(clk), .scan_en(1'b0), .reset(reset), .stall(stall), .lane_number(lane_number),
    .bcast_kind(bcast_kind), .bcast_data(bcast_data), .square_index(square_index),
    .mode(mode), .k(k), .radius_sq(radius_sq), .offset_load(offset_load), .offset(offset),
    .drain_kind(drain_kind), .drain_tag(drain_tag), .count(count_admit), .window()
  );
  // verilator lint_on PINCONNECTEMPTY

  // Environment of a lane in the tile, as the ball-query proof shows it: CONFIG beats carry a k of at most
  // K, because the K register clamps it, and no query beat arrives between a reset and the first clear.
  logic [1:0] age = 2'd0;
  logic fresh = 1'b0;

  always_ff @(posedge clk) begin
    if (age != 2'd3) age <= age + 2'd1;
    if (reset) fresh <= 1'b1;
    else if (!stall && bcast_kind == KIND_CONFIG) fresh <= 1'b0;
  end

  // reset for the first two cycles
  always @* begin
    if (age < 2'd2) assume (reset);
    if (bcast_kind == KIND_CONFIG) assume (bcast_data[K_FIELD +: K_W] <= K_W'(K));
    if (fresh) assume (bcast_kind != KIND_QUERY);
  end

  // The drain sees the same count and listed entries. The window is the same function of these, of its
  // offset registers and of the drain command in both lanes, so we compare its inputs rather than two
  // copies of its slot shifter.
  always @* begin
    if (age[1]) begin
      assert (count_admit == count_original);
      assert (u_admit.u_window.listed == u_original.u_window.listed);
    end
  end

  // Invariants that carry the induction
  `define ORIGINAL u_original.u_sorter
  `define ADMIT u_admit.u_sorter

  logic [K-1:0]             counted;
  logic [K-1:0][DIST_W-1:0] entry_distance;
  logic                     held_back;
  logic                     inert;

  assign entry_distance = `ORIGINAL.entry_distance;

  for (genvar e = 0; e < K; e++) begin : g_counted
    assign counted[e] = COUNT_W'(e) < count_original;
  end

  // A candidate that only the copy passed on to its sorter must leave that sorter unchanged. Its limit
  // was judged one cycle earlier, but the last entry of a full kNN list can only fall since then, and a
  // ball-query radius and full count hold until the next clear.
  assign held_back = u_admit.distance_valid & ~u_original.distance_valid;
  assign inert = (mode == MODE_KNN) ? (`ORIGINAL.entry_valid[K-1] & (u_admit.distance > entry_distance[K-1]))
                                    : ((count_original >= k) | (u_admit.distance > radius_sq));

  always @* begin
    if (age[1]) begin

      // same candidates up to the sum stage
      assert (u_admit.query_enable == u_original.query_enable);
      assert (u_admit.u_distance.delta_valid == u_original.u_distance.delta_valid);
      assert (u_admit.u_distance.square_valid == u_original.u_distance.square_valid);
      if (u_original.query_enable) assert (u_admit.query == u_original.query);
      for (int axis = 0; axis < 3; axis++) begin
        if (u_original.u_distance.delta_valid) assert (u_admit.u_distance.delta[axis] == u_original.u_distance.delta[axis]);
        if (u_original.u_distance.square_valid) begin
          assert (u_admit.u_distance.square_quarter[axis] == u_original.u_distance.square_quarter[axis]);
          assert (u_admit.u_distance.square_odd[axis] == u_original.u_distance.square_odd[axis]);
        end
      end

      // sum stage
      if (u_original.distance_valid) begin
        assert (u_admit.distance_valid);
        assert (u_admit.distance == u_original.distance);
        assert (u_admit.distance_index == u_original.distance_index);
      end
      if (held_back) assert (inert);

      // same list
      assert (`ADMIT.count == `ORIGINAL.count);
      assert (`ADMIT.entry_valid == `ORIGINAL.entry_valid);
      for (int e = 0; e < K; e++) begin
        if (`ORIGINAL.entry_valid[e]) begin
          assert (`ADMIT.entry_distance[e] == entry_distance[e]);
          assert (`ADMIT.entry_index[e] == `ORIGINAL.entry_index[e]);
        end
      end

      // same start offset in the drain window
      assert (u_admit.u_window.shift == u_original.u_window.shift);
      assert (u_admit.u_window.first_beat == u_original.u_window.first_beat);
      assert (u_admit.u_window.next_group == u_original.u_window.next_group);

      // Shape of the list. The valid entries are a prefix and, in kNN mode, sorted. The count is the
      // number of valid entries in ball-query mode, and that number capped at k in kNN mode.
      assert (count_original <= k);
      for (int e = 0; e < K; e++) begin
        if (counted[e]) assert (`ORIGINAL.entry_valid[e]);
        if (mode == MODE_BALL || count_original < k) assert (`ORIGINAL.entry_valid[e] == counted[e]);
      end
      for (int e = 1; e < K; e++) begin
        if (`ORIGINAL.entry_valid[e]) begin
          assert (`ORIGINAL.entry_valid[e-1]);
          if (mode == MODE_KNN) assert (entry_distance[e-1] <= entry_distance[e]);
        end
      end

      // Until the first clear after a reset the lane holds no query and both pipelines are empty, and
      // after it k is at most K.
      if (fresh) begin
        assert (!u_original.query_enable);
        assert (!u_original.u_distance.delta_valid);
        assert (!u_original.u_distance.square_valid);
        assert (!u_original.distance_valid);
        assert (!u_admit.distance_valid);
        assert (count_original == '0);
        assert (`ORIGINAL.entry_valid == '0);
      end else begin
        assert (k <= K_W'(K));
      end
    end
  end

  `undef ORIGINAL
  `undef ADMIT

endmodule
