module own_gate_copy_function_bad (clk, first, second, d, q);
  input clk;
  input first;
  input second;
  input [1:0] d;
  output [1:0] q;

  wire gated;
  wire gated_copy1;
  wire enable;
  wire first_low;
  wire enable_copy;

  // the copy's enable is first | !second, the original's first | second
  OR2x2_ASAP7_75t_L enable_gate (.A(first), .B(second), .Y(enable));
  INVx1_ASAP7_75t_L first_inverter (.A(first), .Y(first_low));
  NAND2xp5_ASAP7_75t_L enable_copy_gate (.A(first_low), .B(second), .Y(enable_copy));
  ICGx1_ASAP7_75t_L u_icg (.CLK(clk), .ENA(enable), .SE(1'b0), .GCLK(gated));
  ICGx1_ASAP7_75t_L u_icg_copy1 (.CLK(clk), .ENA(enable_copy), .SE(1'b0), .GCLK(gated_copy1));
  DFFHQNx1_ASAP7_75t_L q0 (.CLK(gated), .D(d[0]), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_L q1 (.CLK(gated_copy1), .D(d[1]), .QN(q[1]));
endmodule
