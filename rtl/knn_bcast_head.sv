// Broadcast head: one beat register per chain

module knn_bcast_head
  import knn_pkg::*;
#(
  parameter int CHAINS = 6
) (
  input  logic                             clk,
  input  logic                             spine_rst_n,
  input  logic                             stall,
  input  logic                             streaming,
  input  logic [KIND_W-1:0]                beat_kind,
  input  logic [BCAST_W-1:0]               beat_data,
  input  logic [KIND_W-1:0]                command_kind,
  input  logic [TAG_W-1:0]                 command_tag,
  input  logic [4*OFFSET_W+1:0]            offset_beat,
  output logic [CHAINS-1:0][KIND_W-1:0]    head_kind,
  output logic [CHAINS-1:0][BCAST_W-1:0]   head_data
);

  logic               load;
  logic [KIND_W-1:0]  next_kind;
  logic [BCAST_W-1:0] next_data;

  // While streaming the head only holds a beat that the tiles take or an IDLE that the
  // stall covers, so it loads every cycle. Drain beats wait for an unstalled cycle.
  assign load = streaming || !stall;
  assign next_kind = streaming ? beat_kind : command_kind;

  always_comb begin
    if (streaming) begin
      next_data = beat_data;
    end else if (command_kind == KIND_OFFSET) begin
      next_data = BCAST_W'(offset_beat);
    end else begin
      next_data = BCAST_W'(command_tag);
    end
  end

  // chain copies
  always_ff @(posedge clk) begin
    if (!spine_rst_n) begin
      head_kind <= {CHAINS{KIND_IDLE}};
    end else if (load) begin
      head_kind <= {CHAINS{next_kind}};
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      head_data <= {CHAINS{next_data}};
    end
  end

endmodule
