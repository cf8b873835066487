// Insertion sorter of one lane
//
// Every entry compares its own distance with the new one in parallel. The entries
// that stay ahead of the new candidate form a thermometer code, so the first entry
// behind it takes the new candidate and every later entry takes its predecessor, all
// in one cycle. In ball-query mode every valid entry stays ahead, which appends in
// arrival order. Each entry has its own clock gate and opens only when it changes.
// The admission outputs tell the distance pipeline which candidates the list can
// still take, so that it holds back the others one stage earlier.

module knn_sorter
  import knn_pkg::*;
(
  input  logic                          clk,
  input  logic                          scan_en,
  input  logic                          reset,
  input  logic                          stall,
  input  logic                          clear,
  input  logic                          mode,
  input  logic [DIST_W-1:0]             radius_sq,
  input  logic [K_W-1:0]                k,
  input  logic                          new_valid,
  input  logic [DIST_W-1:0]             new_distance,
  input  logic [INDEX_W-1:0]            new_index,
  output logic [COUNT_W-1:0]            count,
  output logic [K-1:0][INDEX_W-1:0]     entry_index,
  output logic                          admit_any,
  output logic                          admit_none,
  output logic [DIST_W-1:0]             admit_limit
);

  logic [K-1:0][DIST_W-1:0] entry_distance;
  logic [K-1:0]             entry_valid;
  logic [K-1:0]             ahead;

  logic empty;
  logic below_k;
  logic in_radius;
  logic insert;
  logic count_clock;

  assign empty = reset | clear;
  assign below_k = count < k;
  assign in_radius = new_distance <= radius_sq;
  assign insert = new_valid & ((mode == MODE_KNN) | (in_radius & below_k));

  // admission
  // A candidate further than the limit can never enter: the radius in ball-query mode, and the last
  // entry of a full list in kNN mode. A clear or reset empties the list, so every candidate behind it
  // is admitted.
  assign admit_any = empty | ((mode == MODE_KNN) & ~entry_valid[K-1]);
  assign admit_none = (mode == MODE_BALL) & ~below_k;
  assign admit_limit = (mode == MODE_BALL) ? radius_sq : entry_distance[K-1];

  // thermometer code
  for (genvar e = 0; e < K; e++) begin : g_compare
    assign ahead[e] = entry_valid[e] & ((mode == MODE_BALL) | (entry_distance[e] <= new_distance));
  end

  // count of listed entries, capped at k
  knn_clock_gate u_count_gate (
    .clk(clk),
    .enable(reset | (~stall & (clear | (insert & below_k)))),
    .scan_enable(scan_en),
    .gated_clock(count_clock)
  );

  always_ff @(posedge count_clock) begin
    count <= empty ? '0 : count + 1'b1;
  end

  // entries
  for (genvar e = 0; e < K; e++) begin : g_entry
    logic entry_clock;
    logic take_new;
    logic [DIST_W-1:0] previous_distance;
    logic [INDEX_W-1:0] previous_index;
    logic previous_valid;
    logic valid_q;
    logic [DIST_W-1:0] distance_q;
    logic [INDEX_W-1:0] index_q;

    if (e == 0) begin : g_head
      assign take_new = 1'b1;
      assign previous_distance = new_distance;
      assign previous_index = new_index;
      assign previous_valid = 1'b1;
    end else begin : g_tail
      assign take_new = ahead[e-1];
      assign previous_distance = entry_distance[e-1];
      assign previous_index = entry_index[e-1];
      assign previous_valid = entry_valid[e-1];
    end

    knn_clock_gate #(.DRIVE(2)) u_gate (
      .clk(clk),
      .enable(reset | (~stall & (clear | (insert & ~ahead[e])))),
      .scan_enable(scan_en),
      .gated_clock(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      valid_q <= ~empty & (take_new | previous_valid);
      distance_q <= take_new ? new_distance : previous_distance;
      index_q <= take_new ? new_index : previous_index;
    end

    assign entry_valid[e] = valid_q;
    assign entry_distance[e] = distance_q;
    assign entry_index[e] = index_q;
  end

endmodule
