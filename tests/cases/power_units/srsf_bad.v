module srsf_bad (clk, en, q);
 input clk;
 input en;
 output q;

 wire gclk;
 wire state_n;

 ICGx1_ASAP7_75t_L \u_gate.u_icg  (.ENA(en),
    .SE(1'b0),
    .CLK(clk),
    .GCLK(gclk));
 SDFHx1_ASAP7_75t_R \state$_DFF_P_  (.CLK(gclk),
    .D(q),
    .SE(1'b0),
    .SI(1'b0),
    .QN(state_n));
 INVx1_ASAP7_75t_R _1_ (.A(state_n),
    .Y(q));
endmodule
