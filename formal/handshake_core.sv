// Register block with its configuration handshake brought out to the proof

module handshake_core
  import knn_pkg::*;
#(
  localparam int CONFIG_W = 1 + K_W + DIST_W + PASS_LEN_W
) (
  input  logic clk,
  input  logic hclk,
  input  logic rst_n,
  input  logic hresetn,
  input  logic hsel,
  input  logic [11:0] haddr,
  input  logic [1:0] htrans,
  input  logic hwrite,
  input  logic [2:0] hsize,
  input  logic [31:0] hwdata,
  input  logic hready,
  input  logic pass_busy,
  input  logic pass_start,
  input  logic pass_done,
  output logic request,
  output logic acknowledge_sync,
  output logic request_sync,
  output logic capture,
  output logic [CONFIG_W-1:0] hold
);

  // verilator lint_off PINCONNECTEMPTY
  knn_regs u_regs (
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(),
    .hrdata(),
    .hresp(),
    .clk(clk),
    .rst_n(rst_n),
    .config_valid(),
    .config_mode(),
    .config_k(),
    .config_radius_sq(),
    .config_pass_len(),
    .pass_busy(pass_busy),
    .pass_start(pass_start),
    .pass_done(pass_done)
  );
  // verilator lint_on PINCONNECTEMPTY

  assign request = u_regs.request;
  assign hold = u_regs.hold;
  assign acknowledge_sync = u_regs.u_config_send.acknowledge_sync;
  assign request_sync = u_regs.u_config_receive.request_sync;
  assign capture = u_regs.u_config_receive.capture;

endmodule
