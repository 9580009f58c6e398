module flat_bad (clk,
    d,
    q);
 input clk;
 input d;
 output q;

 wire first;
 wire inverted;

 DFFHQNx1_ASAP7_75t_R r0 (.CLK(clk),
    .D(d),
    .QN(first));
 INVx1_ASAP7_75t_R u1 (.A(first),
    .Y(inverted));
 DFFHQNx1_ASAP7_75t_R r1 (.CLK(clk),
    .D(inverted),
    .QN(q));
endmodule
