// Prefix sums of the lane counts, for the tile offsets and the offset record
//
// The 32 counts are captured from the two COUNT returns. One adder network then takes
// a group of eight lanes per cycle, adds its prefix sums to the end of the previous
// group, and keeps the new end for the next group. The offset run registers the four
// tile starts of each group for its OFFSET beat, and the record run registers each
// group's eight ends for the collector.

module knn_prefix_sum
  import knn_pkg::*;
(
  input  logic                    clk,
  input  logic                    stall,

  // aligned drain return
  input  logic [KIND_W-1:0]       return_kind,
  input  logic                    return_half,
  input  logic [DRAIN_W-1:0]      return_data,

  // group sequencing
  input  logic                    group_run,
  input  logic [1:0]              group,
  input  logic                    group_record,

  // results
  output logic [4*OFFSET_W+1:0]   offset_beat,
  output logic [DRAIN_W-1:0]      record_data,
  output logic [TAG_W-1:0]        list_beats
);

  localparam int GROUP = 8;
  localparam int HALF = LANES / 2;
  localparam int FIELD_W = DRAIN_W / HALF;
  localparam int SLOT_W = DRAIN_W / GROUP;
  localparam int SUM_W = $clog2(LANES * K + 1);
  localparam int PAIR_W = COUNT_W + 1;
  localparam int QUAD_W = COUNT_W + 2;
  localparam int OCTET_W = COUNT_W + 3;

  logic [COUNT_W-1:0] count [LANES];
  logic [COUNT_W-1:0] member [GROUP];
  logic [PAIR_W-1:0]  pair [4];
  logic [QUAD_W-1:0]  triple;
  logic [QUAD_W-1:0]  quad [2];
  logic [OCTET_W-1:0] partial [GROUP];
  logic [SUM_W-1:0]   group_base;
  logic [SUM_W-1:0]   total [GROUP];
  logic [SUM_W-1:0]   base;
  logic [SUM_W-1:0]   start [4];
  logic [SUM_W-1:0]   record_end [GROUP];
  logic [1:0]         offset_group;

  // count capture
  always_ff @(posedge clk) begin
    if (return_kind == KIND_COUNT) begin
      for (int lane = 0; lane < HALF; lane++) begin
        if (return_half) begin
          count[HALF + lane] <= return_data[FIELD_W * lane +: COUNT_W];
        end else begin
          count[lane] <= return_data[FIELD_W * lane +: COUNT_W];
        end
      end
    end
  end

  // group select
  always_comb begin
    for (int i = 0; i < GROUP; i++) begin
      member[i] = count[GROUP * group + i];
    end
  end

  // prefix network
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      pair[j] = PAIR_W'(member[2 * j]) + PAIR_W'(member[2 * j + 1]);
    end
    triple = QUAD_W'(pair[2]) + QUAD_W'(member[6]);
    quad[0] = QUAD_W'(pair[0]) + QUAD_W'(pair[1]);
    quad[1] = QUAD_W'(pair[2]) + QUAD_W'(pair[3]);
    partial[0] = OCTET_W'(member[0]);
    partial[1] = OCTET_W'(pair[0]);
    partial[2] = OCTET_W'(pair[0]) + OCTET_W'(member[2]);
    partial[3] = OCTET_W'(quad[0]);
    partial[4] = OCTET_W'(quad[0]) + OCTET_W'(member[4]);
    partial[5] = OCTET_W'(quad[0]) + OCTET_W'(pair[2]);
    partial[6] = OCTET_W'(quad[0]) + OCTET_W'(triple);
    partial[7] = OCTET_W'(quad[0]) + OCTET_W'(quad[1]);
  end

  assign group_base = (group == 2'd0) ? '0 : base;

  always_comb begin
    for (int i = 0; i < GROUP; i++) begin
      total[i] = group_base + SUM_W'(partial[i]);
    end
  end

  // running end, tile starts and record ends
  always_ff @(posedge clk) begin
    if (group_run && !stall) begin
      base <= total[GROUP - 1];
      if (group_record) begin
        record_end <= total;
      end else begin
        start[0] <= group_base;
        start[1] <= total[1];
        start[2] <= total[3];
        start[3] <= total[5];
        offset_group <= group;
      end
    end
  end

  // The record run reuses the running end, so the list beat count is frozen first.
  always_ff @(posedge clk) begin
    if (!group_record) begin
      list_beats <= TAG_W'(base[SUM_W-1:3]) + TAG_W'(base[2:0] != 3'd0);
    end
  end

  assign offset_beat = {offset_group, OFFSET_W'(start[3]), OFFSET_W'(start[2]), OFFSET_W'(start[1]), OFFSET_W'(start[0])};

  always_comb begin
    for (int s = 0; s < GROUP; s++) begin
      record_data[SLOT_W * s +: SLOT_W] = SLOT_W'(record_end[s]);
    end
  end

endmodule
