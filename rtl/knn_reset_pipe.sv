// Main reset pipeline to the spine and the tile chains

module knn_reset_pipe #(
  parameter int CHAINS = 6
) (
  input  logic              clk,
  input  logic              rst_n,
  output logic              spine_rst_n,
  output logic [CHAINS-1:0] chain_rst_n
);

  // One copy per chain sits at the chain head, so synthesis must keep the copies apart.
  always_ff @(posedge clk) begin
    spine_rst_n <= rst_n;
    chain_rst_n <= {CHAINS{spine_rst_n}};
  end

endmodule
