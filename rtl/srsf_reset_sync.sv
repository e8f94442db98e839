module srsf_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n
);

  // the pin reaches only the first stage. a scan flop has no asynchronous
  // reset, so assertion also takes three edges.
  logic [2:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[1:0], rst_n_in};
  end

  assign rst_n = stage[2];

endmodule
