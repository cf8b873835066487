// A sorter entry's clock-gate enable without its reset term: the lane's count and listed entries are
// unchanged, because a lane takes no candidate between its reset and the next CONFIG beat's clear

// The clock comes from the global clock, and every other input is left open, so it is free at every step.
module entry_reset
  import knn_pkg::*;
(
  input logic              clk,
  input logic              reset,
  input logic              stall,
  input logic              clear,
  input logic              new_valid,
  input logic [DIST_W-1:0] new_distance,
  input logic [INDEX_W-1:0] new_index,
  input logic              config_mode,
  input logic [K_W-1:0]    config_k,
  input logic [DIST_W-1:0] config_radius_sq
);

  localparam int ENTRY = 15;

  // The tile's configuration register loads only where the sorter is reset or cleared.
  logic              mode;
  logic [K_W-1:0]    k;
  logic [DIST_W-1:0] radius_sq;

  always_ff @(posedge clk) begin
    if (reset || (!stall && clear)) begin
      mode <= config_mode;
      k <= config_k;
      radius_sq <= config_radius_sq;
    end
  end

  logic [COUNT_W-1:0] count_original;
  logic [COUNT_W-1:0] count_mutated;
  logic [K-1:0][INDEX_W-1:0] index_original;
  logic [K-1:0][INDEX_W-1:0] index_mutated;

  knn_sorter u_original (
    .clk(clk),
    .scan_en(1'b0),
    .reset(reset),
    .stall(stall),
    .clear(clear),
    .mode(mode),
    .radius_sq(radius_sq),
    .k(k),
    .new_valid(new_valid),
    .new_distance(new_distance),
    .new_index(new_index),
    .count(count_original),
    .entry_index(index_original)
  );

  knn_sorter_mutant u_mutated (
    .clk(clk),
    .scan_en(1'b0),
    .reset(reset),
    .stall(stall),
    .clear(clear),
    .mode(mode),
    .radius_sq(radius_sq),
    .k(k),
    .new_valid(new_valid),
    .new_distance(new_distance),
    .new_index(new_index),
    .count(count_mutated),
    .entry_index(index_mutated)
  );

  // Between a reset and the next clear the lane's pipeline is empty, which the ball-query proof shows for
  // the whole tile.
  logic [1:0] age = 2'd0;
  logic fresh = 1'b0;

  always_ff @(posedge clk) begin
    if (age != 2'd3) age <= age + 2'd1;
    if (reset) fresh <= 1'b1;
    else if (!stall && clear) fresh <= 1'b0;
  end

  always @* begin
    if (age < 2'd2) assume (reset);
    if (fresh) assume (!new_valid);
  end

  // the lane sees the same count and listed entries
  always @* begin
    if (age == 2'd3) begin
      assert (count_mutated == count_original);
      for (int e = 0; e < K; e++)
        if (COUNT_W'(e) < count_original) assert (index_mutated[e] == index_original[e]);
    end
  end

  // Invariants that carry the induction: the two sorters agree on every valid entry, and the mutated
  // entry may differ only while the sorter waits for its clear.
  always @* begin
    if (age == 2'd3) begin
      for (int e = 0; e < K; e++) begin
        if (e != ENTRY || !fresh) begin
          assert (u_mutated.entry_valid[e] == u_original.entry_valid[e]);
          if (u_original.entry_valid[e]) begin
            assert (u_mutated.entry_distance[e] == u_original.entry_distance[e]);
            assert (u_mutated.entry_index[e] == u_original.entry_index[e]);
          end
        end
      end
      if (fresh) assert (u_original.entry_valid == '0 && count_original == '0);
    end
  end

endmodule
