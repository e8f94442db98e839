module own_gate_copy_bad (clk, enable, other, d, q);
  input clk;
  input enable;
  input other;
  input [1:0] d;
  output [1:0] q;

  wire gated;
  wire gated_copy1;
  wire enable_buffered;

  BUFx2_ASAP7_75t_L enable_buffer (.A(enable), .Y(enable_buffered));
  ICGx1_ASAP7_75t_L u_icg (.CLK(clk), .ENA(enable_buffered), .SE(1'b0), .GCLK(gated));
  ICGx1_ASAP7_75t_L u_icg_copy1 (.CLK(clk), .ENA(other), .SE(1'b0), .GCLK(gated_copy1));
  DFFHQNx1_ASAP7_75t_L q0 (.CLK(gated), .D(d[0]), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_L q1 (.CLK(gated_copy1), .D(d[1]), .QN(q[1]));
endmodule
