// Alfalfa-KNN shared parameters and beat encodings

package knn_pkg;

  // sizing
  // the sorter depth is chosen per build, 20 unless KNN_K is defined
`ifndef KNN_K
`define KNN_K 20
`endif
  localparam int K = `KNN_K;
  localparam int LANES = 32;
  localparam int TILES = 16;
  localparam int LANES_PER_TILE = 2;

  // field widths
  localparam int COORD_W = 16;
  localparam int INDEX_W = 16;
  localparam int DIST_W = 34;
  localparam int K_W = 5;
  localparam int PASS_LEN_W = 17;
  localparam int COUNT_W = 5;
  localparam int OFFSET_W = 12;
  localparam int TAG_W = 7;
  localparam int KIND_W = 3;
  localparam int BCAST_W = 64;
  localparam int DRAIN_W = 128;

  // tile timing contract, in unstalled cycles
  localparam int LANE_DEPTH = 4;
  localparam int OFFSET_GAP = 1;

  // broadcast and drain beat kinds
  localparam logic [KIND_W-1:0] KIND_IDLE = 3'd0;
  localparam logic [KIND_W-1:0] KIND_CONFIG = 3'd1;
  localparam logic [KIND_W-1:0] KIND_QUERY = 3'd2;
  localparam logic [KIND_W-1:0] KIND_CAND = 3'd3;
  localparam logic [KIND_W-1:0] KIND_COUNT = 3'd4;
  localparam logic [KIND_W-1:0] KIND_OFFSET = 3'd5;
  localparam logic [KIND_W-1:0] KIND_LIST = 3'd6;

  // search modes
  localparam logic MODE_BALL = 1'b0;
  localparam logic MODE_KNN = 1'b1;

endpackage
