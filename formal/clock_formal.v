// Runs a proof core on a clock that toggles at every global step; CORE names the core's module

module clock_formal;

  reg clk = 1'b0;

  always @($global_clock) clk <= !clk;

  `CORE u_core (
    .clk(clk)
  );

endmodule
