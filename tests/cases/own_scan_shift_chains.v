// Two short stitched chains

module ssa_lane (scan_clk, scan_en, test_mode, scan_in, scan_out);
 input scan_clk;
 input scan_en;
 input test_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire a0;
 wire a1;
 wire a2;
 wire b0;
 wire b1;
 wire b2;
 wire b2_inverted;

 SDFHx1_ASAP7_75t_R \u_first.bit[0]  (.CLK(scan_clk), .D(1'b0), .QN(a0), .SE(scan_en), .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R \u_first.bit[1]  (.CLK(scan_clk), .D(1'b0), .QN(a1), .SE(scan_en), .SI(a0));
 SDFHx1_ASAP7_75t_R \u_first.bit[2]  (.CLK(scan_clk), .D(1'b0), .QN(a2), .SE(scan_en), .SI(a1));
 BUFx2_ASAP7_75t_R output0 (.A(a2), .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R \u_second.bit[0]  (.CLK(scan_clk), .D(1'b1), .QN(b0), .SE(scan_en), .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R \u_second.bit[1]  (.CLK(scan_clk), .D(1'b1), .QN(b1), .SE(scan_en), .SI(b0));
 SDFHx1_ASAP7_75t_R \u_second.bit[2]  (.CLK(scan_clk), .D(1'b1), .QN(b2), .SE(scan_en), .SI(b1));
 INVx1_ASAP7_75t_R invert0 (.A(b2), .Y(b2_inverted));
 BUFx2_ASAP7_75t_R output1 (.A(b2_inverted), .Y(scan_out[1]));
endmodule
