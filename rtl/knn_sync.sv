// Two-register synchronizer for one bit

module knn_sync #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic data_in,
  output logic data_out
);

  logic first_stage;
  logic second_stage;

`ifdef KNN_SYNC_MODEL
  // Simulation model, never set for synthesis. A first stage that samples its input close to the edge can
  // resolve to the old value, so each change of data_in reaches data_out one cycle late at random, and a
  // change that is undone before it is taken is lost, as in the circuit. The draws come from a generator
  // without reset, which the simulator's random initialization seeds, so they follow the simulation seed.
  logic resolving;
  logic [31:0] draw;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_stage <= RESET_VALUE;
      second_stage <= RESET_VALUE;
      resolving <= 1'b0;
    end else begin
      if (data_in != first_stage && !resolving && draw[31]) begin
        resolving <= 1'b1;
      end else begin
        first_stage <= data_in;
        resolving <= 1'b0;
      end
      second_stage <= first_stage;
    end
    if (data_in != first_stage) begin
      draw <= draw * 32'd1664525 + 32'd1013904223;
    end
  end

  assign data_out = second_stage;
`else
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_stage <= RESET_VALUE;
      second_stage <= RESET_VALUE;
    end else begin
      first_stage <= data_in;
      second_stage <= first_stage;
    end
  end

  assign data_out = second_stage;
`endif

endmodule
