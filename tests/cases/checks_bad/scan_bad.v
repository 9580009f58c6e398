module scan_bad (clk,
    hclk,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 input clk;
 input hclk;
 input scan_en;
 input test_mode;
 input [2:0] scan_in;
 output [2:0] scan_out;

 wire a0_q;
 wire a1_q;
 wire b0_q;
 wire b1_q;
 wire c0_q;
 wire c1_q;
 wire capture_q;
 wire d0_q;
 wire low;

 TIELOx1_ASAP7_75t_R tie (.L(low));
 SDFHx1_ASAP7_75t_R a0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[0]), .QN(a0_q));
 SDFHx1_ASAP7_75t_R a1 (.CLK(clk), .D(low), .SE(scan_en), .SI(a0_q), .QN(a1_q));
 SDFHx1_ASAP7_75t_R \u_in_sync.capture$_DFF_P_  (.CLK(clk), .D(low), .SE(scan_en), .SI(a1_q), .QN(capture_q));
 BUFx2_ASAP7_75t_R out0 (.A(capture_q), .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R b0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[1]), .QN(b0_q));
 SDFHx1_ASAP7_75t_R b1 (.CLK(clk), .D(low), .SE(scan_en), .SI(b0_q), .QN(b1_q));
 SDFHx1_ASAP7_75t_R b2 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[1]), .QN(scan_out[1]));
 SDFHx1_ASAP7_75t_R c0 (.CLK(hclk), .D(low), .SE(scan_en), .SI(scan_in[2]), .QN(c0_q));
 SDFHx1_ASAP7_75t_R c1 (.CLK(clk), .D(low), .SE(scan_en), .SI(c0_q), .QN(c1_q));
 SDFHx1_ASAP7_75t_R c2 (.CLK(hclk), .D(low), .SE(scan_en), .SI(c1_q), .QN(scan_out[2]));
 SDFHx1_ASAP7_75t_R d0 (.CLK(clk), .D(low), .SE(scan_en), .SI(low), .QN(d0_q));
endmodule
