// Drain window of one lane
//
// A lane's list occupies positions start to start + count - 1 of the packed stream,
// which touch at most SPAN consecutive list beats. We align the listed entries to
// their slots from registered state alone, so a drain command on the pin only has to
// compare its tag with the lane's beat numbers and select one beat of slots. A count
// command selects the lane's count byte the same way.

module knn_drain_window
  import knn_pkg::*;
(
  input  logic [$clog2(LANES)-1:0]      lane_number,
  input  logic [OFFSET_W-1:0]           start,
  input  logic [COUNT_W-1:0]            count,
  input  logic [K-1:0][INDEX_W-1:0]     entry_index,
  input  logic [KIND_W-1:0]             drain_kind,
  input  logic [TAG_W-1:0]              drain_tag,
  output logic [DRAIN_W-1:0]            window
);

  localparam int SLOTS = DRAIN_W / INDEX_W;
  localparam int SLOT_SHIFT = $clog2(SLOTS);
  localparam int SPAN = (K + SLOTS - 2) / SLOTS + 1;
  localparam int BEAT_W = OFFSET_W - SLOT_SHIFT + 1;
  localparam int COUNT_FIELD_W = DRAIN_W / (LANES / 2);

  logic [K-1:0][INDEX_W-1:0]            listed;
  logic [SPAN*SLOTS-1:0][INDEX_W-1:0]   aligned;
  logic [BEAT_W-1:0]                    first_beat;
  logic [BEAT_W-1:0]                    tag_beat;
  logic [SPAN-1:0]                      list_hit;
  logic                                 count_hit;
  logic [DRAIN_W-1:0]                   list_window;
  logic [DRAIN_W-1:0]                   count_window;

  // listed entries, zero past the count
  for (genvar e = 0; e < K; e++) begin : g_listed
    assign listed[e] = (COUNT_W'(e) < count) ? entry_index[e] : '0;
  end

  // slot alignment from the start offset
  assign aligned = (SPAN*SLOTS*INDEX_W)'(listed) << (INDEX_W * start[SLOT_SHIFT-1:0]);

  // beat select
  assign first_beat = BEAT_W'(start[OFFSET_W-1:SLOT_SHIFT]);
  assign tag_beat = BEAT_W'(drain_tag);

  for (genvar r = 0; r < SPAN; r++) begin : g_beat
    assign list_hit[r] = (drain_kind == KIND_LIST) & (tag_beat == first_beat + BEAT_W'(r));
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
