// Query tile: two search lanes between a broadcast stage and a drain stage
//
// The broadcast register feeds both lanes and the next tile. Drain commands come back
// on drain_in, and the drain register passes their kind and tag on while both lanes
// OR their windows into the data. Every register except the reset stage sits behind
// a clock gate, and stall only reaches the gate enables.

module query_tile
  import knn_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [3:0]           tile_id,
  input  logic                 stall,
  input  logic [KIND_W-1:0]    bcast_in_kind,
  input  logic [BCAST_W-1:0]   bcast_in_data,
  output logic [KIND_W-1:0]    bcast_out_kind,
  output logic [BCAST_W-1:0]   bcast_out_data,
  input  logic [KIND_W-1:0]    drain_in_kind,
  input  logic [TAG_W-1:0]     drain_in_tag,
  input  logic [DRAIN_W-1:0]   drain_in_data,
  output logic [KIND_W-1:0]    drain_out_kind,
  output logic [TAG_W-1:0]     drain_out_tag,
  output logic [DRAIN_W-1:0]   drain_out_data,
  input  logic                 scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]           scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]           scan_out
);

  localparam int OFFSET_BEAT = 4 * OFFSET_W;
  localparam int POSITION_W = TAG_W + $clog2(DRAIN_W / INDEX_W);
  localparam int K_FIELD = DIST_W;
  localparam int MODE_BIT = 40;
  localparam int INDEX_FIELD = 3 * COORD_W;
  localparam logic [KIND_W-1:0] DRAIN_KIND_BITS = KIND_COUNT | KIND_LIST;

  logic reset;
  logic bcast_kind_clock;
  logic bcast_data_clock;
  logic config_clock;
  logic drain_clock;
  logic index_delta_clock;
  logic index_square_clock;

  logic offset_beat;
  logic [POSITION_W-1:0] offset_field;
  logic [DIST_W-1:0]    radius_sq;
  logic [K_W-1:0]       k;
  logic                 mode;
  logic drain_command;
  logic drain_busy;
  logic                 index_delta_valid;
  logic [INDEX_W-1:0]   index_delta;
  logic [INDEX_W-1:0]   index_square;

  logic [POSITION_W-1:0] lane_offset [LANES_PER_TILE];
  logic [COUNT_W-1:0]   lane_count [LANES_PER_TILE];
  logic [DRAIN_W-1:0]   lane_window [LANES_PER_TILE];

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // reset stage, ungated
  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  // broadcast stage
  knn_clock_gate u_bcast_kind_gate (
    .clk(clk),
    .enable(reset | ~stall),
    .scan_enable(scan_en),
    .gated_clock(bcast_kind_clock)
  );

  knn_clock_gate #(.DRIVE(4)) u_bcast_data_gate (
    .clk(clk),
    .enable(reset | (~stall & (bcast_in_kind != KIND_IDLE))),
    .scan_enable(scan_en),
    .gated_clock(bcast_data_clock)
  );

  always_ff @(posedge bcast_kind_clock) begin
    bcast_out_kind <= reset ? KIND_IDLE : bcast_in_kind;
    index_delta_valid <= ~reset & (bcast_out_kind == KIND_CAND);
  end

  always_ff @(posedge bcast_data_clock) begin
    bcast_out_data <= bcast_in_data;
  end

  // pass configuration, shared by both lanes
  knn_clock_gate u_config_gate (
    .clk(clk),
    .enable(reset | (~stall & (bcast_out_kind == KIND_CONFIG))),
    .scan_enable(scan_en),
    .gated_clock(config_clock)
  );

  always_ff @(posedge config_clock) begin
    radius_sq <= bcast_out_data[DIST_W-1:0];
    k <= bcast_out_data[K_FIELD +: K_W];
    mode <= bcast_out_data[MODE_BIT];
  end

  // start offsets
  // The counts are final before the offsets arrive, so the second lane's start is ready with the first.
  // List positions stay below 32 times K, within the tag range, so the top bits of an offset field are unused.
  assign offset_beat = (bcast_out_kind == KIND_OFFSET) & (bcast_out_data[OFFSET_BEAT +: 2] == tile_id[3:2]);
  assign offset_field = bcast_out_data[OFFSET_W * tile_id[1:0] +: POSITION_W];
  assign lane_offset[0] = offset_field;
  assign lane_offset[1] = offset_field + POSITION_W'(lane_count[0]);

  // candidate index
  // Both lanes take each candidate in the same cycle, so one pipeline carries its index to their sum
  // stages. It loads on every candidate beat, also where a lane holds no query.
  knn_clock_gate u_index_delta_gate (
    .clk(clk),
    .enable(reset | (~stall & (bcast_out_kind == KIND_CAND))),
    .scan_enable(scan_en),
    .gated_clock(index_delta_clock)
  );

  knn_clock_gate u_index_square_gate (
    .clk(clk),
    .enable(reset | (~stall & index_delta_valid)),
    .scan_enable(scan_en),
    .gated_clock(index_square_clock)
  );

  always_ff @(posedge index_delta_clock) begin
    index_delta <= bcast_out_data[INDEX_FIELD +: INDEX_W];
  end

  always_ff @(posedge index_square_clock) begin
    index_square <= index_delta;
  end

  // lanes
  for (genvar lane = 0; lane < LANES_PER_TILE; lane++) begin : g_lane
    knn_lane #(.POSITION_W(POSITION_W)) u_lane (
      .clk(clk),
      .scan_en(scan_en),
      .reset(reset),
      .stall(stall),
      .lane_number({tile_id, 1'(lane)}),
      .bcast_kind(bcast_out_kind),
      .bcast_data(bcast_out_data),
      .square_index(index_square),
      .mode(mode),
      .k(k),
      .radius_sq(radius_sq),
      .offset_load(offset_beat),
      .offset(lane_offset[lane]),
      .drain_kind(drain_in_kind),
      .drain_tag(drain_in_tag),
      .count(lane_count[lane]),
      .window(lane_window[lane])
    );
  end

  // drain stage, open only for drain commands and the cycle that clears it
  assign drain_command = (drain_in_kind == KIND_COUNT) | (drain_in_kind == KIND_LIST);
  assign drain_busy = (drain_out_kind == KIND_COUNT) | (drain_out_kind == KIND_LIST);

  knn_clock_gate #(.DRIVE(4)) u_drain_gate (
    .clk(clk),
    .enable(reset | (~stall & (drain_command | drain_busy))),
    .scan_enable(scan_en),
    .gated_clock(drain_clock)
  );

  always_ff @(posedge drain_clock) begin
    drain_out_tag <= drain_in_tag;
    drain_out_data <= drain_in_data | lane_window[0] | lane_window[1];
  end

  // No drain command sets some kind bits. They are tied off rather than registered, because synthesis
  // would remove a register that is always zero.
  for (genvar b = 0; b < KIND_W; b++) begin : g_drain_kind
    if (DRAIN_KIND_BITS[b]) begin : g_register
      always_ff @(posedge drain_clock) begin
        drain_out_kind[b] <= ~reset & drain_command & drain_in_kind[b];
      end
    end else begin : g_tie
      assign drain_out_kind[b] = 1'b0;
    end
  end

endmodule
