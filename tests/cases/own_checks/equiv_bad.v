module own_equiv_bad (clk, scan_en, scan_in, scan_out, a, b, y);
  input clk;
  input scan_en;
  input scan_in;
  output scan_out;
  input a;
  input b;
  output y;
  wire d, qn;

  // an OR where the RTL has an AND
  OR2x2_ASAP7_75t_R g0 (.A(a), .B(b), .Y(d));
  SDFHx1_ASAP7_75t_R f0 (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in), .QN(qn));
  INVx1_ASAP7_75t_R i0 (.A(qn), .Y(y));
  BUFx2_ASAP7_75t_R b0 (.A(qn), .Y(scan_out));
endmodule
