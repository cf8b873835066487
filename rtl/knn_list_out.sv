// List output: output register with a two-entry skid buffer
//
// The output register drives list_valid, list_data and list_last. Collected beats go
// straight into it when it is free, and otherwise into the skid entries, which refill
// it in order. The skid fill level goes to the stall register, which stops the
// collector before the skid entries overflow.

module knn_list_out
  import knn_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               spine_rst_n,
  input  logic               stall,

  // collected beat
  input  logic               collect_valid,
  input  logic               collect_last,
  input  logic [DRAIN_W-1:0] collect_data,

  // list stream
  output logic               list_valid,
  output logic [DRAIN_W-1:0] list_data,
  output logic               list_last,
  input  logic               list_ready,

  // status
  output logic               skid_full,
  output logic               skid_half,
  output logic               pass_end
);

  logic               push;
  logic               free;
  logic               refill;
  logic               bypass;
  logic               park;
  logic [1:0]         skid_count;
  logic               read_entry;
  logic               write_entry;
  logic               entry_last [2];
  logic [DRAIN_W-1:0] entry_data [2];

  assign push = collect_valid && !stall;
  assign free = !list_valid || list_ready;
  assign refill = free && (skid_count != 2'd0);
  assign bypass = free && (skid_count == 2'd0) && push;
  assign park = push && !bypass;

  assign skid_full = (skid_count == 2'd2);
  assign skid_half = (skid_count == 2'd1);
  assign pass_end = list_valid && list_ready && list_last;

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_valid <= 1'b0;
    end else if (free) begin
      list_valid <= refill || bypass;
    end
  end

  always_ff @(posedge clk) begin
    if (!spine_rst_n) begin
      list_last <= 1'b0;
    end else if (refill) begin
      list_last <= entry_last[read_entry];
    end else if (bypass) begin
      list_last <= collect_last;
    end
  end

  always_ff @(posedge clk) begin
    if (refill) begin
      list_data <= entry_data[read_entry];
    end else if (bypass) begin
      list_data <= collect_data;
    end
  end

  // skid entries
  always_ff @(posedge clk) begin
    if (!spine_rst_n) begin
      skid_count <= '0;
      read_entry <= 1'b0;
      write_entry <= 1'b0;
    end else begin
      skid_count <= skid_count + 2'(park) - 2'(refill);
      if (refill) begin
        read_entry <= !read_entry;
      end
      if (park) begin
        write_entry <= !write_entry;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (park) begin
      entry_data[write_entry] <= collect_data;
      entry_last[write_entry] <= collect_last;
    end
  end

endmodule
