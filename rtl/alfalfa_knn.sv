// Alfalfa-KNN top level: spine logic, register block and the sixteen query tiles
//
// The spine takes queries and candidates through the intake and sends them from the
// broadcast head down six tile chains. After the last candidate the pass controller
// sends drain commands down the same chains. They turn round at each far end and come
// back through the drain stages to the collector, which feeds the prefix sums and the
// list output. Every path to or from a tile starts or ends at a spine register.

module alfalfa_knn
  import knn_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // candidates
  input  logic         cand_valid,
  input  logic [63:0]  cand_data,
  output logic         cand_ready,

  // queries
  input  logic         query_valid,
  input  logic [63:0]  query_data,
  output logic         query_ready,

  // neighbor lists
  output logic         list_valid,
  output logic [127:0] list_data,
  output logic         list_last,
  input  logic         list_ready,

  // AHB-Lite
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic [31:0]  hrdata,
  output logic         hresp,

  // scan
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [16:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [16:0]  scan_out
);

  localparam int CHAINS = 6;

  logic                             spine_rst_n;
  logic [CHAINS-1:0]                chain_rst_n;
  logic                             stall;

  logic                             config_valid;
  logic                             config_mode;
  logic [K_W-1:0]                   config_k;
  logic [DIST_W-1:0]                config_radius_sq;
  logic [PASS_LEN_W-1:0]            config_pass_len;

  logic                             idle;
  logic                             streaming;
  logic                             pass_start;
  logic                             pass_end;
  logic [KIND_W-1:0]                beat_kind;
  logic [BCAST_W-1:0]               beat_data;
  logic                             beat_last;
  logic [KIND_W-1:0]                command_kind;
  logic [TAG_W-1:0]                 command_tag;
  logic                             group_run;
  logic [1:0]                       group;
  logic                             group_record;
  logic                             record_valid;
  logic                             record_last;
  logic [TAG_W-1:0]                 list_beats;
  logic [4*OFFSET_W+1:0]            offset_beat;
  logic [DRAIN_W-1:0]               record_data;
  logic [DRAIN_W-1:0]               return_data;
  logic                             collect_valid;
  logic                             collect_last;
  logic [DRAIN_W-1:0]               collect_data;
  logic                             skid_full;
  logic                             skid_half;

  logic [CHAINS-1:0][KIND_W-1:0]    head_kind;
  logic [CHAINS-1:0][BCAST_W-1:0]   head_data;

  // Far-end broadcast outputs only feed the loop-back tag, and only one chain head
  // returns the drain kind and tag.
  // verilator lint_off UNUSEDSIGNAL
  logic [KIND_W-1:0]                bcast_kind [TILES];
  logic [BCAST_W-1:0]               bcast_data [TILES];
  logic [KIND_W-1:0]                drain_kind [TILES];
  logic [TAG_W-1:0]                 drain_tag [TILES];
  // verilator lint_on UNUSEDSIGNAL
  logic [DRAIN_W-1:0]               drain_data [TILES];

  // The layout flow stitches the scan chains and gates scan_out with scan_en.
  assign scan_out = '0;

  // reset pipeline
  knn_reset_pipe #(
    .CHAINS(CHAINS)
  ) u_reset_pipe (
    .clk         (clk),
    .rst_n       (rst_n),
    .spine_rst_n (spine_rst_n),
    .chain_rst_n (chain_rst_n)
  );

  // registers
  knn_regs u_regs (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hwdata           (hwdata),
    .hready           (hready),
    .hreadyout        (hreadyout),
    .hrdata           (hrdata),
    .hresp            (hresp),
    .clk              (clk),
    .rst_n            (rst_n),
    .config_valid     (config_valid),
    .config_mode      (config_mode),
    .config_k         (config_k),
    .config_radius_sq (config_radius_sq),
    .config_pass_len  (config_pass_len),
    .pass_busy        (!idle),
    .pass_start       (pass_start),
    .pass_done        (pass_end)
  );

  // intake
  knn_intake u_intake (
    .clk              (clk),
    .rst_n            (rst_n),
    .spine_rst_n      (spine_rst_n),
    .cand_valid       (cand_valid),
    .cand_data        (cand_data),
    .cand_ready       (cand_ready),
    .query_valid      (query_valid),
    .query_data       (query_data),
    .query_ready      (query_ready),
    .config_valid     (config_valid),
    .config_mode      (config_mode),
    .config_k         (config_k),
    .config_radius_sq (config_radius_sq),
    .config_pass_len  (config_pass_len),
    .idle             (idle),
    .pass_end         (pass_end),
    .pass_start       (pass_start),
    .beat_kind        (beat_kind),
    .beat_data        (beat_data),
    .beat_last        (beat_last)
  );

  // pass controller
  knn_pass_ctrl u_pass_ctrl (
    .clk          (clk),
    .spine_rst_n  (spine_rst_n),
    .stall        (stall),
    .pass_start   (pass_start),
    .pass_end     (pass_end),
    .beat_last    (beat_last),
    .list_beats   (list_beats),
    .idle         (idle),
    .streaming    (streaming),
    .command_kind (command_kind),
    .command_tag  (command_tag),
    .group_run    (group_run),
    .group        (group),
    .group_record (group_record),
    .record_valid (record_valid),
    .record_last  (record_last)
  );

  // global stall
  knn_stall u_stall (
    .clk           (clk),
    .spine_rst_n   (spine_rst_n),
    .streaming     (streaming),
    .beat_kind     (beat_kind),
    .skid_full     (skid_full),
    .skid_half     (skid_half),
    .collect_valid (collect_valid),
    .stall         (stall)
  );

  // broadcast head
  knn_bcast_head #(
    .CHAINS(CHAINS)
  ) u_bcast_head (
    .clk          (clk),
    .spine_rst_n  (spine_rst_n),
    .stall        (stall),
    .streaming    (streaming),
    .beat_kind    (beat_kind),
    .beat_data    (beat_data),
    .command_kind (command_kind),
    .command_tag  (command_tag),
    .offset_beat  (offset_beat),
    .head_kind    (head_kind),
    .head_data    (head_data)
  );

  // drain collector, chains 0 and 1 hold two tiles
  knn_drain_collect u_drain_collect (
    .clk           (clk),
    .spine_rst_n   (spine_rst_n),
    .stall         (stall),
    .short_data    ({drain_data[6], drain_data[1]}),
    .long_data     ({drain_data[2], drain_data[7], drain_data[13], drain_data[12]}),
    .long_kind     (drain_kind[13]),
    .record_valid  (record_valid),
    .record_last   (record_last),
    .record_data   (record_data),
    .return_data   (return_data),
    .collect_valid (collect_valid),
    .collect_last  (collect_last),
    .collect_data  (collect_data)
  );

  // prefix sums
  knn_prefix_sum u_prefix_sum (
    .clk          (clk),
    .stall        (stall),
    .return_kind  (drain_kind[13]),
    .return_half  (drain_tag[13][0]),
    .return_data  (return_data),
    .group_run    (group_run),
    .group        (group),
    .group_record (group_record),
    .offset_beat  (offset_beat),
    .record_data  (record_data),
    .list_beats   (list_beats)
  );

  // list output
  knn_list_out u_list_out (
    .clk           (clk),
    .rst_n         (rst_n),
    .spine_rst_n   (spine_rst_n),
    .stall         (stall),
    .collect_valid (collect_valid),
    .collect_last  (collect_last),
    .collect_data  (collect_data),
    .list_valid    (list_valid),
    .list_data     (list_data),
    .list_last     (list_last),
    .list_ready    (list_ready),
    .skid_full     (skid_full),
    .skid_half     (skid_half),
    .pass_end      (pass_end)
  );

  // Query tiles. Chains from the spine outward: 1 0, 6 5, 12 11 10, 13 14 15, 7 8 9
  // and 2 3 4. Each far end turns its broadcast output round into its drain input.
  // verilator lint_off PINCONNECTEMPTY
  query_tile u_tile_0 (
    .clk            (clk),
    .rst_n          (chain_rst_n[0]),
    .tile_id        (4'd0),
    .stall          (stall),
    .bcast_in_kind  (bcast_kind[1]),
    .bcast_in_data  (bcast_data[1]),
    .bcast_out_kind (bcast_kind[0]),
    .bcast_out_data (bcast_data[0]),
    .drain_in_kind  (bcast_kind[0]),
    .drain_in_tag   (bcast_data[0][TAG_W-1:0]),
    .drain_in_data  ('0),
    .drain_out_kind (drain_kind[0]),
    .drain_out_tag  (drain_tag[0]),
    .drain_out_data (drain_data[0]),
    .scan_en        (scan_en),
    .scan_in        (2'b00),
    .scan_out       ()
  );

  query_tile u_tile_1 (
    .clk            (clk),
    .rst_n          (chain_rst_n[0]),
    .tile_id        (4'd1),
    .stall          (stall),
    .bcast_in_kind  (head_kind[0]),
    .bcast_in_data  (head_data[0]),
    .bcast_out_kind (bcast_kind[1]),
    .bcast_out_data (bcast_data[1]),
    .drain_in_kind  (drain_kind[0]),
    .drain_in_tag   (drain_tag[0]),
    .drain_in_data  (drain_data[0]),
    .drain_out_kind (drain_kind[1]),
    .drain_out_tag  (drain_tag[1]),
    .drain_out_data (drain_data[1]),
    .scan_en        (scan_en),
    .scan_in        (2'b00),
    .scan_out       ()
  );

  query_tile u_tile_2 (
    .clk            (clk),
    .rst_n          (chain_rst_n[5]),
    .tile_id        (4'd2),
    .stall          (stall),
    .bcast_in_kind  (head_kind[5]),
    .bcast_in_data  (head_data[5]),
    .bcast_out_kind (bcast_kind[2]),
    .bcast_out_data (bcast_data[2]),
    .drain_in_kind  (drain_kind[3]),
    .drain_in_tag   (drain_tag[3]),
    .drain_in_data  (drain_data[3]),
    .drain_out_kind (drain_kind[2]),
    .drain_out_tag  (drain_tag[2]),
    .drain_out_data (drain_data[2]),
    .scan_en        (scan_en),
    .scan_in        (2'b00),
    .scan_out       ()
  );

  query_tile u_tile_3 (
    .clk            (clk),
    .rst_n          (chain_rst_n[5]),
    .tile_id        (4'd3),
    .stall          (stall),
    .bcast_in_kind  (bcast_kind[2]),
    .bcast_in_data  (bcast_data[2]),
    .bcast_out_kind (bcast_kind[3]),
    .bcast_out_data (bcast_data[3]),
    .drain_in_kind  (drain_kind[4]),
    .drain_in_tag   (drain_tag[4]),
    .drain_in_data  (drain_data[4]),
    .drain_out_kind (drain_kind[3]),
    .drain_out_tag  (drain_tag[3]),
    .drain_out_data (drain_data[3]),
    .scan_en        (scan_en),
    .scan_in        (2'b00),
    .scan_out       ()
  );

  query_tile u_tile_4 (
    .clk            (clk),
    .rst_n          (chain_rst_n[5]),
    .tile_id        (4'd4),
    .stall          (stall),
    .bcast_in_kind  (bcast_kind[3]),
    .bcast_in_data  (bcast_data[3]),
    .bcast_out_kind (bcast_kind[4]),
    .bcast_out_data (bcast_data[4]),
    .drain_in_kind  (bcast_kind[4]),
    .drain_in_tag   (bcast_data[4][TAG_W-1:0]),
    .drain_in_data  ('0),
    .drain_out_kind (drain_kind[4]),
    .drain_out_tag  (drain_tag[4]),
    .drain_out_data (drain_data[4]),
    .scan_en        (scan_en),
    .scan_in        (2'b00),
    .scan_out       ()
  );

  query_tile u_tile_5 (
    .clk            (clk),
    .rst_n          (chain_rst_n[1]),
    .tile_id        (4'd5),
    .stall          (stall),
    .bcast_in_kind  (bcast_kind[6]),
    .bcast_in_data  (bcast_data[6]),
    .bcast_out_kind (bcast_kind[5]),
    .bcast_out_data (bcast_data[5]),
    .drain_in_kind  (bcast_kind[5]),
    .drain_in_tag   (bcast_data[5][TAG_W-1:0]),
    .drain_in_data  ('0),
    .drain_out_kind (drain_kind[5]),
    .drain_out_tag  (drain_tag[5]),
    .drain_out_data (drain_data[5]),
    .scan_en        (scan_en),
    .scan_in        (2'b00),
    .scan_out       ()
  );

  query_tile u_tile_6 (
    .clk            (clk),
    .rst_n          (chain_rst_n[1]),
    .tile_id        (4'd6),
    .stall          (stall),
    .bcast_in_kind  (head_kind[1]),
    .bcast_in_data  (head_data[1]),
    .bcast_out_kind (bcast_kind[6]),
    .bcast_out_data (bcast_data[6]),
    .drain_in_kind  (drain_kind[5]),
    .drain_in_tag   (drain_tag[5]),
    .drain_in_data  (drain_data[5]),
    .drain_out_kind (drain_kind[6]),
    .drain_out_tag  (drain_tag[6]),
    .drain_out_data (drain_data[6]),
    .scan_en        (scan_en),
    .scan_in        (2'b00),
    .scan_out       ()
  );

  query_tile u_tile_7 (
    .clk            (clk),
    .rst_n          (chain_rst_n[4]),
    .tile_id        (4'd7),
    .stall          (stall),
    .bcast_in_kind  (head_kind[4]),
    .bcast_in_data  (head_data[4]),
    .bcast_out_kind (bcast_kind[7]),
    .bcast_out_data (bcast_data[7]),
    .drain_in_kind  (drain_kind[8]),
    .drain_in_tag   (drain_tag[8]),
    .drain_in_data  (drain_data[8]),
    .drain_out_kind (drain_kind[7]),
    .drain_out_tag  (drain_tag[7]),
    .drain_out_data (drain_data[7]),
    .scan_en        (scan_en),
    .scan_in        (2'b00),
    .scan_out       ()
  );

  query_tile u_tile_8 (
    .clk            (clk),
    .rst_n          (chain_rst_n[4]),
    .tile_id        (4'd8),
    .stall          (stall),
    .bcast_in_kind  (bcast_kind[7]),
    .bcast_in_data  (bcast_data[7]),
    .bcast_out_kind (bcast_kind[8]),
    .bcast_out_data (bcast_data[8]),
    .drain_in_kind  (drain_kind[9]),
    .drain_in_tag   (drain_tag[9]),
    .drain_in_data  (drain_data[9]),
    .drain_out_kind (drain_kind[8]),
    .drain_out_tag  (drain_tag[8]),
    .drain_out_data (drain_data[8]),
    .scan_en        (scan_en),
    .scan_in        (2'b00),
    .scan_out       ()
  );

  query_tile u_tile_9 (
    .clk            (clk),
    .rst_n          (chain_rst_n[4]),
    .tile_id        (4'd9),
    .stall          (stall),
    .bcast_in_kind  (bcast_kind[8]),
    .bcast_in_data  (bcast_data[8]),
    .bcast_out_kind (bcast_kind[9]),
    .bcast_out_data (bcast_data[9]),
    .drain_in_kind  (bcast_kind[9]),
    .drain_in_tag   (bcast_data[9][TAG_W-1:0]),
    .drain_in_data  ('0),
    .drain_out_kind (drain_kind[9]),
    .drain_out_tag  (drain_tag[9]),
    .drain_out_data (drain_data[9]),
    .scan_en        (scan_en),
    .scan_in        (2'b00),
    .scan_out       ()
  );

  query_tile u_tile_10 (
    .clk            (clk),
    .rst_n          (chain_rst_n[2]),
    .tile_id        (4'd10),
    .stall          (stall),
    .bcast_in_kind  (bcast_kind[11]),
    .bcast_in_data  (bcast_data[11]),
    .bcast_out_kind (bcast_kind[10]),
    .bcast_out_data (bcast_data[10]),
    .drain_in_kind  (bcast_kind[10]),
    .drain_in_tag   (bcast_data[10][TAG_W-1:0]),
    .drain_in_data  ('0),
    .drain_out_kind (drain_kind[10]),
    .drain_out_tag  (drain_tag[10]),
    .drain_out_data (drain_data[10]),
    .scan_en        (scan_en),
    .scan_in        (2'b00),
    .scan_out       ()
  );

  query_tile u_tile_11 (
    .clk            (clk),
    .rst_n          (chain_rst_n[2]),
    .tile_id        (4'd11),
    .stall          (stall),
    .bcast_in_kind  (bcast_kind[12]),
    .bcast_in_data  (bcast_data[12]),
    .bcast_out_kind (bcast_kind[11]),
    .bcast_out_data (bcast_data[11]),
    .drain_in_kind  (drain_kind[10]),
    .drain_in_tag   (drain_tag[10]),
    .drain_in_data  (drain_data[10]),
    .drain_out_kind (drain_kind[11]),
    .drain_out_tag  (drain_tag[11]),
    .drain_out_data (drain_data[11]),
    .scan_en        (scan_en),
    .scan_in        (2'b00),
    .scan_out       ()
  );

  query_tile u_tile_12 (
    .clk            (clk),
    .rst_n          (chain_rst_n[2]),
    .tile_id        (4'd12),
    .stall          (stall),
    .bcast_in_kind  (head_kind[2]),
    .bcast_in_data  (head_data[2]),
    .bcast_out_kind (bcast_kind[12]),
    .bcast_out_data (bcast_data[12]),
    .drain_in_kind  (drain_kind[11]),
    .drain_in_tag   (drain_tag[11]),
    .drain_in_data  (drain_data[11]),
    .drain_out_kind (drain_kind[12]),
    .drain_out_tag  (drain_tag[12]),
    .drain_out_data (drain_data[12]),
    .scan_en        (scan_en),
    .scan_in        (2'b00),
    .scan_out       ()
  );

  query_tile u_tile_13 (
    .clk            (clk),
    .rst_n          (chain_rst_n[3]),
    .tile_id        (4'd13),
    .stall          (stall),
    .bcast_in_kind  (head_kind[3]),
    .bcast_in_data  (head_data[3]),
    .bcast_out_kind (bcast_kind[13]),
    .bcast_out_data (bcast_data[13]),
    .drain_in_kind  (drain_kind[14]),
    .drain_in_tag   (drain_tag[14]),
    .drain_in_data  (drain_data[14]),
    .drain_out_kind (drain_kind[13]),
    .drain_out_tag  (drain_tag[13]),
    .drain_out_data (drain_data[13]),
    .scan_en        (scan_en),
    .scan_in        (2'b00),
    .scan_out       ()
  );

  query_tile u_tile_14 (
    .clk            (clk),
    .rst_n          (chain_rst_n[3]),
    .tile_id        (4'd14),
    .stall          (stall),
    .bcast_in_kind  (bcast_kind[13]),
    .bcast_in_data  (bcast_data[13]),
    .bcast_out_kind (bcast_kind[14]),
    .bcast_out_data (bcast_data[14]),
    .drain_in_kind  (drain_kind[15]),
    .drain_in_tag   (drain_tag[15]),
    .drain_in_data  (drain_data[15]),
    .drain_out_kind (drain_kind[14]),
    .drain_out_tag  (drain_tag[14]),
    .drain_out_data (drain_data[14]),
    .scan_en        (scan_en),
    .scan_in        (2'b00),
    .scan_out       ()
  );

  query_tile u_tile_15 (
    .clk            (clk),
    .rst_n          (chain_rst_n[3]),
    .tile_id        (4'd15),
    .stall          (stall),
    .bcast_in_kind  (bcast_kind[14]),
    .bcast_in_data  (bcast_data[14]),
    .bcast_out_kind (bcast_kind[15]),
    .bcast_out_data (bcast_data[15]),
    .drain_in_kind  (bcast_kind[15]),
    .drain_in_tag   (bcast_data[15][TAG_W-1:0]),
    .drain_in_data  ('0),
    .drain_out_kind (drain_kind[15]),
    .drain_out_tag  (drain_tag[15]),
    .drain_out_data (drain_data[15]),
    .scan_en        (scan_en),
    .scan_in        (2'b00),
    .scan_out       ()
  );
  // verilator lint_on PINCONNECTEMPTY

endmodule
