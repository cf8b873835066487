// Pass controller: pass phases, drain command schedule and prefix sum sequencing
//
// A pass streams from its first accepted query until the broadcast head takes the last
// candidate. Then a step counter, which only moves on unstalled cycles, sends the two
// COUNT commands, the four OFFSET beats and the LIST commands at fixed steps, so that
// every command meets the tile timing contract at the far end of the longest chain.
// The prefix sums run twice: once for the offsets, and once for the offset record,
// timed so that the record reaches the collector right behind the last list beat.

module knn_pass_ctrl
  import knn_pkg::*;
#(
  parameter int CHAIN_DEPTH = 3
) (
  input  logic              clk,
  input  logic              spine_rst_n,
  input  logic              stall,
  input  logic              pass_start,
  input  logic              pass_end,
  input  logic              beat_last,
  input  logic [TAG_W-1:0]  list_beats,
  output logic              idle,
  output logic              streaming,
  output logic [KIND_W-1:0] command_kind,
  output logic [TAG_W-1:0]  command_tag,
  output logic              group_run,
  output logic [1:0]        group,
  output logic              group_record,
  output logic              record_valid,
  output logic              record_last
);

  // Steps count head beats after the last candidate. A command sent at step s is back
  // at the collector RETURN_DELAY cycles later.
  localparam int RETURN_DELAY = 2 * CHAIN_DEPTH + 1;
  localparam int COUNT_STEP = LANE_DEPTH - 1;
  localparam int OFFSET_STEP = COUNT_STEP + RETURN_DELAY + 2;
  localparam int LIST_STEP = OFFSET_STEP + 3 + OFFSET_GAP;

  typedef enum logic [4:0] {
    PHASE_IDLE = 5'b00001,
    PHASE_STREAM = 5'b00010,
    PHASE_FLUSH = 5'b00100,
    PHASE_LIST = 5'b01000,
    PHASE_FINISH = 5'b10000
  } phase_t;

  phase_t           phase;
  logic             flushing;
  logic             listing;
  logic [TAG_W-1:0] step;
  logic             offset_start;
  logic             record_start;
  logic             record_final;

  assign idle = phase[0];
  assign streaming = phase[1];
  assign flushing = phase[2];
  assign listing = phase[3];

  // phases and steps
  always_ff @(posedge clk) begin
    if (!spine_rst_n) begin
      phase <= PHASE_IDLE;
      step <= '0;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          if (pass_start) begin
            phase <= PHASE_STREAM;
          end
        end
        PHASE_STREAM: begin
          step <= '0;
          if (beat_last) begin
            phase <= PHASE_FLUSH;
          end
        end
        PHASE_FLUSH: begin
          if (!stall) begin
            if (step == TAG_W'(LIST_STEP - 1)) begin
              phase <= PHASE_LIST;
              step <= '0;
            end else begin
              step <= step + 1'b1;
            end
          end
        end
        PHASE_LIST: begin
          if (!stall) begin
            step <= step + 1'b1;
            if (record_final) begin
              phase <= PHASE_FINISH;
            end
          end
        end
        default: begin
          if (pass_end) begin
            phase <= PHASE_IDLE;
          end
        end
      endcase
    end
  end

  // drain commands
  always_comb begin
    command_kind = KIND_IDLE;
    command_tag = step;
    if (flushing) begin
      command_tag = TAG_W'(step == TAG_W'(COUNT_STEP + 1));
      if ((step == TAG_W'(COUNT_STEP)) || (step == TAG_W'(COUNT_STEP + 1))) begin
        command_kind = KIND_COUNT;
      end else if ((step >= TAG_W'(OFFSET_STEP)) && (step < TAG_W'(OFFSET_STEP + 4))) begin
        command_kind = KIND_OFFSET;
      end
    end else if (listing && (step < list_beats)) begin
      command_kind = KIND_LIST;
    end
  end

  // Prefix sum runs take four groups of eight lanes each. A record group is computed
  // one step before the collector takes it.
  assign offset_start = flushing && (step == TAG_W'(COUNT_STEP + RETURN_DELAY));
  assign record_start = listing && (step == list_beats + TAG_W'(RETURN_DELAY - 2));
  assign record_final = record_valid && record_last;

  always_ff @(posedge clk) begin
    if (!spine_rst_n) begin
      group_run <= 1'b0;
      group <= '0;
      group_record <= 1'b0;
      record_valid <= 1'b0;
      record_last <= 1'b0;
    end else if (!stall) begin
      record_valid <= group_run && group_record;
      record_last <= (group == 2'd3);
      if (offset_start || record_start) begin
        group_run <= 1'b1;
        group <= '0;
        group_record <= record_start;
      end else if (group_run) begin
        group_run <= (group != 2'd3);
        group <= group + 1'b1;
      end
    end
  end

endmodule
