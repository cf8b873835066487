// Clock gate wrapper around the kit's integrated clock gate cells

module knn_clock_gate #(
  parameter int DRIVE = 1
) (
  input  logic clk,
  input  logic enable,
  input  logic scan_enable,
  output logic gated_clock
);

  if (DRIVE >= 4) begin : g_x4
    ICGx4_ASAP7_75t_L u_icg (
      .CLK(clk),
      .ENA(enable),
      .SE(scan_enable),
      .GCLK(gated_clock)
    );
  end else if (DRIVE == 3) begin : g_x3
    ICGx3_ASAP7_75t_L u_icg (
      .CLK(clk),
      .ENA(enable),
      .SE(scan_enable),
      .GCLK(gated_clock)
    );
  end else if (DRIVE == 2) begin : g_x2
    ICGx2_ASAP7_75t_L u_icg (
      .CLK(clk),
      .ENA(enable),
      .SE(scan_enable),
      .GCLK(gated_clock)
    );
  end else begin : g_x1
    ICGx1_ASAP7_75t_L u_icg (
      .CLK(clk),
      .ENA(enable),
      .SE(scan_enable),
      .GCLK(gated_clock)
    );
  end

endmodule
