// AHB-Lite register file on hclk.
// Legal transfers are aligned words to the seven registers and complete with no wait state. Any other
// transfer gets the two-cycle ERROR response, changes nothing and sets STATUS.BUS_ERROR. Writes land in the
// working set, and a write of CTRL.COMMIT copies the working set, with the MODE bit of that same write, into
// the committed set.

module knn_ahb_regs
  import knn_pkg::*;
#(
  localparam int CONFIG_W = 1 + K_W + DIST_W + PASS_LEN_W
) (
  input  logic hclk,
  input  logic hresetn,

  // AHB-Lite
  input  logic hsel,
  input  logic [11:0] haddr,
  // SEQ and NONSEQ are handled alike, so htrans[0] is not read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0] htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic hwrite,
  input  logic [2:0] hsize,
  input  logic [31:0] hwdata,
  input  logic hready,
  output logic hreadyout,
  output logic [31:0] hrdata,
  output logic hresp,

  // committed set
  output logic commit,
  output logic [CONFIG_W-1:0] committed,

  // status, already in hclk
  input  logic pending,
  input  logic busy,
  input  logic main_reset,
  input  logic abort_event,
  input  logic pass_event
);

  // word offsets
  localparam logic [2:0] INDEX_CTRL = 3'd0;
  localparam logic [2:0] INDEX_K = 3'd1;
  localparam logic [2:0] INDEX_RADIUS_LO = 3'd2;
  localparam logic [2:0] INDEX_RADIUS_HI = 3'd3;
  localparam logic [2:0] INDEX_PASS_LEN = 3'd4;
  localparam logic [2:0] INDEX_STATUS = 3'd5;
  localparam logic [2:0] INDEX_PARAM = 3'd6;

  // field limits and reset values
  localparam logic [K_W-1:0] K_MAX = K_W'(K);
  localparam logic [PASS_LEN_W-1:0] PASS_LEN_MAX = PASS_LEN_W'(65536);
  localparam logic [PASS_LEN_W-1:0] PASS_LEN_RESET = PASS_LEN_W'(4096);
  localparam logic [7:0] METAL_REV = 8'd2;

  logic access;
  logic legal;
  logic write_phase;
  logic read_phase;
  logic [2:0] phase_index;
  logic error_first;
  logic error_second;

  logic write_ctrl;
  logic write_k;
  logic write_radius_lo;
  logic write_radius_hi;
  logic write_pass_len;
  logic write_status;
  logic [K_W-1:0] k_written;
  logic [K_W-1:0] k_clamped;
  logic [PASS_LEN_W-1:0] pass_len_written;
  logic [PASS_LEN_W-1:0] pass_len_clamped;

  logic working_mode;
  logic [K_W-1:0] working_k;
  logic [DIST_W-1:0] working_radius;
  logic [PASS_LEN_W-1:0] working_pass_len;
  logic committed_mode;
  logic [K_W-1:0] committed_k;
  logic [DIST_W-1:0] committed_radius;
  logic [PASS_LEN_W-1:0] committed_pass_len;
  logic aborted;
  logic bus_error;
  logic [15:0] passes;
  logic [31:0] read_value;

  // address phase
  // The first ERROR cycle drives hreadyout low, so a compliant interconnect holds hready low in it. The
  // address phase is also blocked there, so a master that holds hready high cannot slip a transfer in.
  assign access = hsel && hready && htrans[1] && !error_first;
  assign legal = hsize == 3'd2 && haddr[1:0] == 2'd0 && haddr[11:5] == 7'd0 && haddr[4:2] != 3'd7;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      write_phase <= 1'b0;
      read_phase <= 1'b0;
      error_first <= 1'b0;
      error_second <= 1'b0;
    end else begin
      write_phase <= access && legal && hwrite;
      read_phase <= access && legal && !hwrite;
      error_first <= access && !legal;
      error_second <= error_first;
    end
  end

  always_ff @(posedge hclk) begin
    phase_index <= haddr[4:2];
  end

  assign hreadyout = !error_first;
  assign hresp = error_first || error_second;

  // data phase writes
  assign write_ctrl = write_phase && phase_index == INDEX_CTRL;
  assign write_k = write_phase && phase_index == INDEX_K;
  assign write_radius_lo = write_phase && phase_index == INDEX_RADIUS_LO;
  assign write_radius_hi = write_phase && phase_index == INDEX_RADIUS_HI;
  assign write_pass_len = write_phase && phase_index == INDEX_PASS_LEN;
  assign write_status = write_phase && phase_index == INDEX_STATUS;
  assign commit = write_ctrl && hwdata[31];

  // clamps
  assign k_written = hwdata[K_W-1:0];
  assign pass_len_written = hwdata[PASS_LEN_W-1:0];

  always_comb begin
    if (k_written == '0) begin
      k_clamped = K_W'(1);
    end else if (k_written > K_MAX) begin
      k_clamped = K_MAX;
    end else begin
      k_clamped = k_written;
    end
  end

  always_comb begin
    if (pass_len_written == '0) begin
      pass_len_clamped = PASS_LEN_W'(1);
    end else if (pass_len_written > PASS_LEN_MAX) begin
      pass_len_clamped = PASS_LEN_MAX;
    end else begin
      pass_len_clamped = pass_len_written;
    end
  end

  // working set
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      working_mode <= MODE_KNN;
      working_k <= K_MAX;
      working_radius <= '1;
      working_pass_len <= PASS_LEN_RESET;
    end else begin
      if (write_ctrl) begin
        working_mode <= hwdata[0];
      end
      if (write_k) begin
        working_k <= k_clamped;
      end
      if (write_radius_lo) begin
        working_radius[31:0] <= hwdata;
      end
      if (write_radius_hi) begin
        working_radius[DIST_W-1:32] <= hwdata[DIST_W-33:0];
      end
      if (write_pass_len) begin
        working_pass_len <= pass_len_clamped;
      end
    end
  end

  // committed set
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      committed_mode <= MODE_KNN;
      committed_k <= K_MAX;
      committed_radius <= '1;
      committed_pass_len <= PASS_LEN_RESET;
    end else if (commit) begin
      committed_mode <= hwdata[0];
      committed_k <= working_k;
      committed_radius <= working_radius;
      committed_pass_len <= working_pass_len;
    end
  end

  assign committed = {committed_mode, committed_k, committed_radius, committed_pass_len};

  // STATUS
  // A new abort or bus error wins over a clear in the same cycle, so that no event is lost.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      aborted <= 1'b0;
    end else if (abort_event) begin
      aborted <= 1'b1;
    end else if (write_status && hwdata[3]) begin
      aborted <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      bus_error <= 1'b0;
    end else if (error_first) begin
      bus_error <= 1'b1;
    end else if (write_status && hwdata[4]) begin
      bus_error <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      passes <= '0;
    end else if (pass_event) begin
      passes <= passes + 16'd1;
    end
  end

  // read data
  always_comb begin
    read_value = '0;
    case (phase_index)
      INDEX_CTRL: read_value[0] = working_mode;
      INDEX_K: read_value[K_W-1:0] = working_k;
      INDEX_RADIUS_LO: read_value = working_radius[31:0];
      INDEX_RADIUS_HI: read_value[DIST_W-33:0] = working_radius[DIST_W-1:32];
      INDEX_PASS_LEN: read_value[PASS_LEN_W-1:0] = working_pass_len;
      INDEX_STATUS: read_value = {passes, 11'd0, bus_error, aborted, main_reset, pending, busy};
      INDEX_PARAM: read_value = {METAL_REV, 8'(TILES), 8'(LANES), 8'(K)};
      default: read_value = '0;
    endcase
  end

  assign hrdata = read_phase ? read_value : '0;

endmodule
