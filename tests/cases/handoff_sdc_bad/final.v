module handoff_bad (clk,
    data_in,
    enable,
    data_out,
    flag);
 input clk;
 input data_in;
 input enable;
 output data_out;
 output flag;

 wire captured;
 wire gated;

 DFFHQNx1_ASAP7_75t_R first (.CLK(clk),
    .D(data_in),
    .QN(captured));
 AND2x2_ASAP7_75t_R gate (.A(captured),
    .B(enable),
    .Y(gated));
 DFFHQNx1_ASAP7_75t_R second (.CLK(clk),
    .D(gated),
    .QN(data_out));
 INVx1_ASAP7_75t_R flag_driver (.A(captured),
    .Y(flag));
endmodule
