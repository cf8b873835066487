// Squared distance pipeline of one lane
//
// Three registered stages turn a candidate into its exact squared distance to the
// lane's query: absolute coordinate differences, the three squares, and their sum.
// A valid bit travels with the data, and the sum stage takes the candidate index from
// the index pipeline that the tile shares between its lanes. Each stage has its own
// clock gate, so the data registers only toggle behind a valid candidate. The sum
// stage also stays closed for a candidate that the sorter can no longer take, so the
// sorter's comparators see a new distance only when it may enter the list.

module knn_distance
  import knn_pkg::*;
(
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   reset,
  input  logic                   stall,
  input  logic                   cand_valid,
  input  logic [3*COORD_W-1:0]   cand_data,
  input  logic [3*COORD_W-1:0]   query,
  input  logic                   admit_any,
  input  logic                   admit_none,
  input  logic [DIST_W-1:0]      admit_limit,
  input  logic [INDEX_W-1:0]     square_index,
  output logic                   distance_valid,
  output logic [DIST_W-1:0]      distance,
  output logic [INDEX_W-1:0]     distance_index
);

  localparam int SQUARE_W = 2 * COORD_W;
  localparam int COARSE_LSB = 18;
  localparam int COARSE_W = DIST_W - COARSE_LSB;

  logic valid_clock;
  logic delta_clock;
  logic square_clock;
  logic sum_clock;

  logic delta_valid;
  logic square_valid;

  logic [COORD_W-1:0]  delta_next [3];
  logic [COORD_W-1:0]  delta [3];
  logic [SQUARE_W-3:0] quarter_next [3];
  logic [SQUARE_W-3:0] square_quarter [3];
  logic                square_odd [3];
  logic [SQUARE_W-1:0] square [3];
  logic [COARSE_W-1:0] coarse_sum;
  logic                beyond_limit;
  logic                admit;

  // clock gates
  knn_clock_gate u_valid_gate (
    .clk(clk),
    .enable(reset | ~stall),
    .scan_enable(scan_en),
    .gated_clock(valid_clock)
  );

  knn_clock_gate #(.DRIVE(2)) u_delta_gate (
    .clk(clk),
    .enable(reset | (~stall & cand_valid)),
    .scan_enable(scan_en),
    .gated_clock(delta_clock)
  );

  knn_clock_gate #(.DRIVE(3)) u_square_gate (
    .clk(clk),
    .enable(reset | (~stall & delta_valid)),
    .scan_enable(scan_en),
    .gated_clock(square_clock)
  );

  knn_clock_gate #(.DRIVE(2)) u_sum_gate (
    .clk(clk),
    .enable(reset | (~stall & square_valid & admit)),
    .scan_enable(scan_en),
    .gated_clock(sum_clock)
  );

  // valid chain
  always_ff @(posedge valid_clock) begin
    delta_valid <= ~reset & cand_valid;
    square_valid <= ~reset & delta_valid;
    distance_valid <= ~reset & square_valid & admit;
  end

  // absolute differences, both directions in parallel
  for (genvar axis = 0; axis < 3; axis++) begin : g_axis
    logic signed [COORD_W:0] candidate_coord;
    logic signed [COORD_W:0] query_coord;
    logic signed [COORD_W:0] forward;
    logic [COORD_W-1:0] backward;

    assign candidate_coord = {cand_data[axis*COORD_W + COORD_W-1], cand_data[axis*COORD_W +: COORD_W]};
    assign query_coord = {query[axis*COORD_W + COORD_W-1], query[axis*COORD_W +: COORD_W]};
    assign forward = candidate_coord - query_coord;
    assign backward = COORD_W'(query_coord - candidate_coord);
    assign delta_next[axis] = forward[COORD_W] ? backward : forward[COORD_W-1:0];
  end

  always_ff @(posedge delta_clock) begin
    for (int axis = 0; axis < 3; axis++) begin
      delta[axis] <= delta_next[axis];
    end
  end

  // squares
  //
  // With delta = 2h + b, a quarter of the square is h * h + b * h, which we build directly instead of
  // shifting the full square right by two. Every product then stays below 2^30. Once synthesis has narrowed
  // the operands of the full square to 16 bits, the simulator takes a product at or above 2^31 as negative
  // and shifts ones into the top bits.
  for (genvar axis = 0; axis < 3; axis++) begin : g_square
    logic [SQUARE_W-3:0] half;

    assign half = (SQUARE_W-2)'(delta[axis][COORD_W-1:1]);
    assign quarter_next[axis] = half * half + (delta[axis][0] ? half : '0);
  end

  // Bit 1 of a square is always zero. It is tied off rather than registered, because synthesis would
  // remove a register that is always zero.
  always_ff @(posedge square_clock) begin
    for (int axis = 0; axis < 3; axis++) begin
      square_quarter[axis] <= quarter_next[axis];
      square_odd[axis] <= delta[axis][0];
    end
  end

  for (genvar axis = 0; axis < 3; axis++) begin : g_square_word
    assign square[axis] = {square_quarter[axis], 1'b0, square_odd[axis]};
  end

  // admission
  // The sum of the squares' top bits never exceeds the top bits of their sum, so a coarse sum above the
  // limit's top bits proves the distance beyond the limit. The limit can only fall while the candidate
  // moves on, so a candidate rejected here would also be rejected by the sorter.
  assign coarse_sum = COARSE_W'(square[0][SQUARE_W-1:COARSE_LSB]) + COARSE_W'(square[1][SQUARE_W-1:COARSE_LSB])
      + COARSE_W'(square[2][SQUARE_W-1:COARSE_LSB]);
  assign beyond_limit = coarse_sum > admit_limit[DIST_W-1:COARSE_LSB];
  assign admit = admit_any | (~admit_none & ~beyond_limit);

  // sum
  always_ff @(posedge sum_clock) begin
    distance <= DIST_W'(square[0]) + DIST_W'(square[1]) + DIST_W'(square[2]);
    distance_index <= square_index;
  end

endmodule
