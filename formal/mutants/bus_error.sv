// The register slave beside a mutant of its STATUS.BUS_ERROR register: every output is the same in every
// cycle after the first reset edge

// The clock comes from the global clock, and every other input is left open, so it is free at every step.
// RESET_MIN is the number of edges for which hresetn must stay low once it falls. At 1 it is free.
module bus_error
  import knn_pkg::*;
#(
  parameter int RESET_MIN = 1,
  localparam int CONFIG_W = 1 + K_W + DIST_W + PASS_LEN_W
) (
  input logic        clk,
  input logic        hresetn,
  input logic        hsel,
  input logic [11:0] haddr,
  input logic [1:0]  htrans,
  input logic        hwrite,
  input logic [2:0]  hsize,
  input logic [31:0] hwdata,
  input logic        hready,
  input logic        pending,
  input logic        busy,
  input logic        main_reset,
  input logic        abort_event,
  input logic        pass_event
);

  logic hreadyout_original;
  logic hreadyout_mutated;
  logic [31:0] hrdata_original;
  logic [31:0] hrdata_mutated;
  logic hresp_original;
  logic hresp_mutated;
  logic commit_original;
  logic commit_mutated;
  logic [CONFIG_W-1:0] committed_original;
  logic [CONFIG_W-1:0] committed_mutated;

  knn_ahb_regs u_original (
    .hclk(clk), .hresetn(hresetn), .hsel(hsel), .haddr(haddr), .htrans(htrans), .hwrite(hwrite),
    .hsize(hsize), .hwdata(hwdata), .hready(hready), .hreadyout(hreadyout_original), .hrdata(hrdata_original),
    .hresp(hresp_original), .commit(commit_original), .committed(committed_original), .pending(pending),
    .busy(busy), .main_reset(main_reset), .abort_event(abort_event), .pass_event(pass_event)
  );

  knn_ahb_regs_mutant u_mutated (
    .hclk(clk), .hresetn(hresetn), .hsel(hsel), .haddr(haddr), .htrans(htrans), .hwrite(hwrite),
    .hsize(hsize), .hwdata(hwdata), .hready(hready), .hreadyout(hreadyout_mutated), .hrdata(hrdata_mutated),
    .hresp(hresp_mutated), .commit(commit_mutated), .committed(committed_mutated), .pending(pending),
    .busy(busy), .main_reset(main_reset), .abort_event(abort_event), .pass_event(pass_event)
  );

  // first reset and the minimum length
  logic started = 1'b0;
  logic [3:0] low_edges = 4'd0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (hresetn) low_edges <= 4'd0;
    else if (low_edges != 4'd15) low_edges <= low_edges + 4'd1;
  end

  always @* begin
    if (!started) assume (!hresetn);
    if (low_edges != 4'd0 && low_edges < 4'(RESET_MIN)) assume (!hresetn);
  end

  // the same outputs
  always @* begin
    if (started) begin
      assert (hreadyout_mutated == hreadyout_original);
      assert (hrdata_mutated == hrdata_original);
      assert (hresp_mutated == hresp_original);
      assert (commit_mutated == commit_original);
      assert (committed_mutated == committed_original);
    end
  end

  // Invariants that carry the induction. Every other register is equal in both. The two BUS_ERROR bits
  // may differ in two cycles only: the second ERROR cycle, where the original is set and no transfer has
  // its data phase, and the cycle after a reset edge, where the original is clear and no read has its
  // data phase.
  always @* begin
    if (started) begin
      assert (u_mutated.write_phase == u_original.write_phase);
      assert (u_mutated.read_phase == u_original.read_phase);
      assert (u_mutated.error_first == u_original.error_first);
      assert (u_mutated.error_second == u_original.error_second);
      assert (u_mutated.phase_index == u_original.phase_index);
      assert (u_mutated.working_mode == u_original.working_mode);
      assert (u_mutated.working_k == u_original.working_k);
      assert (u_mutated.working_radius == u_original.working_radius);
      assert (u_mutated.working_pass_len == u_original.working_pass_len);
      assert (u_mutated.committed_mode == u_original.committed_mode);
      assert (u_mutated.committed_k == u_original.committed_k);
      assert (u_mutated.committed_radius == u_original.committed_radius);
      assert (u_mutated.committed_pass_len == u_original.committed_pass_len);
      assert (u_mutated.aborted == u_original.aborted);
      assert (u_mutated.passes == u_original.passes);
      if (u_mutated.bus_error != u_original.bus_error) begin
        assert ((u_original.error_second && u_original.bus_error) || (low_edges == 4'd1 && !u_original.bus_error));
        assert (!u_original.read_phase && !u_original.write_phase);
      end
    end
  end

endmodule
