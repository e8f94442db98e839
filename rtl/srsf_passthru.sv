module srsf_passthru (
  input  logic         clk,
  input  logic [255:0] in_data,
  input  logic         in_valid,
  input  logic         in_last,
  output logic [255:0] out_data,
  output logic         out_valid,
  output logic         out_last
);

  // no reset, so the latency holds through a core reset
  logic [255:0] first_data;
  logic         first_valid;
  logic         first_last;

  always_ff @(posedge clk) begin
    first_data <= in_data;
    first_valid <= in_valid;
    first_last <= in_last;
  end

  always_ff @(posedge clk) begin
    out_data <= first_data;
    out_valid <= first_valid;
    out_last <= first_last;
  end

endmodule
