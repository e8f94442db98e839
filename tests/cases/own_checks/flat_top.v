module own_flat_top (clk, din, dout);
  input clk;
  input din;
  output dout;
  wire middle;

  own_flat_part u_part_a (.clk(clk), .in(din), .out(middle));
  own_flat_part u_part_b (.clk(clk), .in(middle), .out(dout));
endmodule
