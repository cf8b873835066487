// Drain window of one lane
//
// A lane's list occupies positions start to start + count - 1 of the packed stream,
// which touch at most SPAN consecutive list beats. When the start offset arrives we
// register its slot shift and beat numbers, so the listed entries are aligned to their
// slots from registered state alone. A drain command on the pin then only compares its
// tag with the beat numbers and selects one beat of slots, or the count byte.

module knn_drain_window
  import knn_pkg::*;
#(
  parameter int POSITION_W = TAG_W + $clog2(DRAIN_W / INDEX_W)
) (
  input  logic                          clk,
  input  logic                          scan_en,
  input  logic                          reset,
  input  logic                          stall,
  input  logic [$clog2(LANES)-1:0]      lane_number,
  input  logic                          offset_load,
  input  logic [POSITION_W-1:0]         offset,
  input  logic [COUNT_W-1:0]            count,
  input  logic [K-1:0][INDEX_W-1:0]     entry_index,
  input  logic [KIND_W-1:0]             drain_kind,
  input  logic [TAG_W-1:0]              drain_tag,
  output logic [DRAIN_W-1:0]            window
);

  localparam int SLOTS = DRAIN_W / INDEX_W;
  localparam int SLOT_SHIFT = $clog2(SLOTS);
  localparam int SPAN = (K + SLOTS - 2) / SLOTS + 1;
  localparam int COUNT_FIELD_W = DRAIN_W / (LANES / 2);

  logic                                 offset_clock;
  logic [SLOT_SHIFT-1:0]                shift;
  logic [TAG_W-1:0]                     first_beat;
  logic [TAG_W-1:3]                     next_group;
  logic [SPAN-1:0][TAG_W-1:0]           beat;

  logic [K-1:0][INDEX_W-1:0]            listed;
  logic [SPAN*SLOTS-1:0][INDEX_W-1:0]   aligned;
  logic                                 list_command;
  logic [SPAN-1:0]                      list_hit;
  logic                                 count_hit;
  logic [DRAIN_W-1:0]                   list_window;
  logic [DRAIN_W-1:0]                   count_window;

  // start offset, as slot shift and beat numbers
  knn_clock_gate u_offset_gate (
    .clk(clk),
    .enable(reset | (~stall & offset_load)),
    .scan_enable(scan_en),
    .gated_clock(offset_clock)
  );

  always_ff @(posedge offset_clock) begin
    shift <= offset[SLOT_SHIFT-1:0];
  end

  // A lane's beats lie within two consecutive groups of four beat numbers, so we register the first
  // beat number and the upper bits of the next group. The upper bits are registered from bit 3 up,
  // because bit 2 of the next group is the complement of the first beat's and synthesis would merge
  // such a register.
  always_ff @(posedge offset_clock) begin
    first_beat <= offset[SLOT_SHIFT +: TAG_W];
    next_group <= offset[POSITION_W-1:SLOT_SHIFT+3] + (TAG_W-3)'(offset[SLOT_SHIFT+2]);
  end

  for (genvar r = 0; r < SPAN; r++) begin : g_beat
    logic [2:0] low_sum;

    assign low_sum = {1'b0, first_beat[1:0]} + 3'(r);
    assign beat[r][1:0] = low_sum[1:0];
    assign beat[r][TAG_W-1:2] = low_sum[2] ? {next_group, ~first_beat[2]} : first_beat[TAG_W-1:2];
  end

  // listed entries, zero past the count
  for (genvar e = 0; e < K; e++) begin : g_listed
    assign listed[e] = (COUNT_W'(e) < count) ? entry_index[e] : '0;
  end

  // slot alignment
  assign aligned = (SPAN*SLOTS*INDEX_W)'(listed) << (INDEX_W * shift);

  // beat select
  assign list_command = drain_kind == KIND_LIST;

  for (genvar r = 0; r < SPAN; r++) begin : g_hit
    assign list_hit[r] = list_command & (drain_tag == beat[r]);
  end

  always_comb begin
    list_window = '0;
    for (int r = 0; r < SPAN; r++) begin
      list_window = list_window | ({DRAIN_W{list_hit[r]}} & aligned[r*SLOTS +: SLOTS]);
    end
  end

  // count byte
  assign count_hit = (drain_kind == KIND_COUNT) & (drain_tag == TAG_W'(lane_number[$clog2(LANES)-1]));
  assign count_window = count_hit ? (DRAIN_W'(count) << (COUNT_FIELD_W * lane_number[$clog2(LANES)-2:0])) : '0;

  assign window = list_window | count_window;

endmodule
