// Stream intake: ready registers, port stage and skid stage
//
// Every accepted query or candidate is registered at the port and then passes the skid
// stage on its way to the broadcast head. While the block is idle the skid stage holds
// the configuration beat, so the pass's CONFIG beat goes out just ahead of query 0 and
// every later beat of the pass follows two cycles behind its port. The head takes a
// beat every cycle while streaming, so neither ready ever waits for the logic behind it.

module knn_intake
  import knn_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  spine_rst_n,

  // streams
  input  logic                  cand_valid,
  input  logic [BCAST_W-1:0]    cand_data,
  output logic                  cand_ready,
  input  logic                  query_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]           query_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic                  query_ready,

  // configuration
  input  logic                  config_valid,
  input  logic                  config_mode,
  input  logic [K_W-1:0]        config_k,
  input  logic [DIST_W-1:0]     config_radius_sq,
  input  logic [PASS_LEN_W-1:0] config_pass_len,

  // pass control
  input  logic                  idle,
  input  logic                  pass_end,
  output logic                  pass_start,

  // skid stage, to the broadcast head
  output logic [KIND_W-1:0]     beat_kind,
  output logic [BCAST_W-1:0]    beat_data,
  output logic                  beat_last
);

  localparam int LANE_W = $clog2(LANES);

  logic                  query_take;
  logic                  cand_take;
  logic [LANE_W-1:0]     query_count;
  logic                  query_final;
  logic [PASS_LEN_W-1:0] cand_left;
  logic                  cand_final;
  logic [BCAST_W-1:0]    query_beat;
  logic [BCAST_W-1:0]    config_beat;
  logic [KIND_W-1:0]     port_kind;
  logic [BCAST_W-1:0]    port_data;
  logic                  port_last;

  assign query_take = query_valid && query_ready;
  assign cand_take = cand_valid && cand_ready;
  assign query_final = (query_count == LANE_W'(LANES - 1));
  assign pass_start = query_take && idle;

  // ready registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      query_ready <= 1'b0;
      cand_ready <= 1'b0;
    end else begin
      if (query_ready) begin
        query_ready <= !(query_valid && query_final);
      end else begin
        query_ready <= config_valid && (idle || pass_end);
      end
      if (cand_ready) begin
        cand_ready <= !(cand_valid && cand_final);
      end else begin
        cand_ready <= query_take && query_final;
      end
    end
  end

  // query lane numbers
  always_ff @(posedge clk) begin
    if (!spine_rst_n) begin
      query_count <= '0;
    end else if (query_take) begin
      query_count <= query_count + 1'b1;
    end
  end

  // candidates left in the pass
  always_ff @(posedge clk) begin
    if (idle) begin
      cand_left <= config_pass_len;
    end else if (cand_take) begin
      cand_left <= cand_left - 1'b1;
    end
    cand_final <= cand_take ? (cand_left == PASS_LEN_W'(2)) : (cand_left == PASS_LEN_W'(1));
  end

  // beat formats
  assign query_beat = {3'b000, query_count, 7'b0000000, query_data[48:0]};
  assign config_beat = {23'd0, config_mode, 1'b0, config_k, config_radius_sq};

  // port and skid stages
  always_ff @(posedge clk) begin
    if (!spine_rst_n) begin
      port_kind <= KIND_IDLE;
      beat_kind <= KIND_IDLE;
    end else begin
      port_kind <= query_take ? KIND_QUERY : (cand_take ? KIND_CAND : KIND_IDLE);
      beat_kind <= idle ? KIND_CONFIG : port_kind;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= query_ready ? query_beat : cand_data;
    port_last <= cand_take && cand_final;
    beat_data <= idle ? config_beat : port_data;
    beat_last <= port_last;
  end

endmodule
