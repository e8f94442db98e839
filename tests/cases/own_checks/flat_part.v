module own_flat_part (clk, in, out, pass_in, pass_out);
  input clk;
  input in;
  output out;
  input pass_in;
  output pass_out;
  wire q, n1, n2, n3, n4, n5, n6, n7, n8;
  wire t1, t2, t3;

  DFFHQNx1_ASAP7_75t_R f0 (.CLK(clk), .D(in), .QN(q));
  INVx1_ASAP7_75t_R i1 (.A(q), .Y(n1));
  INVx1_ASAP7_75t_R i2 (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_R i3 (.A(n2), .Y(n3));
  INVx1_ASAP7_75t_R i4 (.A(n3), .Y(n4));
  INVx1_ASAP7_75t_R i5 (.A(n4), .Y(n5));
  INVx1_ASAP7_75t_R i6 (.A(n5), .Y(n6));
  INVx1_ASAP7_75t_R i7 (.A(n6), .Y(n7));
  INVx1_ASAP7_75t_R i8 (.A(n7), .Y(n8));
  DFFHQNx1_ASAP7_75t_R f1 (.CLK(clk), .D(n8), .QN(out));

  INVx1_ASAP7_75t_R j1 (.A(pass_in), .Y(t1));
  INVx1_ASAP7_75t_R j2 (.A(t1), .Y(t2));
  INVx1_ASAP7_75t_R j3 (.A(t2), .Y(t3));
  INVx1_ASAP7_75t_R j4 (.A(t3), .Y(pass_out));
endmodule
