// Status from the clk domain for the fabric side to synchronize.
// The reset flag and the busy flag are levels. A pass's end and a pass abandoned by rst_n are decided here, at
// the clk edge where they happen, and each flips a toggle of its own. The toggles have no reset, so rst_n never
// flips them by itself and hresetn never loses their state; the fabric side counts each flip once.

module knn_main_status (
  input  logic clk,
  input  logic rst_n,
  input  logic pass_busy,
  input  logic pass_start,
  input  logic pass_done,
  output logic main_reset,
  output logic busy,
  output logic pass_toggle,
  output logic abort_toggle
);

  // The first edge that samples rst_n low still sees main_reset low from the edge before. The beats that this
  // edge transfers are taken first: a pass whose last list beat it transfers has ended, and a pass whose first
  // query beat it takes is abandoned with the rest.
  logic reset_entry;
  logic abandon;

  assign reset_entry = !rst_n && !main_reset;
  assign abandon = reset_entry && (pass_busy || pass_start) && !pass_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_reset <= 1'b1;
      busy <= 1'b0;
    end else begin
      main_reset <= 1'b0;
      busy <= pass_busy;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_done) begin
      pass_toggle <= !pass_toggle;
    end
    if (abandon) begin
      abort_toggle <= !abort_toggle;
    end
  end

endmodule
