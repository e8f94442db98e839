module own_scan_spare_bad (clk, scan_en, scan_mode, d, scan_in, scan_out, q);
  input clk;
  input scan_en;
  input scan_mode;
  input d;
  input [1:0] scan_in;
  output [1:0] scan_out;
  output q;
  wire q0, q1, q2, q3, spare_core_00_low, spare_q;

  SDFHx1_ASAP7_75t_R f0 (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
  SDFHx1_ASAP7_75t_R f1 (.CLK(clk), .D(d), .SE(scan_en), .SI(q0), .QN(q1));
  BUFx2_ASAP7_75t_R b0 (.A(q1), .Y(scan_out[0]));
  SDFHx1_ASAP7_75t_R f2 (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[1]), .QN(q2));
  SDFHx1_ASAP7_75t_L f3 (.CLK(clk), .D(d), .SE(scan_en), .SI(q2), .QN(q3));
  INVx1_ASAP7_75t_R i0 (.A(q3), .Y(scan_out[1]));

  TIELOx1_ASAP7_75t_R spare_core_00_tie (.L(spare_core_00_low));
  SDFHx1_ASAP7_75t_R spare_core_00_dff_0 (.CLK(spare_core_00_low), .D(spare_core_00_low),
    .SE(spare_core_00_low), .SI(spare_core_00_low));

  // the second spare flop drives logic from its QN, as after a metal change that forgot to rename it
  SDFHx1_ASAP7_75t_R spare_core_00_dff_1 (.CLK(spare_core_00_low), .D(spare_core_00_low),
    .SE(spare_core_00_low), .SI(spare_core_00_low), .QN(spare_q));
  INVx1_ASAP7_75t_R i1 (.A(spare_q), .Y(q));
endmodule
