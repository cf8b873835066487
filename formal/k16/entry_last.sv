// A lane whose last sorter entry has no reset term in its clock-gate enable keeps the same count and
// listed entries as the lane itself. At K = 16 that entry (15) also drives the admission outputs, so the
// proof takes the whole lane, distance pipeline included.

// The clock comes from the global clock, and every other input is left open, so it is free at every step.
module entry_last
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
  localparam int ENTRY = K - 1;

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
  logic [COUNT_W-1:0] count_mutated;

  // verilator lint_off PINCONNECTEMPTY
  knn_lane #(.POSITION_W(POSITION_W)) u_original (
    .clk(clk), .scan_en(1'b0), .reset(reset), .stall(stall), .lane_number(lane_number),
    .bcast_kind(bcast_kind), .bcast_data(bcast_data), .square_index(square_index),
    .mode(mode), .k(k), .radius_sq(radius_sq), .offset_load(offset_load), .offset(offset),
    .drain_kind(drain_kind), .drain_tag(drain_tag), .count(count_original), .window()
  );

  knn_lane_entry #(.POSITION_W(POSITION_W)) u_mutated (
    .clk(clk), .scan_en(1'b0), .reset(reset), .stall(stall), .lane_number(lane_number),
    .bcast_kind(bcast_kind), .bcast_data(bcast_data), .square_index(square_index),
    .mode(mode), .k(k), .radius_sq(radius_sq), .offset_load(offset_load), .offset(offset),
    .drain_kind(drain_kind), .drain_tag(drain_tag), .count(count_mutated), .window()
  );
  // verilator lint_on PINCONNECTEMPTY

  // Environment of a lane in the tile, as the ball-query proof shows it: no query beat arrives between a
  // reset and the first clear.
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
    if (fresh) assume (bcast_kind != KIND_QUERY);
  end

  // The drain sees the same count and listed entries. The window is the same function of these, of its
  // offset registers and of the drain command in both lanes, so we compare its inputs rather than two
  // copies of its slot shifter.
  always @* begin
    if (age[1]) begin
      assert (count_mutated == count_original);
      assert (u_mutated.u_window.listed == u_original.u_window.listed);
    end
  end

  // Invariants that carry the induction, left out by the bad case, which checks the outputs alone
`ifndef OUTPUTS_ONLY
  `define ORIGINAL u_original.u_sorter
  `define MUTATED u_mutated.u_sorter

  always @* begin
    if (age[1]) begin

      // same candidates up to the sorter
      assert (u_mutated.query_enable == u_original.query_enable);
      if (u_original.query_enable) assert (u_mutated.query == u_original.query);
      assert (u_mutated.u_distance.delta_valid == u_original.u_distance.delta_valid);
      assert (u_mutated.u_distance.square_valid == u_original.u_distance.square_valid);
      for (int axis = 0; axis < 3; axis++) begin
        if (u_original.u_distance.delta_valid) assert (u_mutated.u_distance.delta[axis] == u_original.u_distance.delta[axis]);
        if (u_original.u_distance.square_valid) begin
          assert (u_mutated.u_distance.square_quarter[axis] == u_original.u_distance.square_quarter[axis]);
          assert (u_mutated.u_distance.square_odd[axis] == u_original.u_distance.square_odd[axis]);
        end
      end
      assert (u_mutated.distance_valid == u_original.distance_valid);
      if (u_original.distance_valid) begin
        assert (u_mutated.distance == u_original.distance);
        assert (u_mutated.distance_index == u_original.distance_index);
      end

      // same list, but for the last entry until the first clear after a reset
      assert (`MUTATED.count == `ORIGINAL.count);
      for (int e = 0; e < K; e++) begin
        if (e != ENTRY || !fresh) begin
          assert (`MUTATED.entry_valid[e] == `ORIGINAL.entry_valid[e]);
          if (`ORIGINAL.entry_valid[e]) begin
            assert (`MUTATED.entry_distance[e] == `ORIGINAL.entry_distance[e]);
            assert (`MUTATED.entry_index[e] == `ORIGINAL.entry_index[e]);
          end
        end
      end

      // same start offset in the drain window
      assert (u_mutated.u_window.shift == u_original.u_window.shift);
      assert (u_mutated.u_window.first_beat == u_original.u_window.first_beat);
      assert (u_mutated.u_window.next_group == u_original.u_window.next_group);

      // Until the first clear after a reset the lane holds no query, its pipeline is empty and its list
      // too, so the admission outputs that the last entry changes reach no register.
      if (fresh) begin
        assert (!u_original.query_enable);
        assert (!u_original.u_distance.delta_valid);
        assert (!u_original.u_distance.square_valid);
        assert (!u_original.distance_valid);
        assert (count_original == '0);
        assert (`ORIGINAL.entry_valid == '0);
      end
    end
  end

  `undef ORIGINAL
  `undef MUTATED
`endif

endmodule
