module own_xcheck_bad (
  input  logic clk,
  input  logic rst_n,
  input  logic in_valid,
  output logic out_valid,
  output logic out_ready
);

  // out_valid has no reset and stays unknown while nothing arrives
  logic held;
  logic ready;

  always_ff @(posedge clk) begin
    if (in_valid) held <= 1'b1;
    ready <= rst_n;
  end

  assign out_valid = held;
  assign out_ready = ready;

endmodule
