module own_flat_top (clk, din, dout, ft_in, ft_out);
  input clk;
  input din;
  output dout;
  input ft_in;
  output ft_out;
  wire middle;
  wire ft_mid;

  own_flat_part u_part_a (.clk(clk), .in(din), .out(middle), .pass_in(ft_in), .pass_out(ft_mid));
  own_flat_part u_part_b (.clk(clk), .in(middle), .out(dout), .pass_in(ft_mid), .pass_out(ft_out));
endmodule
