module own_scan_bad (clk, scan_en, scan_mode, d, scan_in, scan_out);
  input clk;
  input scan_en;
  input scan_mode;
  input d;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire low, q0, q1, q2, q3, q4;

  TIELOx1_ASAP7_75t_R tie (.L(low));
  SDFHx1_ASAP7_75t_R f0 (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
  SDFHx1_ASAP7_75t_R f1 (.CLK(clk), .D(d), .SE(scan_en), .SI(q0), .QN(q1));
  SDFHx1_ASAP7_75t_L f2 (.CLK(clk), .D(d), .SE(scan_en), .SI(q1), .QN(q2));
  BUFx2_ASAP7_75t_R b0 (.A(q2), .Y(scan_out[0]));

  // f4 never shifts: its enable is tied low, so chain 1 captures d
  SDFHx1_ASAP7_75t_R f3 (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[1]), .QN(q3));
  SDFHx1_ASAP7_75t_SL f4 (.CLK(clk), .D(d), .SE(low), .SI(q3), .QN(q4));
  INVx1_ASAP7_75t_R i0 (.A(q4), .Y(scan_out[1]));
endmodule
