// Eight short scan chains with two faults

module fcx (scan_clk, scan_en, scan_mode, scan_in, scan_out);
 input scan_clk;
 input scan_en;
 input scan_mode;
 input [7:0] scan_in;
 output [7:0] scan_out;

 // Chain 5 is clocked through a gate whose enable and test enable are both low.
 ICGx1_ASAP7_75t_R gate_5 (.CLK(scan_clk), .ENA(1'b0), .SE(1'b0), .GCLK(gated_clk_5));

 SDFHx1_ASAP7_75t_R flop_0_0 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(flop_0_0_qn));
 SDFHx1_ASAP7_75t_R flop_0_1 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(flop_0_0_qn), .QN(flop_0_1_qn));
 SDFHx1_ASAP7_75t_R flop_0_2 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(flop_0_1_qn), .QN(flop_0_2_qn));
 BUFx2_ASAP7_75t_R out_0 (.A(flop_0_2_qn), .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R flop_1_0 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(flop_1_0_qn));
 SDFHx1_ASAP7_75t_R flop_1_1 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(flop_1_0_qn), .QN(flop_1_1_qn));
 SDFHx1_ASAP7_75t_R flop_1_2 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(flop_1_1_qn), .QN(flop_1_2_qn));
 BUFx2_ASAP7_75t_R out_1 (.A(flop_1_2_qn), .Y(scan_out[1]));
 SDFHx1_ASAP7_75t_R flop_2_0 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[2]), .QN(flop_2_0_qn));
 SDFHx1_ASAP7_75t_R flop_2_1 (.CLK(scan_clk), .D(1'b0), .SE(1'b0), .SI(flop_2_0_qn), .QN(flop_2_1_qn));
 SDFHx1_ASAP7_75t_R flop_2_2 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(flop_2_1_qn), .QN(flop_2_2_qn));
 BUFx2_ASAP7_75t_R out_2 (.A(flop_2_2_qn), .Y(scan_out[2]));
 SDFHx1_ASAP7_75t_R flop_3_0 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[3]), .QN(flop_3_0_qn));
 SDFHx1_ASAP7_75t_R flop_3_1 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(flop_3_0_qn), .QN(flop_3_1_qn));
 SDFHx1_ASAP7_75t_R flop_3_2 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(flop_3_1_qn), .QN(flop_3_2_qn));
 BUFx2_ASAP7_75t_R out_3 (.A(flop_3_2_qn), .Y(scan_out[3]));
 SDFHx1_ASAP7_75t_R flop_4_0 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[4]), .QN(flop_4_0_qn));
 SDFHx1_ASAP7_75t_R flop_4_1 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(flop_4_0_qn), .QN(flop_4_1_qn));
 SDFHx1_ASAP7_75t_R flop_4_2 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(flop_4_1_qn), .QN(flop_4_2_qn));
 BUFx2_ASAP7_75t_R out_4 (.A(flop_4_2_qn), .Y(scan_out[4]));
 SDFHx1_ASAP7_75t_R flop_5_0 (.CLK(gated_clk_5), .D(1'b0), .SE(scan_en), .SI(scan_in[5]), .QN(flop_5_0_qn));
 SDFHx1_ASAP7_75t_R flop_5_1 (.CLK(gated_clk_5), .D(1'b0), .SE(scan_en), .SI(flop_5_0_qn), .QN(flop_5_1_qn));
 SDFHx1_ASAP7_75t_R flop_5_2 (.CLK(gated_clk_5), .D(1'b0), .SE(scan_en), .SI(flop_5_1_qn), .QN(flop_5_2_qn));
 BUFx2_ASAP7_75t_R out_5 (.A(flop_5_2_qn), .Y(scan_out[5]));
 SDFHx1_ASAP7_75t_R flop_6_0 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[6]), .QN(flop_6_0_qn));
 SDFHx1_ASAP7_75t_R flop_6_1 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(flop_6_0_qn), .QN(flop_6_1_qn));
 SDFHx1_ASAP7_75t_R flop_6_2 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(flop_6_1_qn), .QN(flop_6_2_qn));
 BUFx2_ASAP7_75t_R out_6 (.A(flop_6_2_qn), .Y(scan_out[6]));
 SDFHx1_ASAP7_75t_R flop_7_0 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[7]), .QN(flop_7_0_qn));
 SDFHx1_ASAP7_75t_R flop_7_1 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(flop_7_0_qn), .QN(flop_7_1_qn));
 SDFHx1_ASAP7_75t_R flop_7_2 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(flop_7_1_qn), .QN(flop_7_2_qn));
 BUFx2_ASAP7_75t_R out_7 (.A(flop_7_2_qn), .Y(scan_out[7]));
endmodule
