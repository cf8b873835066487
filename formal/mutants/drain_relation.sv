// Drain-stage clock-gate enables stuck at 1 in one tile of a three-tile chain. Such a tile also clocks its
// drain register between commands, so its data and tag differ while its kind is IDLE. The proofs show that
// the kind never differs, that data and tag agree whenever the kind is a command, and that the spine's
// collector, prefix sums and list output, which read the chains only under a command, stay the same.

// three tiles as the top chains them, with the far end turned round
module drain_chain
  import knn_pkg::*;
#(
  parameter int MUTANT = 0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               stall,
  input  logic [KIND_W-1:0]  head_kind,
  input  logic [BCAST_W-1:0] head_data,
  output logic [KIND_W-1:0]  drain_kind,
  output logic [TAG_W-1:0]   drain_tag,
  output logic [DRAIN_W-1:0] drain_data
);

  logic [KIND_W-1:0]  bcast_kind [3];
  logic [BCAST_W-1:0] bcast_data [3];
  logic [KIND_W-1:0]  return_kind [3];
  logic [TAG_W-1:0]   return_tag [3];
  logic [DRAIN_W-1:0] return_data [3];

  // verilator lint_off PINCONNECTEMPTY
  query_tile u_near (
    .clk(clk), .rst_n(rst_n), .tile_id(4'd13), .stall(stall),
    .bcast_in_kind(head_kind), .bcast_in_data(head_data),
    .bcast_out_kind(bcast_kind[0]), .bcast_out_data(bcast_data[0]),
    .drain_in_kind(return_kind[1]), .drain_in_tag(return_tag[1]), .drain_in_data(return_data[1]),
    .drain_out_kind(return_kind[0]), .drain_out_tag(return_tag[0]), .drain_out_data(return_data[0]),
    .scan_en(1'b0), .scan_in(2'b00), .scan_out()
  );

  if (MUTANT == 2) begin : g_middle_mutated
    query_tile_command u_middle (
      .clk(clk), .rst_n(rst_n), .tile_id(4'd14), .stall(stall),
      .bcast_in_kind(bcast_kind[0]), .bcast_in_data(bcast_data[0]),
      .bcast_out_kind(bcast_kind[1]), .bcast_out_data(bcast_data[1]),
      .drain_in_kind(return_kind[2]), .drain_in_tag(return_tag[2]), .drain_in_data(return_data[2]),
      .drain_out_kind(return_kind[1]), .drain_out_tag(return_tag[1]), .drain_out_data(return_data[1]),
      .scan_en(1'b0), .scan_in(2'b00), .scan_out()
    );
  end else begin : g_middle
    query_tile u_middle (
      .clk(clk), .rst_n(rst_n), .tile_id(4'd14), .stall(stall),
      .bcast_in_kind(bcast_kind[0]), .bcast_in_data(bcast_data[0]),
      .bcast_out_kind(bcast_kind[1]), .bcast_out_data(bcast_data[1]),
      .drain_in_kind(return_kind[2]), .drain_in_tag(return_tag[2]), .drain_in_data(return_data[2]),
      .drain_out_kind(return_kind[1]), .drain_out_tag(return_tag[1]), .drain_out_data(return_data[1]),
      .scan_en(1'b0), .scan_in(2'b00), .scan_out()
    );
  end

  if (MUTANT == 1) begin : g_far_mutated
    query_tile_busy u_far (
      .clk(clk), .rst_n(rst_n), .tile_id(4'd15), .stall(stall),
      .bcast_in_kind(bcast_kind[1]), .bcast_in_data(bcast_data[1]),
      .bcast_out_kind(bcast_kind[2]), .bcast_out_data(bcast_data[2]),
      .drain_in_kind(bcast_kind[2]), .drain_in_tag(bcast_data[2][TAG_W-1:0]), .drain_in_data('0),
      .drain_out_kind(return_kind[2]), .drain_out_tag(return_tag[2]), .drain_out_data(return_data[2]),
      .scan_en(1'b0), .scan_in(2'b00), .scan_out()
    );
  end else begin : g_far
    query_tile u_far (
      .clk(clk), .rst_n(rst_n), .tile_id(4'd15), .stall(stall),
      .bcast_in_kind(bcast_kind[1]), .bcast_in_data(bcast_data[1]),
      .bcast_out_kind(bcast_kind[2]), .bcast_out_data(bcast_data[2]),
      .drain_in_kind(bcast_kind[2]), .drain_in_tag(bcast_data[2][TAG_W-1:0]), .drain_in_data('0),
      .drain_out_kind(return_kind[2]), .drain_out_tag(return_tag[2]), .drain_out_data(return_data[2]),
      .scan_en(1'b0), .scan_in(2'b00), .scan_out()
    );
  end
  // verilator lint_on PINCONNECTEMPTY

  assign drain_kind = return_kind[0];
  assign drain_tag = return_tag[0];
  assign drain_data = return_data[0];

endmodule

// the spine's readers of the returning chains
module drain_spine
  import knn_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 spine_rst_n,
  input  logic                 stall,
  input  logic [1:0][DRAIN_W-1:0] short_data,
  input  logic [3:0][DRAIN_W-1:0] long_data,
  input  logic [KIND_W-1:0]    long_kind,
  input  logic [TAG_W-1:0]     long_tag,
  input  logic                 record_valid,
  input  logic                 record_last,
  input  logic                 group_run,
  input  logic [1:0]           group,
  input  logic                 group_record,
  input  logic                 list_ready,
  output logic                 list_valid,
  output logic [DRAIN_W-1:0]   list_data,
  output logic                 list_last,
  output logic                 skid_full,
  output logic                 skid_half,
  output logic                 pass_end,
  output logic [4*OFFSET_W+1:0] offset_beat,
  output logic [TAG_W-1:0]     list_beats
);

  logic [DRAIN_W-1:0] record_data;
  logic [DRAIN_W-1:0] return_data;
  logic               collect_valid;
  logic               collect_last;
  logic [DRAIN_W-1:0] collect_data;

  knn_drain_collect u_drain_collect (
    .clk(clk), .spine_rst_n(spine_rst_n), .stall(stall),
    .short_data(short_data), .long_data(long_data), .long_kind(long_kind),
    .record_valid(record_valid), .record_last(record_last), .record_data(record_data),
    .return_data(return_data), .collect_valid(collect_valid), .collect_last(collect_last),
    .collect_data(collect_data)
  );

  knn_prefix_sum u_prefix_sum (
    .clk(clk), .stall(stall), .return_kind(long_kind), .return_half(long_tag[0]), .return_data(return_data),
    .group_run(group_run), .group(group), .group_record(group_record),
    .offset_beat(offset_beat), .record_data(record_data), .list_beats(list_beats)
  );

  knn_list_out u_list_out (
    .clk(clk), .rst_n(rst_n), .spine_rst_n(spine_rst_n), .stall(stall),
    .collect_valid(collect_valid), .collect_last(collect_last), .collect_data(collect_data),
    .list_valid(list_valid), .list_data(list_data), .list_last(list_last), .list_ready(list_ready),
    .skid_full(skid_full), .skid_half(skid_half), .pass_end(pass_end)
  );

endmodule
