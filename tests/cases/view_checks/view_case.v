module view_case (clk,
    dout,
    scan_en,
    din);
 input clk;
 output dout;
 input scan_en;
 input [1:0] din;

 wire n1;

 DFFHQNx1_ASAP7_75t_R q_reg (.CLK(clk), .D(n1), .QN(dout));
 AO21x1_ASAP7_75t_R u_mux (.A1(din[0]), .A2(scan_en), .B(din[1]), .Y(n1));
endmodule
