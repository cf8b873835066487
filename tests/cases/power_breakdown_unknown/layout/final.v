// Hand-written bad input for the power breakdown check: its hottest gate drives nothing, and a spare gate has a name that no rule knows
module query_tile (clk,
    scan_en,
    scan_in,
    candidate,
    bcast_out_data);
 input clk;
 input scan_en;
 input scan_in;
 input [1:0] candidate;
 output [0:0] bcast_out_data;

 wire clknet_0_clk;
 wire _01_;
 wire _02_;
 wire _03_;
 wire _04_;
 wire _08_;
 wire _09_;

 BUFx12f_ASAP7_75t_L clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 SDFHx1_ASAP7_75t_L \g_lane[0].u_lane.u_distance.delta[0]$_DFF_P_  (.CLK(clknet_0_clk),
    .D(_01_),
    .QN(_02_),
    .SE(scan_en),
    .SI(scan_in));
 SDFHx1_ASAP7_75t_L \bcast_out_data[0]$_DFF_P_  (.CLK(clknet_0_clk),
    .D(_03_),
    .QN(_04_),
    .SE(scan_en),
    .SI(_02_));
 NAND2xp33_ASAP7_75t_L _05_ (.A(candidate[0]),
    .B(candidate[1]),
    .Y(_01_));
 INVx1_ASAP7_75t_L _06_ (.A(_02_),
    .Y(_03_));
 BUFx2_ASAP7_75t_L output1 (.A(_04_),
    .Y(bcast_out_data[0]));
 XOR2x2_ASAP7_75t_L _07_ (.A(_02_),
    .B(candidate[0]),
    .Y(_08_));
 NAND2xp33_ASAP7_75t_L spare_nand_0 (.A(candidate[1]),
    .B(_02_),
    .Y(_09_));
endmodule
