// Drain command term stuck at 1 in the middle tile of chain 12 11 10: the spine outputs are unchanged. The
// collector qualifies this chain by the kind of chain 13 14 15, which runs beside it.

// The clock comes from the global clock, and every other input is left open, so it is free at every step.
module drain_command
  import knn_pkg::*;
(
  input logic                 clk,
  input logic                 rst_n,
  input logic                 tile_rst_n,
  input logic                 spine_rst_n,
  input logic                 stall,
  input logic [KIND_W-1:0]    head_kind,
  input logic [BCAST_W-1:0]   head_data,
  input logic [1:0][DRAIN_W-1:0] short_data,
  input logic [DRAIN_W-1:0]   chain_2_data,
  input logic [DRAIN_W-1:0]   chain_7_data,
  input logic                 record_valid,
  input logic                 record_last,
  input logic                 group_run,
  input logic [1:0]           group,
  input logic                 group_record,
  input logic                 list_ready
);

  logic [KIND_W-1:0]  kind_original;
  logic [TAG_W-1:0]   tag_original;
  logic [DRAIN_W-1:0] data_original;
  logic [KIND_W-1:0]  kind_mutated;
  logic [TAG_W-1:0]   tag_mutated;
  logic [DRAIN_W-1:0] data_mutated;

  drain_chain #(.MUTANT(0)) u_original (
    .clk(clk), .rst_n(tile_rst_n), .stall(stall), .head_kind(head_kind), .head_data(head_data),
    .drain_kind(kind_original), .drain_tag(tag_original), .drain_data(data_original)
  );

  drain_chain #(.MUTANT(2)) u_mutated (
    .clk(clk), .rst_n(tile_rst_n), .stall(stall), .head_kind(head_kind), .head_data(head_data),
    .drain_kind(kind_mutated), .drain_tag(tag_mutated), .drain_data(data_mutated)
  );

  logic [KIND_W-1:0]  kind_beside;
  logic [TAG_W-1:0]   tag_beside;
  logic [DRAIN_W-1:0] data_beside;

  drain_chain #(.MUTANT(0)) u_beside (
    .clk(clk), .rst_n(tile_rst_n), .stall(stall), .head_kind(head_kind), .head_data(head_data),
    .drain_kind(kind_beside), .drain_tag(tag_beside), .drain_data(data_beside)
  );

  `define SPINE_DATA_13_ORIGINAL data_beside
  `define SPINE_DATA_13_MUTATED data_beside
  `define SPINE_DATA_12_ORIGINAL data_original
  `define SPINE_DATA_12_MUTATED data_mutated
  `define SPINE_KIND_13 kind_beside
  `define SPINE_TAG_13 tag_beside
  `include "drain_spines.svh"

  // lane windows: the same in both chains, and zero unless a drain command is on the tile's drain input
  `define WINDOWS(ORIGINAL, MUTATED, KIND) \
    for (int lane = 0; lane < 2; lane++) begin \
      assume (ORIGINAL.lane_window[lane] == MUTATED.lane_window[lane]); \
      if (KIND != KIND_COUNT && KIND != KIND_LIST) assume (ORIGINAL.lane_window[lane] == '0); \
    end

  always @* begin
    `WINDOWS(u_original.u_near, u_mutated.u_near, u_original.return_kind[1])
    `WINDOWS(u_original.g_middle.u_middle, u_mutated.g_middle_mutated.u_middle, u_original.return_kind[2])
    `WINDOWS(u_original.g_far.u_far, u_mutated.g_far.u_far, u_original.bcast_kind[2])
  end

  // the chains: equal kinds, also beside, command kinds only, and equal data and tag under a command
  always @* begin
    assert (u_original.u_near.reset == u_mutated.u_near.reset);
    assert (u_original.g_middle.u_middle.reset == u_mutated.g_middle_mutated.u_middle.reset);
    assert (u_original.g_far.u_far.reset == u_mutated.g_far.u_far.reset);
    assert (u_original.u_near.reset == u_beside.u_near.reset);
    assert (u_original.g_middle.u_middle.reset == u_beside.g_middle.u_middle.reset);
    assert (u_original.g_far.u_far.reset == u_beside.g_far.u_far.reset);
    for (int p = 0; p < 3; p++) begin
      assert (u_original.bcast_kind[p] == u_mutated.bcast_kind[p]);
      assert (u_original.bcast_data[p] == u_mutated.bcast_data[p]);
      assert (u_original.return_kind[p] == u_mutated.return_kind[p]);
      assert (u_original.bcast_kind[p] == u_beside.bcast_kind[p]);
      assert (u_original.return_kind[p] == u_beside.return_kind[p]);
      assert (u_original.return_kind[p] inside {KIND_IDLE, KIND_COUNT, KIND_LIST});
      if (u_original.return_kind[p] != KIND_IDLE) begin
        assert (u_original.return_tag[p] == u_mutated.return_tag[p]);
        assert (u_original.return_data[p] == u_mutated.return_data[p]);
      end
    end
  end

endmodule
