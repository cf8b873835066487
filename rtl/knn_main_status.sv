// Status flags on clk for the fabric side to synchronize

module knn_main_status (
  input  logic clk,
  input  logic rst_n,
  input  logic pass_busy,
  input  logic pass_done,
  output logic main_reset,
  output logic busy,
  output logic pass_toggle
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_reset <= 1'b1;
      busy <= 1'b0;
      pass_toggle <= 1'b0;
    end else begin
      main_reset <= 1'b0;
      busy <= pass_busy;
      if (pass_done) begin
        pass_toggle <= !pass_toggle;
      end
    end
  end

endmodule
