// Register block: AHB-Lite registers on hclk and the configuration crossing into clk.
// Software writes a working set, and CTRL.COMMIT copies it into a committed set. A four-phase handshake
// sends the committed set through a holding register to the clk side, which keeps the newest set it has
// received. A commit during a handshake, hresetn and a clk-domain reset each mark the committed set to be
// sent again; after a clk-domain reset the send starts once the reset is seen to have ended. Status returns
// from clk through synchronizers, with pass ends and aborts decided in clk and sent as toggles.

module knn_regs
  import knn_pkg::*;
(
  // AHB-Lite
  input  logic hclk,
  input  logic hresetn,
  input  logic hsel,
  input  logic [11:0] haddr,
  input  logic [1:0] htrans,
  input  logic hwrite,
  input  logic [2:0] hsize,
  input  logic [31:0] hwdata,
  input  logic hready,
  output logic hreadyout,
  output logic [31:0] hrdata,
  output logic hresp,

  // clk side
  input  logic clk,
  input  logic rst_n,
  output logic config_valid,
  output logic config_mode,
  output logic [K_W-1:0] config_k,
  output logic [DIST_W-1:0] config_radius_sq,
  output logic [PASS_LEN_W-1:0] config_pass_len,
  input  logic pass_busy,
  input  logic pass_start,
  input  logic pass_done
);

  localparam int CONFIG_W = 1 + K_W + DIST_W + PASS_LEN_W;

  logic commit;
  logic [CONFIG_W-1:0] committed;
  logic [CONFIG_W-1:0] hold;
  logic request;
  logic acknowledge;
  logic pending;
  logic main_reset;
  logic busy;
  logic pass_toggle;
  logic abort_toggle;
  logic main_reset_sync;
  logic busy_sync;
  logic abort_event;
  logic pass_event;

  // hclk domain
  knn_ahb_regs u_ahb_regs (
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp),
    .commit(commit),
    .committed(committed),
    .pending(pending),
    .busy(busy_sync),
    .main_reset(main_reset_sync),
    .abort_event(abort_event),
    .pass_event(pass_event)
  );

  knn_config_send u_config_send (
    .hclk(hclk),
    .hresetn(hresetn),
    .commit(commit),
    .committed(committed),
    .main_reset(main_reset_sync),
    .acknowledge(acknowledge),
    .request(request),
    .hold(hold),
    .pending(pending)
  );

  knn_fabric_status u_fabric_status (
    .hclk(hclk),
    .hresetn(hresetn),
    .main_reset(main_reset),
    .busy(busy),
    .pass_toggle(pass_toggle),
    .abort_toggle(abort_toggle),
    .main_reset_sync(main_reset_sync),
    .busy_sync(busy_sync),
    .abort_event(abort_event),
    .pass_event(pass_event)
  );

  // clk domain
  knn_config_receive u_config_receive (
    .clk(clk),
    .rst_n(rst_n),
    .request(request),
    .hold(hold),
    .acknowledge(acknowledge),
    .config_valid(config_valid),
    .config_mode(config_mode),
    .config_k(config_k),
    .config_radius_sq(config_radius_sq),
    .config_pass_len(config_pass_len)
  );

  knn_main_status u_main_status (
    .clk(clk),
    .rst_n(rst_n),
    .pass_busy(pass_busy),
    .pass_start(pass_start),
    .pass_done(pass_done),
    .main_reset(main_reset),
    .busy(busy),
    .pass_toggle(pass_toggle),
    .abort_toggle(abort_toggle)
  );

endmodule
