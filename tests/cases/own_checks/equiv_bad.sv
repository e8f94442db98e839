module own_equiv_bad (
  input  logic clk,
  input  logic scan_en,
  input  logic scan_in,
  output logic scan_out,
  input  logic a,
  input  logic b,
  output logic y
);

  assign scan_out = 1'b0;

  always_ff @(posedge clk) y <= a & b;

endmodule
