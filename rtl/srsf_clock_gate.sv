module srsf_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic in_reset,
  input  logic test_enable,
  output logic gated_clk
);

  // open during reset so gated registers see their synchronous reset
  logic open;

  assign open = enable | in_reset;

  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (open),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
